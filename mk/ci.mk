SIGNOFF_CONFIG := signoff/$(TOP).toml
ECO_SIGNOFF_CONFIG := signoff/$(TOP)_eco1.toml
CI_OUT := build/signoff_ci
CI_CHECKS := lock,design,bench,coverage,mutants
PLACED_DEF = $(BUILD)/gpl/gpl.def
FLOORPLAN_DEF = $(BUILD)/floorplan/floorplan.def
# the top of the level's own sources, whose NUM_CONTAINERS default gives the macro count of the placement checks
TOP_RTL = $(firstword $(filter %/$(TOP).sv,$(RTL)))

# The function checks and the placed flow share no build folder, so they run as two lanes side by side, each
# lane's steps one after the other. The kit and the copies' sources are made first, since both lanes read them.
CI_FUNCTION_STEPS := ci-function ci-eco-function eco-model-cases eco-model-cases-bad ci-c32-function ci-c32-early
CI_FLOW_STEPS := ci-gpl ci-placed ci-equivalence ci-early ci-floorplan check-floorplan-bad check-views-lef-bad \
  check-views-timing-bad check-views-ports-bad check-views-slew-bad
CI_STEPS := $(CI_FUNCTION_STEPS) $(CI_FLOW_STEPS)
CI_LOGS := $(CI_OUT)/logs

.PHONY: ci ci-sources $(CI_STEPS) check-placed-bad check-size-bad

# every step runs, so that one failure does not hide another; a failed step's log ends up in the output
ci_lane = passed=0; failed=0; \
  for step in $(1); do \
    start=$$(date +%s); \
    if $(MAKE) --no-print-directory $$step > $(CI_LOGS)/$$step.log 2>&1; then result=passed; passed=$$((passed + 1)); \
    else result=FAILED; failed=$$((failed + 1)); tail -30 $(CI_LOGS)/$$step.log; fi; \
    echo "ci: $$step $$result in $$(( $$(date +%s) - start )) s"; \
  done; \
  echo "$$passed $$failed" > $(CI_LOGS)/$(2).count

ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory ci-sources > $(CI_LOGS)/ci-sources.log 2>&1; then sources=0; \
	else sources=1; tail -30 $(CI_LOGS)/ci-sources.log; fi; \
	echo "ci: ci-sources $$(test $$sources -eq 0 && echo passed || echo FAILED) in $$(( $$(date +%s) - start )) s"; \
	( $(call ci_lane,$(CI_FUNCTION_STEPS),function) ) & \
	( $(call ci_lane,$(CI_FLOW_STEPS),flow) ) & \
	wait; \
	read function_passed function_failed < $(CI_LOGS)/function.count || { function_passed=0; function_failed=1; }; \
	read flow_passed flow_failed < $(CI_LOGS)/flow.count || { flow_passed=0; flow_failed=1; }; \
	passed=$$((function_passed + flow_passed + 1 - sources)); failed=$$((function_failed + flow_failed + sources)); \
	echo "ci: every step in $$(( $$(date +%s) - start )) s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-sources:
	$(MAKE) --no-print-directory kit eco-src c32-src

# design.json, the lock and the testbench
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(CI_OUT)/function -j $(THREADS)

# the same checks on the ECO's patched RTL and testbench
# the ECO's patched testbench on its patched RTL; its mutants run in the ECO level's sign-off, since with them
# CI would take about 23 minutes
ECO_CI_CHECKS := lock,design,bench,coverage

ci-eco-function:
	$(MAKE) --no-print-directory eco-src
	signoff run $(ECO_SIGNOFF_CONFIG) -D build=$(ECO_BUILD) --only $(ECO_CI_CHECKS) --out $(CI_OUT)/eco1_function -j $(THREADS)

# the same checks on the derivative at 32 containers (release 1.5); its mutants run in the level's sign-off, as
# the ECO's do
C32_SIGNOFF_CONFIG := signoff/$(TOP)_c32.toml
C32_CI_CHECKS := lock,design,bench,coverage

.PHONY: ci-c32-function ci-c32-early

ci-c32-function:
	$(MAKE) --no-print-directory c32-src
	signoff run $(C32_SIGNOFF_CONFIG) -D build=$(C32_BUILD) --only $(C32_CI_CHECKS) --out $(CI_OUT)/c32_function -j $(THREADS)

# the flow through global placement
ci-gpl: gpl

# unconstrained endpoints, constraints that match nothing, illegal macros and unconnected supplies
ci-placed:
	@test -f $(PLACED_DEF) || { echo "ci-placed: no $(PLACED_DEF)"; exit 1; }
	status=0; TOP_RTL=$(TOP_RTL) KIT=$(KIT_DIR)/kit.tcl DEF=$(PLACED_DEF) SDC_FUNC=constraints/$(TOP)_func.sdc SDC_SHIFT=constraints/$(TOP)_shift.sdc \
	  openroad -no_splash -no_init -exit scripts/check_placed.tcl > $(BUILD)/gpl/check_placed.log 2>&1 || status=$$?; \
	  grep -E '^(PASS|FAIL)|passed,' $(BUILD)/gpl/check_placed.log; exit $$status

ci-equivalence: equivalence

ci-early:
	@test -f $(PLACED_DEF) || { echo "ci-early: no $(PLACED_DEF)"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(CI_OUT)/early -j $(THREADS)

# CI places only the base, so the derivative's constraints are judged on its synthesized netlist (no taps)
ci-c32-early:
	$(MAKE) --no-print-directory c32/synth
	signoff run $(C32_SIGNOFF_CONFIG) -D build=$(C32_BUILD) --early $(C32_BUILD)/synth/synth.v --out $(CI_OUT)/c32_early \
	  -j $(THREADS)

# the flow's floorplan settings file reads the values of FLOW_CONFIG's folder after its own, as the flow does
ci-floorplan: $(KIT_DIR)/kit.tcl
	python3 scripts/check_floorplan.py --floorplan $(FLOORPLAN_DEF) --placed $(PLACED_DEF) \
	  --settings flow/settings/floorplan.tcl $(KIT_DIR)/kit.tcl --top $(TOP_RTL)

# the floorplan check must fail on a macro turned by 90 degrees and a pin on the wrong edge
check-floorplan-bad: $(KIT_DIR)/kit.tcl
	@mkdir -p $(BUILD)
	@status=0; python3 scripts/check_floorplan.py --floorplan tests/cases/floorplan_rotated.def \
	  --placed tests/cases/floorplan_rotated.def --settings flow/settings/floorplan.tcl $(KIT_DIR)/kit.tcl \
	  --top rtl/$(TOP).sv \
	  > $(BUILD)/floorplan_rotated.log || status=$$?; \
	  grep -E '^FAIL (macros:orientation|pins:edges)|passed,' $(BUILD)/floorplan_rotated.log; \
	  test $$status -ne 0 && grep -q '^FAIL macros:orientation' $(BUILD)/floorplan_rotated.log \
	    && grep -q '^FAIL pins:edges' $(BUILD)/floorplan_rotated.log \
	    && echo "check-floorplan-bad: the check fails on tests/cases/floorplan_rotated.def as it must"

# the placed-design check must fail on a constraint that matches nothing
check-placed-bad:
	@test -f $(PLACED_DEF) || { echo "check-placed-bad: no $(PLACED_DEF)"; exit 1; }
	@status=0; TOP_RTL=$(TOP_RTL) KIT=$(KIT_DIR)/kit.tcl DEF=$(PLACED_DEF) SDC_FUNC=constraints/$(TOP)_func.sdc \
	  SDC_SHIFT=tests/cases/placed_unmatched.sdc openroad -no_splash -no_init -exit scripts/check_placed.tcl \
	  > $(BUILD)/placed_unmatched.log 2>&1 || status=$$?; \
	  grep -E '^FAIL|passed,' $(BUILD)/placed_unmatched.log; \
	  test $$status -ne 0 && grep -q '^FAIL sdc:shift:matches' $(BUILD)/placed_unmatched.log \
	    && echo "check-placed-bad: the check fails on tests/cases/placed_unmatched.sdc as it must"

# Both placement checks take the macro count from the size of the level that they are given. Given a placement
# with another level's top, each must fail its macro count: make check-size-bad SIZE_BAD_TOP=<other top>.
SIZE_BAD_TOP ?=

check-size-bad: $(KIT_DIR)/kit.tcl
	@test -n "$(SIZE_BAD_TOP)" && test -f $(PLACED_DEF) || { echo "check-size-bad: no SIZE_BAD_TOP or no $(PLACED_DEF)"; exit 1; }
	@status=0; python3 scripts/check_floorplan.py --floorplan $(FLOORPLAN_DEF) --placed $(PLACED_DEF) \
	  --settings flow/settings/floorplan.tcl $(KIT_DIR)/kit.tcl --top $(SIZE_BAD_TOP) > $(BUILD)/floorplan_size_bad.log \
	  || status=$$?; grep -E '^FAIL|passed,' $(BUILD)/floorplan_size_bad.log; \
	  test $$status -ne 0 && grep -q '^FAIL macros:count' $(BUILD)/floorplan_size_bad.log \
	    && echo "check-size-bad: the floorplan check fails its macro count with $(SIZE_BAD_TOP) as it must"
	@status=0; TOP_RTL=$(SIZE_BAD_TOP) KIT=$(KIT_DIR)/kit.tcl DEF=$(PLACED_DEF) SDC_FUNC=constraints/$(TOP)_func.sdc \
	  SDC_SHIFT=constraints/$(TOP)_shift.sdc openroad -no_splash -no_init -exit scripts/check_placed.tcl \
	  > $(BUILD)/placed_size_bad.log 2>&1 || status=$$?; grep -E '^FAIL|passed,' $(BUILD)/placed_size_bad.log; \
	  test $$status -ne 0 && grep -q '^FAIL macros:legal' $(BUILD)/placed_size_bad.log \
	    && echo "check-size-bad: the placed-design check fails its macro count with $(SIZE_BAD_TOP) as it must"
