# the four-state run of the RTL
include tools/sim.mk

VERIFY_DIR := build/verify

.PHONY: xcheck xcheck-bad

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

own-checks: xcheck
