# the placed netlist against the RTL: gatesyn writes the reference, eqcheck proves it
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real build folder
EQUIV_DIR = $(realpath $(BUILD))/equivalence
EQUIV_NETLIST ?= $(BUILD)/gpl/$(TOP).v

equivalence-gpl:
	@test -f $(EQUIV_NETLIST) || { echo "equivalence: no netlist $(EQUIV_NETLIST)"; exit 1; }
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in/lib
	for lib in $$(sed -n 's/^KIT_LIBS_SS := //p; s/^KIT_MACRO_LIBS := //p' $(KIT_DIR)/kit.mk); do \
	  name=$$(basename $$lib .gz); \
	  case $$lib in *.gz) gzip -dc $$lib > $(EQUIV_DIR)/in/lib/$$name ;; *) cp $$lib $(EQUIV_DIR)/in/lib/$$name ;; esac; \
	done
	gatesyn ref --top $(TOP) $$(for lib in $(EQUIV_DIR)/in/lib/*.lib; do echo --lib $$lib; done) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	python3 scripts/remove_ports.py --top $(TOP) --port scan_out $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v
	cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	sed "s|@LIBERTY@|[$$(cd $(EQUIV_DIR) && ls in/lib/*.lib | paste -sd, | sed 's/,/, /g')]|" tools/eqcheck_gpl.yaml > $(EQUIV_DIR)/job.yaml
	status=0; cd $(EQUIV_DIR) && eqcheck --config job.yaml > run.log 2>&1 || status=$$?; tail -15 $(EQUIV_DIR)/run.log; \
	  echo "equivalence: exit $$status"; exit $$status

.PHONY: equivalence-gpl
