# Functional ECO 1 (release 1.4): the ERR_SELECT counter, made on the routed database of release 1.3. The RTL,
# testbench and model of release 1.3 stay as they are; the patches in eco/ are applied to a copy.
ECO := eco1
ECO_BUILD ?= $(BUILD)_$(ECO)

# with one folder the patched sources would feed the base flow's rules and overwrite release 1.3's database;
# the ECO's own nested runs of the base rules set ECO_NESTED
ifeq ($(ECO_NESTED)$(abspath $(ECO_BUILD)),$(abspath $(BUILD)))
$(error ECO_BUILD must differ from BUILD ($(BUILD)))
endif
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL))
ECO_SOURCES := design.json $(RTL) $(sort $(wildcard tb/*.sv tb/runs.txt model/*.py)) $(ECO_PATCHES)

.PHONY: eco-src eco-synth eco-functional eco-route

eco-src: $(ECO_SRC)/design.json

# the copy's design.json names the copy's files, relative to the project
$(ECO_SRC)/design.json: $(call stamp,$(ECO_SOURCES))
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch; done
	python3 -c 'import json, sys; design = json.load(open("design.json")); prefix = sys.argv[1] + "/"; \
	  design["files"] = [prefix + name for name in design["files"]]; \
	  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	  design["model"] = prefix + design["model"]; \
	  json.dump(design, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(ECO_SRC)

# The directed model cases of release 1.4, run on the patched model. tests/cases/apb_registers.json stays as
# release 1.3 has it (0x210 unmapped); eco/cases/apb_registers.json is its counterpart with ERR_SELECT mapped.
ECO_CASES := $(sort $(wildcard eco/cases/*.json))

.PHONY: eco-model-cases eco-model-cases-bad

eco-model-cases: $(ECO_SRC)/design.json
	python3 $(ECO_SRC)/model/genoa_phv_model.py $(ECO_CASES)

# each model must fail the other release's register case at its first read of 0x210 (step 7)
eco-model-cases-bad: $(ECO_SRC)/design.json
	@mkdir -p $(ECO_BUILD)/model_cases
	@status=0; python3 $(ECO_SRC)/model/genoa_phv_model.py tests/cases/apb_registers.json \
	  > $(ECO_BUILD)/model_cases/base_case_on_patched.log || status=$$?; cat $(ECO_BUILD)/model_cases/base_case_on_patched.log; \
	  test $$status -ne 0 && grep -q '^  step 7 (apb_read): pslverr False' $(ECO_BUILD)/model_cases/base_case_on_patched.log \
	    && echo "eco-model-cases-bad: release 1.3's case fails on the patched model at the read of 0x210 as it must"
	@status=0; python3 model/genoa_phv_model.py eco/cases/apb_registers.json \
	  > $(ECO_BUILD)/model_cases/eco_case_on_base.log || status=$$?; cat $(ECO_BUILD)/model_cases/eco_case_on_base.log; \
	  test $$status -ne 0 && grep -q '^  step 7 (apb_read): pslverr True' $(ECO_BUILD)/model_cases/eco_case_on_base.log \
	    && echo "eco-model-cases-bad: release 1.4's case fails on release 1.3's model at the read of 0x210 as it must"

# synthesis of the patched RTL, with the release's script and constraints
eco-synth: $(ECO_BUILD)/synth/synth.v

# the patched files are made with the copy's design.json
$(ECO_RTL): $(ECO_SRC)/design.json ;

$(ECO_BUILD)/synth/synth.v: $(call stamp,$(ECO_RTL) $(SDC_FUNC) $(SYNTH_SCRIPT)) $(KIT_INPUTS)
	@mkdir -p $(@D)
	BUILD=$(ECO_BUILD) $(SYNTH_RUN) $(ECO_RTL) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -E '^(cells|area|slvt|registers|worst)' $(@D)/summary.txt

# the start database is release 1.3's final layout, pinned by the checksum of its DEF
ECO_START := $(BUILD)/final/final.odb
ECO_TWINS := $(foreach vt,R L SL,--scan-twin DFFHQNx1_ASAP7_75t_$(vt)=SDFHx1_ASAP7_75t_$(vt))

$(ECO_BUILD)/functional/patched.v: $(call stamp,$(BUILD)/final/$(TOP).v $(BUILD)/final/final.def \
  $(ECO_BUILD)/synth/synth.v eco/compare_points.txt eco/start.md5 scripts/eco_scan_netlist.py) $(KIT_INPUTS)
	@mkdir -p $(@D)
	test "$$(md5sum < $(BUILD)/final/final.def | cut -d' ' -f1)" = "$$(cut -d' ' -f1 eco/start.md5)" \
	  || { echo "eco: $(BUILD)/final/final.def is not the start database that eco/start.md5 pins"; exit 1; }
	python3 scripts/eco_scan_netlist.py --routed $(BUILD)/final/$(TOP).v --patched $(ECO_BUILD)/synth/synth.v \
	  --registers eco/compare_points.txt --kit $(KIT_DIR)/kit.tcl $(ECO_TWINS) --out $@ | tee $(@D)/scan_netlist.log

# the patch in the routed database, the new cells placed, clocked and scanned
eco-functional: $(ECO_BUILD)/functional/repaired.odb

$(ECO_BUILD)/functional/repaired.odb: $(call stamp,$(ECO_START) $(ECO_BUILD)/functional/patched.v \
  eco/functional.tcl $(SDC_FUNC) $(SDC_SHIFT) flow/common.tcl flow/settings/route.tcl flow/clock_report.tcl \
  $(PNR_PROCS)) $(KIT_INPUTS)
	@mkdir -p $(@D)
	ECO_START=$(ECO_START) ECO_NETLIST=$(ECO_BUILD)/functional/patched.v BUILD=$(ECO_BUILD) $(PNR_RUN) eco/functional.tcl \
	  > $(@D)/functional.log 2>&1 || { tail -30 $(@D)/functional.log; exit 1; }
	@grep -E '^(functional|functional_repaired|scan_stitch):' $(@D)/functional.log

# the changed nets routed, repair of limits and of timing at every corner with the release's margins, fill
eco-route: $(ECO_BUILD)/eco_route/eco_route.odb

$(ECO_BUILD)/eco_route/eco_route.odb: $(call stamp,$(ECO_BUILD)/functional/repaired.odb eco/route.tcl $(SDC_FUNC) \
  $(SDC_SHIFT) flow/common.tcl flow/settings/route.tcl flow/settings/eco.tcl flow/clock_report.tcl $(PNR_PROCS)) $(KIT_INPUTS)
	@mkdir -p $(@D)
	$(call timed,BUILD=$(ECO_BUILD) $(PNR_RUN) eco/route.tcl > $(@D)/eco_route.log 2>&1 || { tail -30 $(@D)/eco_route.log; exit 1; },../$(notdir $(ECO_BUILD))/eco_route)
	@grep -E '^eco_route' $(@D)/eco_route.log

# final database, netlist, parasitics, GDS and views of the ECO, by the release's own stage rules
ECO_MAKE = $(MAKE) --no-print-directory ECO_NESTED=1 BUILD=$(ECO_BUILD) FINAL_FROM=eco_route/eco_route.odb

.PHONY: eco eco-views

eco: $(ECO_BUILD)/eco_route/eco_route.odb
	$(ECO_MAKE) gds

eco-views: eco
	$(ECO_MAKE) views

# Own checks that apply to an incremental layout. The RC correlation and the stage margins are results of the
# base flow's stages, which the ECO does not run again, so they are not measured here.
SIGNOFF_ECO_OUT ?= build/signoff_$(notdir $(ECO_BUILD))
ECO_CHECKS := CHECK_RUN=$(ECO_BUILD) PLACE_CHECK_DEF=$(BUILD)/place/place.def \
  FLOORPLAN_START_DEF=$(BUILD)/floorplan/floorplan.def SIGNOFF_REPORT=$(SIGNOFF_ECO_OUT)/report.json
ECO_OWN_CHECKS := check-insertion check-outline check-slvt check-key-latency eco-scan-shift eco-xcheck \
  eco-equivalence-rtl eco-equivalence-base eco-equivalence-bad eco-views-read-back eco-views-lef-equal

.PHONY: eco-own-checks eco-scan-shift eco-views-read-back eco-views-lef-equal signoff-eco1

eco-own-checks:
	@status=0; \
	for check in $(ECO_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(ECO_CHECKS) || { echo "eco-own-checks: $$check FAILED"; status=1; }; \
	done; \
	test $$status -eq 0 && echo "eco-own-checks: every check passed"; exit $$status

eco-scan-shift:
	$(MAKE) --no-print-directory scan-shift ECO_NESTED=1 BUILD=$(ECO_BUILD) SCAN_REPORT=$(ECO_BUILD)/functional/functional.log \
	  VERIFY_DIR=build/verify_$(ECO)

eco-views-read-back: eco-views
	$(MAKE) --no-print-directory check-views-lef check-views-timing VIEW_RUN=$(ECO_BUILD)

# the ECO changes no port, pin or outline, so its abstract must equal release 1.3's, which is written again here
eco-views-lef-equal: eco-views
	$(MAKE) --no-print-directory $(BUILD)/views/$(TOP).lef
	diff $(BUILD)/views/$(TOP).lef $(ECO_BUILD)/views/$(TOP).lef > $(ECO_BUILD)/views/lef.diff \
	  || { head -20 $(ECO_BUILD)/views/lef.diff; echo "eco-views-lef-equal: the abstracts differ"; exit 1; }
	@echo "eco-views-lef-equal: the ECO's abstract equals release 1.3's"

# the release 1.3 database rebuilt, the ECO on it, the ECO level's sign-off and its own checks
signoff-eco1:
	$(MAKE) eco
	@status=0; signoff run signoff/$(TOP)_$(ECO).toml -D build=$(ECO_BUILD) -D base=$(BUILD) --out $(SIGNOFF_ECO_OUT) \
	  -j $(THREADS) $(SIGNOFF_ARGS) > $(ECO_BUILD)/signoff.log 2>&1 || status=$$?; \
	  grep -E '^(FAIL|ERROR) ' $(ECO_BUILD)/signoff.log || true; tail -1 $(ECO_BUILD)/signoff.log; \
	  $(MAKE) -k eco-own-checks || status=1; exit $$status

# netlists of the equivalence checks, and the register that the bad copy changes
ECO_NETLIST ?= $(ECO_BUILD)/final/$(TOP).v
BASE_NETLIST ?= $(BUILD)/final/$(TOP).v
ECO_POINTS ?= eco/compare_points.txt
ECO_BAD_REGISTER := u_config.u_counters.g_counter[3].count[0]
ECO_BAD_SOURCE := u_config.u_counters.g_counter[2].count[5]

# pictures of the change: the die, and the area of the new and rewired cells
.PHONY: eco-picture
eco-picture: $(ECO_BUILD)/final/eco_cells.png

$(ECO_BUILD)/final/eco_cells.png: $(ECO_BUILD)/final/final.def eco/picture.tcl $(ECO_BUILD)/functional/repaired.odb
	DEF=$< PICTURE=$@ ZOOM_PICTURE=$(@:.png=_zoom.png) START_LIST=$(ECO_BUILD)/functional/start.txt \
	  REWIRED_LIST=$(ECO_BUILD)/functional/rewired.txt $(UNITS_PICTURE_RUN) eco/picture.tcl > $(@:.png=.picture.log) 2>&1 \
	  && test -s $@ || { tail -20 $(@:.png=.picture.log); exit 1; }
	@grep -E '^eco_picture:' $(@:.png=.picture.log)

# worst setup and hold path of each leg of the new event, at SS on sign-off's parasitics. The layouts are not
# prerequisites, so that the report never rebuilds a stage. The bad case reads release 1.3's layout, with its own
# parasitics, which has no event register, and must stop.
.PHONY: eco-legs eco-legs-bad
ECO_LEGS_SPEF ?= $(SIGNOFF_ECO_OUT)/parasitics/SS.spef
ECO_LEGS_OUT ?= $(ECO_BUILD)/legs
eco_legs_run = mkdir -p $(2) && rm -f $(2)/legs.txt $(2)/legs_paths.txt && \
  KIT=$(3)/kit/kit.tcl LAYER_RC=$(3)/kit/layer_rc.tcl SDC=constraints/$(TOP)_func.sdc \
  DESIGN=$(3)/final/final.def TOP=$(TOP) PARASITICS=$(4) CLOCKS=propagated OUT=$(2) THREADS=$(CHECK_THREADS) \
  $(EXTRACT_RUN) scripts/eco_legs.tcl > $(2)/legs.log 2>&1

eco-legs:
	@for file in $(ECO_BUILD)/final/final.def $(ECO_LEGS_SPEF) $(ECO_BUILD)/kit/kit.tcl; do \
	  test -s $$file || { echo "eco-legs: no $$file; run make signoff-eco1 first"; exit 1; }; done
	@$(call eco_legs_run,,$(ECO_LEGS_OUT),$(ECO_BUILD),$(ECO_LEGS_SPEF)) || { grep -E '^(eco_legs|Error)' $(ECO_LEGS_OUT)/legs.log; exit 1; }
	@grep -E '^eco_legs:' $(ECO_LEGS_OUT)/legs.log

eco-legs-bad:
	@for file in $(BUILD)/final/final.def $(BUILD)/final/$(TOP).spef $(BUILD)/kit/kit.tcl; do \
	  test -s $$file || { echo "eco-legs-bad: no $$file; run make gds first"; exit 1; }; done
	@status=0; $(call eco_legs_run,,$(ECO_LEGS_OUT)/bad,$(BUILD),$(BUILD)/final/$(TOP).spef) || status=$$?; \
	  if test $$status -ne 0 && grep -q '^eco_legs: event has 0 registers' $(ECO_LEGS_OUT)/bad/legs.log; then \
	    echo "eco-legs-bad: the report stops on release 1.3's layout as it must"; \
	  else echo "eco-legs-bad: the report did not stop on release 1.3's layout"; exit 1; fi
