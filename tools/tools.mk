# synthesis: gatesyn, by the script beside this file
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = gatesyn $(SYNTH_SCRIPT)

# floorplan, placement and repair: laypnr, which takes OpenROAD's Tcl
PNR_RUN = laypnr -exit

# the router's own commands and options, behind procs that the stage scripts call
export PNR_PROCS := tools/pnr.tcl

# lines of the router's log that sum up congestion
PNR_CONGESTION = ^Total .*%|Tightest area

# pictures: OpenROAD from the DEF, since laypnr draws none and OpenROAD reads no laypnr database
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(THREADS) -exit

# equivalence: eqcheck proves the netlist of global placement, scan stitched, against the RTL. It refuses
# paths through links and inputs in its own folder, so it runs in the real folder with its inputs in in/.
-include $(KIT_DIR)/kit.mk
EQ_DIR = $(BUILD)/eqcheck
EQ_LIBS = $(KIT_LIBS_SS) $(KIT_MACRO_LIBS)

$(EQ_DIR)/pass: $(call stamp,$(BUILD)/gpl/$(TOP).v $(RTL) $(BUILD)/synth/synth.v)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(TOP) $(foreach lib,$(EQ_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $(EQ_DIR)/in/ref.v $(RTL) > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	# the chains drive scan_out, which the RTL ties low, so the port is taken off a copy of the netlist
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  text = re.sub(r"\n\s*scan_out,", "", text); text = re.sub(r"\n\s*output \[15:0\] scan_out;", "", text); \
	  text = re.sub(r"\n\s*assign scan_out\[\d+\] = \S+;", "", text); open(sys.argv[2], "w").write(text)' \
	  $(BUILD)/gpl/$(TOP).v $(EQ_DIR)/in/net.v
	! grep -q scan_out $(EQ_DIR)/in/net.v
	cp -r $(BUILD)/synth/stages $(EQ_DIR)/in/stages
	printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(TOP)'" "verilog_design2_top: '$(TOP)'" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(EQ_LIBS))]" \
	  "mode: replace" "golden_x: free" "coarse_cells: true" "clock: ['clk', 'pclk']" "control_rule: off" \
	  "constants: {scan_en: 0}" "hints: ['in/stages']" "threads: $(THREADS)" "budget_wall_s: 3600" \
	  "report_json: 'report.json'" "log_file: 'eqcheck.log'" > $(EQ_DIR)/job.yaml
	cd $(realpath $(BUILD))/eqcheck && eqcheck --config job.yaml > run.log 2>&1 || { tail -30 run.log; exit 1; }
	tail -3 $(EQ_DIR)/run.log
	touch $@

include tools/eco_equivalence.mk

# lines of the router's log that sum up detailed routing
PNR_ROUTE_SUMMARY = ^\[(INFO|WARNING) DRT-(0199|9905|9910)\]
