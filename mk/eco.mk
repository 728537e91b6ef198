# Functional ECO 1 (release 1.4): the ERR_SELECT counter, made on the routed database of release 1.3. The RTL,
# testbench and model of release 1.3 stay as they are; the patches in eco/ are applied to a copy.
ECO := eco1
ECO_BUILD ?= $(BUILD)_$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL))
ECO_SOURCES := design.json $(RTL) $(sort $(wildcard tb/*.sv tb/runs.txt model/*.py)) $(ECO_PATCHES)

.PHONY: eco-src eco-synth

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

# netlists of the equivalence checks, and the register that the bad copy changes
ECO_NETLIST ?= $(ECO_BUILD)/final/$(TOP).v
BASE_NETLIST ?= $(BUILD)/final/$(TOP).v
ECO_POINTS ?= eco/compare_points.txt
ECO_BAD_REGISTER := u_config.u_counters.g_counter[3].count[0]
ECO_BAD_SOURCE := u_config.u_counters.g_counter[2].count[5]
