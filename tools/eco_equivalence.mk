# The rules are phony, because ECO_BUILD and the netlists are set in mk/eco.mk, which the Makefile reads after
# this file.
ECO_EQ_DIR = $(ECO_BUILD)/eqcheck
eq_lib_list = [$(subst $(eval) ,$(comma) ,$(EQ_LIBS))]
eq_common = "verilog_design1_top: '$(TOP)'" "verilog_design2_top: '$(TOP)'" "liberty_files: $(eq_lib_list)" \
  "clock: ['clk', 'pclk']" "control_rule: off" "constants: {scan_en: 0}" "threads: $(THREADS)" \
  "budget_wall_s: 3600" "report_json: 'report.json'" "log_file: 'eqcheck.log'"

.PHONY: eco-equivalence-rtl eco-equivalence-base eco-equivalence-bad

# In two proofs, because the ECO netlist keeps release 1.3's structure, which the patched synthesis's hints do not
# follow: with them a single proof against the RTL ended undecided. The ECO netlist is proved equal to the patched
# synthesized netlist register by register, and that netlist equal to the patched RTL with its own hints.
eco-equivalence-rtl: eco-synth
	@test -f $(ECO_NETLIST) || { echo "eco-equivalence-rtl: no netlist $(ECO_NETLIST)"; exit 1; }
	@test -n "$(EQ_LIBS)" || { echo "eco-equivalence-rtl: no libraries, run make kit"; exit 1; }
	rm -rf $(ECO_EQ_DIR)/rtl && mkdir -p $(ECO_EQ_DIR)/rtl/synth/in $(ECO_EQ_DIR)/rtl/ref/in
	@date +%s > $(ECO_EQ_DIR)/rtl/start
	python3 scripts/netlist_edit.py remove-output $(ECO_NETLIST) --remove-output scan_out \
	  --out $(ECO_EQ_DIR)/rtl/synth/in/net.v
	python3 scripts/netlist_edit.py remove-output $(ECO_BUILD)/synth/synth.v --remove-output scan_out \
	  --names-of $(ECO_NETLIST) --out $(ECO_EQ_DIR)/rtl/synth/in/synth.v
	printf '%s\n' "input_paths: ['in/synth.v', 'in/net.v']" $(eq_common) "registers: paired" > $(ECO_EQ_DIR)/rtl/synth/job.yaml
	cd "$$(realpath $(ECO_EQ_DIR)/rtl/synth)" && eqcheck --config job.yaml > run.log 2>&1 || { tail -30 run.log; exit 1; }
	@grep -h 'Verdict' $(ECO_EQ_DIR)/rtl/synth/run.log | sed 's/.*\] //'
	@python3 -c 'import json, sys; registers = json.load(open(sys.argv[1]))["registers"]; \
	  print("registers: {} paired, {} and {} without partner, {} clones".format(registers["paired"], \
	    *registers["unpaired"], registers["clones"])); \
	  sys.exit(registers["unpaired"] != [0, 0] or registers["clones"] != 0)' $(ECO_EQ_DIR)/rtl/synth/report.json \
	  || { echo "eco-equivalence-rtl: the registers are not paired one to one"; exit 1; }
	gatesyn ref --top $(TOP) $(foreach lib,$(EQ_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $(ECO_EQ_DIR)/rtl/ref/in/ref.v $(ECO_RTL) > $(ECO_EQ_DIR)/rtl/ref/ref.log 2>&1 || { tail -20 $(ECO_EQ_DIR)/rtl/ref/ref.log; exit 1; }
	python3 scripts/netlist_edit.py remove-output $(ECO_BUILD)/synth/synth.v --remove-output scan_out \
	  --out $(ECO_EQ_DIR)/rtl/ref/in/net.v
	cp -r $(ECO_BUILD)/synth/stages $(ECO_EQ_DIR)/rtl/ref/in/stages
	printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" $(eq_common) \
	  "mode: replace" "golden_x: free" "coarse_cells: true" "hints: ['in/stages']" > $(ECO_EQ_DIR)/rtl/ref/job.yaml
	cd "$$(realpath $(ECO_EQ_DIR)/rtl/ref)" && eqcheck --config job.yaml > run.log 2>&1 || { tail -30 run.log; exit 1; }
	@grep -h 'Verdict' $(ECO_EQ_DIR)/rtl/ref/run.log | sed 's/.*\] //'
	@echo "eco-equivalence-rtl: $(ECO_NETLIST) equals the patched RTL, through its synthesized netlist, in $$(( $$(date +%s) - $$(cat $(ECO_EQ_DIR)/rtl/start) )) s"

# Registers are paired one to one, the strictest claim, and the listed registers are cut in both copies. scan_out
# is taken off both, because the ECO may restitch the chains and scan_en is held low. A pass still lets a register
# without partner go unless nothing kept reads it, so the report must also show every register paired.
eco_against_base = rm -rf $(1); mkdir -p $(1)/in; date +%s > $(1)/start; \
  python3 scripts/netlist_edit.py cut --points $(ECO_POINTS) --base $(BASE_NETLIST) --candidate $(2) \
    --base-out $(1)/in/base.v --candidate-out $(1)/in/eco.v --remove-output scan_out > $(1)/cut.log; \
  head -1 $(1)/cut.log; \
  printf '%s\n' "input_paths: ['in/base.v', 'in/eco.v']" $(eq_common) "registers: paired" > $(1)/job.yaml; \
  cd "$$(realpath $(1))"; status=0; eqcheck --config job.yaml > run.log 2>&1 || status=$$?

eco-equivalence-base: $(KIT_DIR)/kit.tcl
	@test -f $(ECO_NETLIST) || { echo "eco-equivalence-base: no netlist $(ECO_NETLIST)"; exit 1; }
	@test -f $(BASE_NETLIST) || { echo "eco-equivalence-base: no netlist $(BASE_NETLIST)"; exit 1; }
	@test -n "$(EQ_LIBS)" || { echo "eco-equivalence-base: no libraries, run make kit"; exit 1; }
	@$(call eco_against_base,$(ECO_EQ_DIR)/base,$(ECO_NETLIST)); \
	  grep -h -E 'Found difference|Verdict' run.log | sed 's/.*\] //' || tail -20 run.log; \
	  test $$status -eq 0 || { echo "eco-equivalence-base: the check ended with exit $$status"; exit 1; }; \
	  python3 -c 'import json, sys; registers = json.load(open("report.json"))["registers"]; \
	    print("registers: {} paired, {} and {} without partner, {} clones".format(registers["paired"], \
	      *registers["unpaired"], registers["clones"])); \
	    sys.exit(registers["unpaired"] != [0, 0] or registers["clones"] != 0)' \
	    || { echo "eco-equivalence-base: the registers are not paired one to one"; exit 1; }; \
	  echo "eco-equivalence-base: $(ECO_NETLIST) equals $(BASE_NETLIST) off the ECO's registers in $$(( $$(date +%s) - $$(cat start) )) s"

# one input of the gate that drives the register's data moved to another register's output
eco-equivalence-bad: $(KIT_DIR)/kit.tcl
	@test -f $(ECO_NETLIST) || { echo "eco-equivalence-bad: no netlist $(ECO_NETLIST)"; exit 1; }
	@test -f $(BASE_NETLIST) || { echo "eco-equivalence-bad: no netlist $(BASE_NETLIST)"; exit 1; }
	@test -n "$(EQ_LIBS)" || { echo "eco-equivalence-bad: no libraries, run make kit"; exit 1; }
	@mkdir -p $(ECO_EQ_DIR)
	python3 scripts/netlist_edit.py move-input $(ECO_NETLIST) --register '$(ECO_BAD_REGISTER)' \
	  --source '$(ECO_BAD_SOURCE)' --out $(ECO_EQ_DIR)/bad.v
	@$(call eco_against_base,$(ECO_EQ_DIR)/bad,$(ECO_EQ_DIR)/bad.v); \
	  grep -h -E 'Found difference|Verdict' run.log | sed 's/.*\] //' || tail -20 run.log; \
	  test $$status -eq 1 || { echo "eco-equivalence-bad: the check ended with exit $$status, not with a difference"; exit 1; }; \
	  python3 -c 'import json, sys; report = json.load(open("report.json")); \
	    names = [entry["golden"].split("$$")[0].split(":")[0] for entry in report["comparison"]["differences"]]; \
	    sys.exit(report["exit_code"] != 1 or sys.argv[1] not in names)' '$(ECO_BAD_REGISTER)' \
	    || { echo "eco-equivalence-bad: the report holds no difference at $(ECO_BAD_REGISTER)"; exit 1; }; \
	  echo "eco-equivalence-bad: the check fails at $(ECO_BAD_REGISTER) as it must, in $$(( $$(date +%s) - $$(cat start) )) s"
