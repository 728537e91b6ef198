# Functional ECO 1 (release 1.4): the ERR_SELECT counter, made on the routed database of release 1.3. The RTL,
# testbench and model of release 1.3 stay as they are; the patches in eco/ are applied to a copy.
ECO := eco1
ECO_BUILD ?= $(BUILD)_$(ECO)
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

# synthesis of the patched RTL, with the release's script and constraints
eco-synth: $(ECO_BUILD)/synth/synth.v

$(ECO_BUILD)/synth/synth.v: $(call stamp,$(ECO_SRC)/design.json $(SDC_FUNC) $(SYNTH_SCRIPT)) $(KIT_INPUTS)
	@mkdir -p $(@D)
	BUILD=$(ECO_BUILD) $(SYNTH_RUN) $(ECO_RTL) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -E '^(cells|area|slvt|registers|worst)' $(@D)/summary.txt

# the start database is release 1.3's final layout, pinned by the checksum of its DEF
ECO_START := $(BUILD)/final/final.odb
ECO_TWINS := $(foreach vt,R L SL,--scan-twin DFFHQNx1_ASAP7_75t_$(vt)=SDFHx1_ASAP7_75t_$(vt))

$(ECO_BUILD)/functional/patch.tsv: $(call stamp,$(BUILD)/final/$(TOP).v $(BUILD)/final/final.def \
  $(ECO_BUILD)/synth/synth.v eco/compare_points.txt eco/start.md5 scripts/eco_cones.py) $(KIT_INPUTS)
	@mkdir -p $(@D)
	test "$$(md5sum < $(BUILD)/final/final.def | cut -d' ' -f1)" = "$$(cut -d' ' -f1 eco/start.md5)" \
	  || { echo "eco: $(BUILD)/final/final.def is not the start database that eco/start.md5 pins"; exit 1; }
	python3 scripts/eco_cones.py --routed $(BUILD)/final/$(TOP).v --patched $(ECO_BUILD)/synth/synth.v \
	  --registers eco/compare_points.txt --kit $(KIT_DIR)/kit.tcl --constant scan_en=0 $(ECO_TWINS) \
	  --out $@ | tee $(@D)/cones.log

# the patch in the routed database, the new cells placed, clocked and scanned
eco-functional: $(ECO_BUILD)/functional/functional.odb

$(ECO_BUILD)/functional/functional.odb: $(call stamp,$(ECO_START) $(ECO_BUILD)/functional/patch.tsv \
  eco/functional.tcl flow/common.tcl $(PNR_PROCS)) $(KIT_INPUTS)
	@mkdir -p $(@D)
	ECO_START=$(ECO_START) ECO_PATCH=$(ECO_BUILD)/functional/patch.tsv BUILD=$(ECO_BUILD) $(PNR_RUN) eco/functional.tcl \
	  > $(@D)/functional.log 2>&1 || { tail -30 $(@D)/functional.log; exit 1; }
	@grep -E '^(functional|scan_stitch):' $(@D)/functional.log

# the changed nets routed, repair of limits and of timing at every corner with the release's margins, fill
eco-route: $(ECO_BUILD)/eco_route/eco_route.odb

$(ECO_BUILD)/eco_route/eco_route.odb: $(call stamp,$(ECO_BUILD)/functional/functional.odb eco/route.tcl $(SDC_FUNC) \
  $(SDC_SHIFT) flow/common.tcl flow/settings/route.tcl flow/settings/eco.tcl flow/clock_report.tcl $(PNR_PROCS)) $(KIT_INPUTS)
	@mkdir -p $(@D)
	$(call timed,BUILD=$(ECO_BUILD) $(PNR_RUN) eco/route.tcl > $(@D)/eco_route.log 2>&1 || { tail -30 $(@D)/eco_route.log; exit 1; },../$(notdir $(ECO_BUILD))/eco_route)
	@grep -E '^eco_route' $(@D)/eco_route.log
