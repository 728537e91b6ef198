# scan shift through the stitched chains, and the four-state run of the RTL
include tools/sim.mk

VERIFY_DIR := build/verify
# the routed netlist once it exists, else the netlist of global placement, where the chains are stitched
SCAN_NETLIST ?= $(firstword $(wildcard $(BUILD)/final/$(TOP).v) $(BUILD)/gpl/$(TOP).v)
SCAN_REPORT ?= $(BUILD)/gpl/gpl.log
SCAN_BAD_CHAIN := 7

.PHONY: scan-shift scan-shift-bad xcheck xcheck-bad

scan-shift: $(KIT_DIR)/kit.tcl
	@test -f $(SCAN_NETLIST) || { echo "scan-shift: no $(SCAN_NETLIST)"; exit 1; }
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) --kit-mk $(KIT_DIR)/kit.mk \
	  --out $(VERIFY_DIR)/scan_shift --threads $(THREADS)

# the check must fail on a copy of the netlist in which one flop of a chain is bypassed
scan-shift-bad: $(KIT_DIR)/kit.tcl
	@test -f $(SCAN_NETLIST) || { echo "scan-shift-bad: no $(SCAN_NETLIST)"; exit 1; }
	@mkdir -p $(VERIFY_DIR)/scan_shift_bad
	@status=0; python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) \
	  --kit-mk $(KIT_DIR)/kit.mk --out $(VERIFY_DIR)/scan_shift_bad --threads $(THREADS) \
	  --skip-flop $(SCAN_BAD_CHAIN) > $(VERIFY_DIR)/scan_shift_bad/scan_shift.log 2>&1 || status=$$?; \
	  grep -E '^(FAIL|scan_shift:)' $(VERIFY_DIR)/scan_shift_bad/scan_shift.log; \
	  test $$status -eq 1 && grep -q '^FAIL chain $(SCAN_BAD_CHAIN):' $(VERIFY_DIR)/scan_shift_bad/scan_shift.log \
	    && echo "scan-shift-bad: the check fails on chain $(SCAN_BAD_CHAIN) with a flop bypassed, as it must"

xcheck:
	SIM_RUN='$(FOUR_STATE_RUN)' scripts/xcheck.sh -o $(VERIFY_DIR)/xcheck

# the check must fail on a copy of the RTL with the parser ready register's reset removed
xcheck-bad:
	@mkdir -p $(VERIFY_DIR)/xcheck_bad
	@status=0; SIM_RUN='$(FOUR_STATE_RUN)' scripts/xcheck.sh -d -o $(VERIFY_DIR)/xcheck_bad \
	  > $(VERIFY_DIR)/xcheck_bad/xcheck.out 2>&1 || status=$$?; \
	  cat $(VERIFY_DIR)/xcheck_bad/xcheck.out; \
	  test $$status -ne 0 && grep -q 'unknown control output (prs_ready x' $(VERIFY_DIR)/xcheck_bad/xcheck.log \
	    && echo "xcheck-bad: the check fails on the RTL without the ready register's reset, as it must"

own-checks: scan-shift xcheck
