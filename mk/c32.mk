# The derivative at 32 containers and ten macros (release 1.5, level genoa_phv_c32). Its source is a copy of the
# frozen RTL, testbench and model with release 1.4's patches applied and NUM_CONTAINERS at 32; the base flow
# builds it in its own folder, with the values of flow/settings/c32/ read after the base settings.
C32 := c32
C32_SIZE := 32
C32_BUILD ?= $(BUILD)_$(C32)

# with one folder the copy would feed the base flow's rules and overwrite release 1.3's database
ifeq ($(abspath $(C32_BUILD)),$(abspath $(BUILD)))
$(error C32_BUILD must differ from BUILD ($(BUILD)))
endif
C32_SRC := $(C32_BUILD)/src
C32_RTL = $(addprefix $(C32_SRC)/,$(RTL))
C32_SOURCES := design.json $(RTL) $(sort $(wildcard tb/*.sv tb/runs.txt model/*.py)) eco/rtl.patch eco/bench.patch
C32_STAMP := $(C32_BUILD)/stamp

# six vector banks become eight: eight with a read and a write clock, two head banks with one
C32_SRAM_PINS := 18

$(C32_STAMP)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< > $@.$$$$; if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

.PHONY: c32-src

c32-src: $(C32_SRC)/design.json

# The copy's design.json names the copy's files, relative to the project, and gives the bench the size, which
# it cannot read from the RTL.
C32_PARAMETER := (parameter[[:space:]]+int[[:space:]]+NUM_CONTAINERS[[:space:]]*=[[:space:]]*)[0-9]+

$(C32_SRC)/design.json: $(patsubst %,$(C32_STAMP)/%.md5,$(C32_SOURCES))
	rm -rf $(C32_SRC) && mkdir -p $(C32_SRC)
	cp -r rtl tb model $(C32_SRC)/
	for patch in eco/rtl.patch eco/bench.patch; do patch -p1 -s -d $(C32_SRC) --no-backup-if-mismatch < $$patch; done
	test "$$(grep -Ec '$(C32_PARAMETER)' $(C32_SRC)/rtl/genoa_phv.sv)" = 1
	sed -E -i 's/$(C32_PARAMETER)/\1$(C32_SIZE)/' $(C32_SRC)/rtl/genoa_phv.sv
	grep -Eq 'NUM_CONTAINERS[[:space:]]*=[[:space:]]*$(C32_SIZE)\b' $(C32_SRC)/rtl/genoa_phv.sv
	python3 -c 'import json, sys; design = json.load(open("design.json")); prefix = sys.argv[1] + "/"; \
	  design["files"] = [prefix + name for name in design["files"]]; \
	  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	  design["bench"]["plusargs"] = [run + " +containers=" + sys.argv[2] for run in design["bench"]["plusargs"]]; \
	  design["model"] = prefix + design["model"]; \
	  json.dump(design, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(C32_SRC) $(C32_SIZE)

$(C32_RTL): $(C32_SRC)/design.json ;

# Any stage of the base flow on the copy: make c32/synth, c32/place, c32/gds, c32/views and so on
C32_MAKE = $(MAKE) --no-print-directory BUILD=$(C32_BUILD) FLOW_CONFIG=$(C32) RTL="$(C32_RTL)" \
  SRAM_CLOCK_PINS=$(C32_SRAM_PINS) SIGNOFF_OUT=$(SIGNOFF_C32_OUT)

c32/%: $(C32_SRC)/design.json
	$(C32_MAKE) $*

# testbench, four-state run and scan shift of the copy
.PHONY: c32-bench c32-xcheck c32-scan-shift

c32-bench: $(C32_SRC)/design.json
	scripts/bench.sh -n $(C32_SIZE) -r $(C32_SRC)/rtl -t $(C32_SRC)/tb -o $(C32_BUILD)/bench

c32-xcheck: $(C32_SRC)/design.json
	SIM_RUN='$(FOUR_STATE_RUN)' scripts/xcheck.sh -n $(C32_SIZE) -r $(C32_SRC)/rtl -t $(C32_SRC)/tb -o $(C32_BUILD)/xcheck

c32-scan-shift:
	$(C32_MAKE) scan-shift VERIFY_DIR=build/verify_$(C32)

# The own checks on the derivative's layout. Both flow results are measured, as on the base: the RC tables and
# the stage margins are those released with 1.3, and none is refitted here.
SIGNOFF_C32_OUT ?= build/signoff_$(notdir $(C32_BUILD))
C32_CHECKS := CHECK_RUN=$(C32_BUILD) SIGNOFF_REPORT=$(SIGNOFF_C32_OUT)/report.json
C32_OWN_CHECKS := check-insertion check-outline check-slvt check-key-latency check-rc rc-path-changes check-margins \
  ci-floorplan ci-placed c32-size-bad c32-scan-shift c32-xcheck c32-views-read-back

.PHONY: c32-own-checks c32-views-read-back c32-size-bad signoff-c32

c32-own-checks:
	@status=0; \
	for check in $(C32_OWN_CHECKS); do \
	  case $$check in \
	    c32-*) $(MAKE) --no-print-directory $$check ;; \
	    *) $(C32_MAKE) $$check $(C32_CHECKS) ;; \
	  esac || { echo "c32-own-checks: $$check FAILED"; status=1; }; \
	done; \
	test $$status -eq 0 && echo "c32-own-checks: every check passed"; exit $$status

# the placement checks given the base's size on the derivative's placement
c32-size-bad: $(C32_SRC)/design.json
	$(C32_MAKE) check-size-bad SIZE_BAD_TOP=rtl/$(TOP).sv

c32-views-read-back: $(C32_SRC)/design.json
	$(C32_MAKE) views
	$(C32_MAKE) check-views-lef check-views-timing VIEW_RUN=$(C32_BUILD)

# the derivative from a clean folder to GDS, its sign-off and its own checks
signoff-c32:
	rm -rf $(C32_BUILD)
	$(MAKE) c32/gds
	@status=0; signoff run signoff/$(TOP)_$(C32).toml -D build=$(C32_BUILD) --out $(SIGNOFF_C32_OUT) \
	  -j $(THREADS) $(SIGNOFF_ARGS) > $(C32_BUILD)/signoff.log 2>&1 || status=$$?; \
	  grep -E '^(FAIL|ERROR) ' $(C32_BUILD)/signoff.log || true; tail -1 $(C32_BUILD)/signoff.log; \
	  $(MAKE) -k c32-own-checks || status=1; exit $$status
