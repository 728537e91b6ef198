#!/usr/bin/env bash
# Runs the workload on a copy of the testbench changed for the deparse rate's worst case: every profile keeps
# every container and every packet carries 64 head bytes, so each record leaves in three beats. With -k PERCENT
# the stages raise a key request in a cycle with that chance instead of at once.
# usage: scripts/bench_stress.sh [-r RTL_DIR] [-o BUILD_DIR] [-k PERCENT]
set -euo pipefail

rtl_dir=rtl
build_dir=build/bench_stress
key_percent=""
while getopts "r:o:k:" option; do
  case $option in
    r) rtl_dir=$OPTARG ;;
    o) build_dir=$OPTARG ;;
    k) key_percent=$OPTARG ;;
    *) exit 2 ;;
  esac
done

mkdir -p "$build_dir/tb"
cp tb/genoa_phv_tb_pkg.sv "$build_dir/tb/"
python3 - tb/genoa_phv_tb.sv "$build_dir/tb/genoa_phv_tb.sv" "$key_percent" <<'PYTHON'
import re
import sys

source, target, key_percent = sys.argv[1:4]
text = open(source).read()

def change(pattern, replacement):
    global text
    text, count = re.subn(pattern, replacement, text, count=1, flags=re.S)
    if count != 1:
        sys.exit(f"bench_stress: no match for {pattern!r} in {source}")

change(r"(function automatic int random_head_bytes\(\);).*?(endfunction)", r"\1\n    return 64;\n  \2")
change(r"reg_write\(12'h020 \* p, random\.chance\(20\) \? '1 : random\.word\(\)\);", "reg_write(12'h020 * p, '1);")
if key_percent:
    change(r"(    traffic_prompt\(\);\n    enable_percent = 90;\n)",
           r"\1    key_mode = KEY_RANDOM;\n    key_percent = " + str(int(key_percent)) + ";\n")
open(target, "w").write(text)
PYTHON

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 --build-jobs 4 \
  --top-module genoa_phv_tb -Mdir "$build_dir/obj" -o genoa_phv_tb \
  "$rtl_dir"/*.sv models/fakeregfile_128x64.sv models/fakeram7_64x256.sv models/cells/ICGx1_ASAP7_75t_R.sv \
  "$build_dir/tb/genoa_phv_tb_pkg.sv" "$build_dir/tb/genoa_phv_tb.sv" > "$build_dir/build.log" 2>&1 ||
  { tail -30 "$build_dir/build.log"; echo "bench_stress: build failed" >&2; exit 1; }

log=$build_dir/workload.log
"$build_dir/obj/genoa_phv_tb" +test=workload +containers=24 +period_ns=0.943 > "$log" 2>&1 || true
figure=$(grep -h '^FIGURE packet_interval_cycles' "$log" || true)
if [ -z "$figure" ]; then
  tail -5 "$log"
  echo "bench_stress: the run printed no packet interval" >&2
  exit 1
fi
echo "$figure"
if [ "$(grep -v '^- ' "$log" | tail -1)" != "BENCH PASS" ]; then
  grep -m 3 -e MISMATCH -e 'BENCH FAIL' "$log" | sed 's/^/    /'
  exit 1
fi
