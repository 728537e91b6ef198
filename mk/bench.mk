.PHONY: bench bench-sizes bench-stress

# testbench in Verilator, as sign-off builds it
bench:
	scripts/bench.sh

# the same runs at 28 and 32 containers
bench-sizes:
	scripts/bench_sizes.sh

# the workload with every record three beats long, on a copy of the testbench
bench-stress:
	scripts/bench_stress.sh
