# testbench in Poppy, four-state: make -f tools/sim.mk bench-poppy [POPPY_SEED=N]
POPPY_DIR := build/tb/poppy
POPPY_SEED ?= 1
POPPY_PERIOD_NS ?= 0.943
POPPY_SOURCES = $(sort $(wildcard rtl/*.sv)) models/fakeregfile_128x64.sv models/fakeram7_64x256.sv \
  models/cells/ICGx1_ASAP7_75t_R.sv tb/genoa_phv_tb_pkg.sv tb/genoa_phv_tb.sv

.PHONY: bench-poppy
bench-poppy:
	@mkdir -p $(POPPY_DIR)
	@printf '%s\n' $(POPPY_SOURCES) > $(POPPY_DIR)/files.f
	@status=0; while read -r run; do \
	  name=$$(echo "$$run" | sed -e 's/^+//' -e 's/ +/,/g'); \
	  log=$(POPPY_DIR)/$$name.log; \
	  poppy sim -f $(POPPY_DIR)/files.f --top genoa_phv_tb --seed $(POPPY_SEED) --timescale 1ns/1ps \
	    --cache $(POPPY_DIR)/cache $$run +period_ns=$(POPPY_PERIOD_NS) > $$log 2>&1 || true; \
	  if [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then verdict=pass; \
	  else verdict=FAIL; status=1; fi; \
	  printf '%-28s %s\n' "$$name" "$$verdict"; \
	done < tb/runs.txt; exit $$status

# four-state run of the testbench for make xcheck (mk/verify.mk), which adds -f FILES and plusargs
FOUR_STATE_RUN := poppy sim --top genoa_phv_tb --seed 1 --timescale 1ns/1ps
