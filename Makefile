TOP := genoa_phv
BUILD ?= build/$(TOP)
THREADS ?= 8
.DEFAULT_GOAL := all

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_DIR := $(BUILD)/kit
STAMP := $(BUILD)/stamp

RTL := $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if f.startswith("rtl/")))' 2>/dev/null)
ifeq ($(strip $(RTL)),)
RTL := $(sort $(wildcard rtl/*.sv))
endif

# the clock-only file stands in until the functional constraints exist
SDC_FUNC := $(firstword $(wildcard constraints/$(TOP)_func.sdc) $(BUILD)/synth/clock_only.sdc)
SDC_SHIFT := $(wildcard constraints/$(TOP)_shift.sdc)

# A second configuration names its folder of settings (flow/settings/FLOW_CONFIG/), each file read after the base
# file of the same name
FLOW_CONFIG ?=
config_settings = $(if $(FLOW_CONFIG),$(wildcard $(patsubst %,flow/settings/$(FLOW_CONFIG)/%.tcl,$(1))))

export TOP BUILD THREADS KIT_DIR SDC_FUNC SDC_SHIFT FLOW_CONFIG

# setup margins of the stages, which each stage reports against
export MARGIN_TABLE := scripts/stage_margins.tsv
export HOOK_DIR := tools/hooks

comma := ,
stamp = $(patsubst %,$(STAMP)/%.md5,$(1))
timed = start=$$(date +%s); $(1); echo "$(2) $$(( $$(date +%s) - start )) s" | tee $(BUILD)/$(2)/runtime.txt

include tools/tools.mk

.PHONY: all kit synth floorplan gpl place cts grt route eco final gds views signoff pictures equivalence clean
all: place

# Content stamps: a stage reruns only when the bytes of an input change. Each make writes its own temporary
# file, because the lanes of CI stamp the same inputs at once.
$(STAMP)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< > $@.$$$$; if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

FORCE: ;

# kit set-up
kit: $(KIT_DIR)/kit.tcl

# layer values fitted to the extraction of a routed run, once committed
FITTED_LAYER_RC := $(wildcard scripts/layer_rc_fitted.tcl)

$(KIT_DIR)/kit.tcl: $(call stamp,scripts/kit_setup.py $(FITTED_LAYER_RC))
	@mkdir -p $(KIT_DIR)
	python3 scripts/kit_setup.py --platform $(PLATFORM_DIR) --out $(KIT_DIR) $(if $(FITTED_LAYER_RC),--fitted $(FITTED_LAYER_RC))

$(KIT_DIR)/layer_rc.tcl $(KIT_DIR)/kit.mk: $(KIT_DIR)/kit.tcl ;

KIT_INPUTS := $(call stamp,$(KIT_DIR)/kit.tcl $(KIT_DIR)/layer_rc.tcl)

# synthesis
synth: $(BUILD)/synth/synth.v

$(BUILD)/synth/clock_only.sdc:
	@mkdir -p $(@D)
	printf '%s\n' 'create_clock -name clk -period 943 [get_ports clk]' \
	  'create_clock -name pclk -period 10000 [get_ports pclk]' \
	  'set_clock_groups -asynchronous -group clk -group pclk' > $@

$(BUILD)/synth/synth.v: $(call stamp,$(RTL) $(SDC_FUNC) $(SYNTH_SCRIPT)) $(KIT_INPUTS)
	@mkdir -p $(@D)
	$(call timed,$(SYNTH_RUN) $(RTL) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; },synth)
	@grep -E '^(cells|area|slvt|worst)' $(@D)/summary.txt || true

# floorplan, macros, pins, taps, grid and scan swap
floorplan: $(BUILD)/floorplan/floorplan.odb

FLOORPLAN_SCRIPTS := flow/common.tcl $(PNR_PROCS) flow/settings/floorplan.tcl flow/floorplan.tcl flow/macros.tcl \
  flow/pins.tcl flow/port_regions.tcl flow/writeback_region.tcl flow/units.tcl flow/taps.tcl flow/pdn.tcl flow/scan_swap.tcl $(call config_settings,floorplan)

# the environment's choice of the write-back's region, kept in a file so that a change reruns the floorplan
$(BUILD)/floorplan/writeback_region.txt: FORCE
	@mkdir -p $(@D)
	@echo "WRITEBACK_REGION=$(WRITEBACK_REGION)" > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/floorplan/floorplan.odb: $(call stamp,$(BUILD)/synth/synth.v $(SDC_FUNC) $(FLOORPLAN_SCRIPTS) \
  $(BUILD)/floorplan/writeback_region.txt) $(KIT_INPUTS)
	@mkdir -p $(@D)
	$(call timed,NETLIST=$(BUILD)/synth/synth.v $(PNR_RUN) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -30 $(@D)/floorplan.log; exit 1; },floorplan)
	@grep -E '^(floorplan|macros|port_regions|writeback_region|scan_swap):' $(@D)/floorplan.log

$(BUILD)/floorplan/floorplan.def: $(BUILD)/floorplan/floorplan.odb ;

# global placement with the scan chains stitched
gpl: $(BUILD)/gpl/gpl.odb

GPL_SCRIPTS := flow/common.tcl $(PNR_PROCS) flow/settings/place.tcl flow/global_place.tcl flow/scan_stitch.tcl flow/pins.tcl $(call config_settings,floorplan place)

$(BUILD)/gpl/gpl.odb: $(call stamp,$(BUILD)/floorplan/floorplan.odb $(SDC_FUNC) $(GPL_SCRIPTS)) $(KIT_INPUTS)
	@mkdir -p $(@D)
	$(call timed,$(PNR_RUN) flow/global_place.tcl > $(@D)/gpl.log 2>&1 || { tail -30 $(@D)/gpl.log; exit 1; },gpl)
	@grep -E '^(gpl|scan_stitch):' $(@D)/gpl.log

$(BUILD)/gpl/gpl.def $(BUILD)/gpl/$(TOP).v: $(BUILD)/gpl/gpl.odb ;

# repair and detailed placement
place: $(BUILD)/place/place.odb

PLACE_SCRIPTS := flow/common.tcl $(PNR_PROCS) flow/settings/place.tcl flow/place.tcl $(MARGIN_TABLE) $(call config_settings,place)

$(BUILD)/place/place.odb: $(call stamp,$(BUILD)/gpl/gpl.odb $(SDC_FUNC) $(PLACE_SCRIPTS)) $(KIT_INPUTS)
	@mkdir -p $(@D)
	$(call timed,$(PNR_RUN) flow/place.tcl > $(@D)/place.log 2>&1 || { tail -30 $(@D)/place.log; exit 1; },place)
	@grep -E '^place:|$(PNR_CONGESTION)|^(Net|Percentage drop) ' $(@D)/place.log

$(BUILD)/place/place.def: $(BUILD)/place/place.odb ;

# clock tree, then repair of both modes at every corner
cts: $(BUILD)/cts/cts.odb

CTS_SCRIPTS := flow/common.tcl $(PNR_PROCS) flow/settings/floorplan.tcl flow/settings/cts.tcl flow/cts.tcl flow/scan_order.tcl flow/clock_report.tcl $(MARGIN_TABLE) $(call config_settings,floorplan cts)

$(BUILD)/cts/cts.odb: $(call stamp,$(BUILD)/place/place.odb $(SDC_FUNC) $(SDC_SHIFT) $(CTS_SCRIPTS)) $(KIT_INPUTS)
	@mkdir -p $(@D)
	$(call timed,$(PNR_RUN) flow/cts.tcl > $(@D)/cts.log 2>&1 || { tail -30 $(@D)/cts.log; exit 1; },cts)
	@grep -E '^cts:' $(@D)/cts.log

$(BUILD)/cts/cts.def: $(BUILD)/cts/cts.odb ;

# global route with repair
grt: $(BUILD)/grt/grt.odb

GRT_SCRIPTS := flow/common.tcl $(PNR_PROCS) flow/settings/route.tcl flow/grt.tcl flow/clock_report.tcl $(MARGIN_TABLE) $(call config_settings,route)

$(BUILD)/grt/grt.odb: $(call stamp,$(BUILD)/cts/cts.odb $(SDC_FUNC) $(SDC_SHIFT) $(GRT_SCRIPTS)) $(KIT_INPUTS)
	@mkdir -p $(@D)
	$(call timed,$(PNR_RUN) flow/grt.tcl > $(@D)/grt.log 2>&1 || { tail -30 $(@D)/grt.log; exit 1; },grt)
	@grep -E '^grt:|$(PNR_CONGESTION)' $(@D)/grt.log

$(BUILD)/grt/grt.def: $(BUILD)/grt/grt.odb ;

# fillers and detailed route
route: $(BUILD)/route/route.odb

ROUTE_SCRIPTS := flow/common.tcl $(PNR_PROCS) flow/settings/route.tcl flow/drt.tcl $(call config_settings,route)

$(BUILD)/route/route.odb: $(call stamp,$(BUILD)/grt/grt.odb $(ROUTE_SCRIPTS)) $(KIT_INPUTS)
	@mkdir -p $(@D)
	$(call timed,$(PNR_RUN) flow/drt.tcl > $(@D)/route.log 2>&1 || { tail -30 $(@D)/route.log; exit 1; },route)
	@grep -E '^route:|$(PNR_ROUTE_SUMMARY)' $(@D)/route.log

$(BUILD)/route/route.def: $(BUILD)/route/route.odb ;

# ECO on the routed database: limits, the scan enable tree included, then timing on extracted wires
eco: $(BUILD)/eco/eco.odb

ECO_SCRIPTS := flow/common.tcl $(PNR_PROCS) flow/settings/route.tcl flow/settings/eco.tcl flow/eco.tcl flow/clock_report.tcl $(call config_settings,route eco)

$(BUILD)/eco/eco.odb: $(call stamp,$(BUILD)/route/route.odb $(SDC_FUNC) $(SDC_SHIFT) $(ECO_SCRIPTS)) $(KIT_INPUTS)
	@mkdir -p $(@D)
	$(call timed,$(PNR_RUN) flow/eco.tcl > $(@D)/eco.log 2>&1 || { tail -30 $(@D)/eco.log; exit 1; },eco)
	@grep -E '^eco' $(@D)/eco.log

# final database, DEF, netlist and parasitics, from the ECO database
FINAL_FROM ?= eco/eco.odb
final: $(BUILD)/final/final.odb

FINAL_SCRIPTS := flow/common.tcl $(PNR_PROCS) flow/final.tcl flow/clock_report.tcl

$(BUILD)/final/final.odb: $(call stamp,$(BUILD)/$(FINAL_FROM) $(SDC_FUNC) $(SDC_SHIFT) $(FINAL_SCRIPTS)) $(KIT_INPUTS)
	@mkdir -p $(@D)
	$(call timed,FINAL_FROM=$(FINAL_FROM) $(PNR_RUN) flow/final.tcl > $(@D)/final.log 2>&1 || { tail -30 $(@D)/final.log; exit 1; },final)
	@grep -E '^final:' $(@D)/final.log

$(BUILD)/final/final.def $(BUILD)/final/$(TOP).v $(BUILD)/final/$(TOP).spef: $(BUILD)/final/final.odb ;

# GDS: the DEF merged with the cells' layouts, the fake macros left empty
GDS_RUN = klayout -zz

gds: $(BUILD)/final/final.gds

$(BUILD)/final/final.gds: $(BUILD)/final/final.def flow/gds.py $(KIT_INPUTS)
	$(GDS_RUN) -rd def_file=$< -rd kit_file=$(KIT_DIR)/kit.tcl -rd out_file=$@ -r flow/gds.py > $(@D)/gds.log 2>&1 \
	  || { tail -20 $(@D)/gds.log; exit 1; }
	@grep -E '^gds:' $(@D)/gds.log

# hand-off views: abstract, a timing model per corner, and copies of the final layout, netlist, parasitics and SDCs
VIEWS := $(BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_COPIES := $(addprefix $(VIEWS)/$(TOP),.gds .v .spef _func.sdc _shift.sdc)

views: $(VIEWS)/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib) $(VIEW_COPIES)

# the chip drives the ports itself, and a driving cell in the SDC would be counted into every arc of the model
$(BUILD)/views_run/func.sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@
	! grep -q set_driving_cell $@ && ! cmp -s $< $@

# One session a corner, since with several loaded every model takes the slow clock-to-output. The router's model
# counts from the midpoint of its clock insertion, while the port delays count from one register's derated clock
# arrival, so the input checks are referred to that arrival before the model is handed off.
$(VIEWS)/$(TOP)_%.lib: $(BUILD)/final/final.odb $(BUILD)/final/$(TOP).spef $(BUILD)/views_run/func.sdc \
  flow/common.tcl $(PNR_PROCS) flow/views.tcl scripts/refer_model.py $(KIT_INPUTS)
	@mkdir -p $(@D) $(BUILD)/views_run/$*
	$(call timed,CORNER=$* THREADS=4 VIEWS_SDC=$(BUILD)/views_run/func.sdc $(PNR_RUN) flow/views.tcl \
	  > $(BUILD)/views_run/$*/views.log 2>&1 || { tail -30 $(BUILD)/views_run/$*/views.log; exit 1; },views_run/$*)
	@grep -E '^views:' $(BUILD)/views_run/$*/views.log
	python3 scripts/refer_model.py --model $(BUILD)/views_run/$*/model.lib \
	  --references $(BUILD)/views_run/$*/references.tsv --ports $(BUILD)/views_run/$*/ports.tsv --out $@ \
	  | tee $(BUILD)/views_run/$*/refer.log

# the abstract is written in the slow corner's session
$(VIEWS)/$(TOP).lef: $(VIEWS)/$(TOP)_SS.lib ;

$(VIEWS)/$(TOP).gds: $(BUILD)/final/final.gds
$(VIEWS)/$(TOP).v: $(BUILD)/final/$(TOP).v
$(VIEWS)/$(TOP).spef: $(BUILD)/final/$(TOP).spef
$(VIEWS)/$(TOP)_func.sdc: $(SDC_FUNC)
$(VIEWS)/$(TOP)_shift.sdc: $(SDC_SHIFT)
$(VIEW_COPIES):
	@mkdir -p $(@D)
	cp $< $@

# the whole level from kit set-up to GDS, then sign-off and the own checks
SIGNOFF_OUT ?= build/signoff_$(notdir $(BUILD))
SIGNOFF_ARGS ?=

# Every level from a clean checkout: the release 1.3 design to GDS with its sign-off, functional ECO 1 on that
# database with its own, and the derivative at 32 containers with its own. SIGNOFF_LEVELS picks the sign-offs; the
# base database is rebuilt whenever the base or the ECO is picked, since the ECO starts from it. The own checks run
# whatever the verdict, so that one failure does not hide another.
SIGNOFF_LEVELS ?= $(TOP) $(TOP)_eco1 $(TOP)_c32

signoff:
	@status=0; \
	if [[ " $(SIGNOFF_LEVELS) " == *" $(TOP) "* || " $(SIGNOFF_LEVELS) " == *" $(TOP)_eco1 "* ]]; then \
	  rm -rf $(BUILD) $(BUILD)_eco1; \
	  $(MAKE) gds || exit 1; \
	fi; \
	if [[ " $(SIGNOFF_LEVELS) " == *" $(TOP) "* ]]; then \
	  signoff run signoff/$(TOP).toml -D build=$(BUILD) --out $(SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_ARGS) \
	    > $(BUILD)/signoff.log 2>&1 || status=$$?; \
	  grep -E '^(FAIL|ERROR) ' $(BUILD)/signoff.log || true; tail -1 $(BUILD)/signoff.log; \
	  $(MAKE) -k own-checks || status=1; \
	fi; \
	if [[ " $(SIGNOFF_LEVELS) " == *" $(TOP)_eco1 "* ]]; then \
	  $(MAKE) signoff-eco1 || status=1; \
	fi; \
	if [[ " $(SIGNOFF_LEVELS) " == *" $(TOP)_c32 "* ]]; then \
	  $(MAKE) signoff-c32 || status=1; \
	fi; \
	exit $$status

# layout pictures
pictures: $(BUILD)/floorplan/floorplan.png $(BUILD)/gpl/gpl.png $(BUILD)/place/place.png \
  $(BUILD)/cts/cts.png $(BUILD)/grt/grt.png $(BUILD)/final/final.png

$(BUILD)/%.png: $(BUILD)/%.def flow/picture.tcl $(KIT_INPUTS)
	DEF=$< PICTURE=$@ $(PICTURE_RUN) flow/picture.tcl > $(@:.png=.picture.log) 2>&1 && test -s $@ || { tail -20 $(@:.png=.picture.log); exit 1; }

equivalence: $(EQ_DIR)/pass

# targets kept beside the flow (checks, benches)
-include $(wildcard mk/*.mk)

clean:
	rm -rf $(BUILD)
