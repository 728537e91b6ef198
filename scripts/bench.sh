#!/usr/bin/env bash
# Builds the testbench in Verilator and runs every entry of tb/runs.txt (or the runs given).
# usage: scripts/bench.sh [-n CONTAINERS] [-r RTL_DIR] [-t TB_DIR] [-o BUILD_DIR] [-p PERIOD_NS] [-a PLUSARGS]
#          ["+test=NAME ..."]...
set -euo pipefail

containers=24
rtl_dir=rtl
tb_dir=tb
build_dir=build/tb/verilator
period_ns=0.943
# plusargs added to every run
extra=
while getopts "n:r:t:o:p:a:" option; do
  case $option in
    n) containers=$OPTARG ;;
    r) rtl_dir=$OPTARG ;;
    t) tb_dir=$OPTARG ;;
    o) build_dir=$OPTARG ;;
    p) period_ns=$OPTARG ;;
    a) extra=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))

runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  mapfile -t runs < "$tb_dir/runs.txt"
fi

shopt -s nullglob
sources=("$rtl_dir"/*.sv models/fakeregfile_128x64.sv models/fakeram7_64x256.sv models/cells/ICGx1_ASAP7_75t_R.sv
         "$tb_dir/genoa_phv_tb_pkg.sv" "$tb_dir/genoa_phv_tb.sv")
if [ ! -f "$rtl_dir/genoa_phv.sv" ]; then
  echo "bench: no $rtl_dir/genoa_phv.sv" >&2
  exit 1
fi

mkdir -p "$build_dir"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 --build-jobs 4 \
  --top-module genoa_phv_tb -Mdir "$build_dir/obj" -o genoa_phv_tb "${sources[@]}" > "$build_dir/build.log" 2>&1 ||
  { tail -30 "$build_dir/build.log"; echo "bench: build failed" >&2; exit 1; }

failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
  log="$build_dir/${name//[^A-Za-z0-9_=,.-]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build_dir/obj/genoa_phv_tb" $run $extra +containers="$containers" +period_ns="$period_ns" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    verdict=pass
  else
    verdict=FAIL
    failed=1
  fi
  printf '%-28s %-5s %6.2f s  %s\n' "$name" "$verdict" "$seconds" "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
  if [ $verdict = FAIL ]; then
    grep -m 3 -e MISMATCH -e 'BENCH FAIL' -e '%Error' "$log" | sed 's/^/    /'
  fi
done
printf 'all runs %.2f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
exit $failed
