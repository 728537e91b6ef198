#!/usr/bin/env bash
# Four-state run of the testbench on the RTL, in which no control output may be unknown after reset.
# usage: SIM_RUN="COMMAND" scripts/xcheck.sh [-n CONTAINERS] [-r RTL_DIR] [-t TB_DIR] [-o OUT_DIR] [-d]
set -euo pipefail

rtl_dir=rtl
tb_dir=tb
out_dir=build/verify/xcheck
drop_reset=0
containers=24
min_clk_edges=500
min_pclk_edges=50
while getopts "n:r:t:o:d" option; do
  case $option in
    n) containers=$OPTARG ;;
    r) rtl_dir=$OPTARG ;;
    t) tb_dir=$OPTARG ;;
    o) out_dir=$OPTARG ;;
    # a copy of the RTL whose parser ready register has lost its reset
    d) drop_reset=1 ;;
    *) exit 2 ;;
  esac
done

# the four-state simulator's command for the testbench top, taking -f FILE and plusargs
if [ -z "${SIM_RUN:-}" ]; then
  echo "xcheck: SIM_RUN names no simulator" >&2
  exit 1
fi
mkdir -p "$out_dir"

if [ $drop_reset = 1 ]; then
  rm -rf "$out_dir/rtl"
  mkdir -p "$out_dir/rtl"
  cp "$rtl_dir"/*.sv "$out_dir/rtl/"
  python3 - "$out_dir/rtl/phv_parser_in.sv" <<'EOF'
import sys
path = sys.argv[1]
text = open(path).read()
reset = """    if (reset_ahead) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= slot_room;
    end
"""
if text.count(reset) != 1:
    sys.exit(f"xcheck: no single reset of ready_q in {path}")
open(path, "w").write(text.replace(reset, "    ready_q <= slot_room;\n"))
EOF
  rtl_dir=$out_dir/rtl
  echo "xcheck: $rtl_dir/phv_parser_in.sv has no reset on ready_q"
fi

if [ ! -f "$rtl_dir/genoa_phv.sv" ]; then
  echo "xcheck: no $rtl_dir/genoa_phv.sv" >&2
  exit 1
fi
printf '%s\n' "$rtl_dir"/*.sv models/fakeregfile_128x64.sv models/fakeram7_64x256.sv \
  models/cells/ICGx1_ASAP7_75t_R.sv "$tb_dir/genoa_phv_tb_pkg.sv" "$tb_dir/genoa_phv_tb.sv" > "$out_dir/files.f"

log=$out_dir/xcheck.log
status=0
# shellcheck disable=SC2086
timeout 600 $SIM_RUN -f "$out_dir/files.f" +test=xcheck +containers="$containers" +period_ns=0.943 > "$log" 2>&1 || status=$?

grep -m 5 -e 'unknown' -e MISMATCH "$log" | sed 's/^/    /' || true
counts=$(grep -Eo 'known at [0-9]+ clk edges and [0-9]+ pclk edges' "$log" || true)
clk_edges=$(echo "$counts" | awk '{print $3}')
pclk_edges=$(echo "$counts" | awk '{print $7}')
if [ $status -ne 0 ]; then
  echo "xcheck: FAIL, the simulator exited with $status (see $log)"
  exit 1
fi
if [ "$(grep -v '^- ' "$log" | tail -1)" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e MISMATCH "$log"; then
  echo "xcheck: FAIL (see $log)"
  exit 1
fi
if [ -z "$counts" ] || [ "$clk_edges" -lt $min_clk_edges ] || [ "$pclk_edges" -lt $min_pclk_edges ]; then
  echo "xcheck: FAIL, control outputs checked at '${clk_edges:-no}' clk and '${pclk_edges:-no}' pclk edges (see $log)"
  exit 1
fi
echo "xcheck: PASS, no control output unknown at $clk_edges clk edges and $pclk_edges pclk edges after reset"
