.PHONY: bench bench-sizes bench-stress eco-bench eco-bench-sizes eco-bench-base eco-xcheck

# testbench in Verilator, as sign-off builds it
bench:
	scripts/bench.sh

# the same runs at 28 and 32 containers
bench-sizes:
	scripts/bench_sizes.sh

# the workload with every record three beats long, on a copy of the testbench
bench-stress:
	scripts/bench_stress.sh

# The ECO's targets run the patched testbench from the copy that mk/eco.mk makes. That file is read after this
# one, so the copy's path in their prerequisites is expanded a second time.
.SECONDEXPANSION:

eco-bench: $$(ECO_SRC)/design.json
	scripts/bench.sh -r $(ECO_SRC)/rtl -t $(ECO_SRC)/tb -o $(ECO_BUILD)/bench

eco-bench-sizes: $$(ECO_SRC)/design.json
	scripts/bench_sizes.sh -r $(ECO_SRC)/rtl -t $(ECO_SRC)/tb -o $(ECO_BUILD)/bench_sizes

# release 1.3, in which ERR_SELECT is unmapped, with the runs that access 0x210 on purpose
ECO_BASE_RUNS := +test=core_reset +test=apb_reset +test=tables +test=errors +test=saturate

eco-bench-base: $$(ECO_SRC)/design.json
	scripts/bench.sh -r rtl -t $(ECO_SRC)/tb -o $(ECO_BUILD)/bench_base -a +select_counter=0 $(ECO_BASE_RUNS)

eco-xcheck: $$(ECO_SRC)/design.json
	SIM_RUN='$(FOUR_STATE_RUN)' scripts/xcheck.sh -r $(ECO_SRC)/rtl -t $(ECO_SRC)/tb -o $(ECO_BUILD)/xcheck
