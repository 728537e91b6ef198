#!/usr/bin/env bash
# The bench cannot override parameters, so each size runs on a copy of the RTL whose default
# NUM_CONTAINERS is changed, with the same size given to the bench as +containers.
# usage: scripts/bench_sizes.sh [-r RTL_DIR] [-t TB_DIR] [-o BUILD_DIR] [-a PLUSARGS] [SIZE...]   (default 28 32)
set -euo pipefail

rtl_dir=rtl
tb_dir=tb
build_dir=build/bench_sizes
extra=
while getopts "r:t:o:a:" option; do
  case $option in
    r) rtl_dir=$OPTARG ;;
    t) tb_dir=$OPTARG ;;
    o) build_dir=$OPTARG ;;
    a) extra=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))

sizes=("$@")
if [ ${#sizes[@]} -eq 0 ]; then
  sizes=(28 32)
fi

pattern='(parameter[[:space:]]+int[[:space:]]+NUM_CONTAINERS[[:space:]]*=[[:space:]]*)[0-9]+'
if [ "$(grep -Ec "$pattern" "$rtl_dir/genoa_phv.sv")" != 1 ]; then
  echo "bench_sizes: no single NUM_CONTAINERS default in $rtl_dir/genoa_phv.sv" >&2
  exit 1
fi

status=0
for size in "${sizes[@]}"; do
  dir=$build_dir/n$size
  rm -rf "$dir/rtl"
  mkdir -p "$dir/rtl"
  cp "$rtl_dir"/*.sv "$dir/rtl/"
  sed -E -i "s/$pattern/\\1$size/" "$dir/rtl/genoa_phv.sv"
  if ! grep -Eq "NUM_CONTAINERS[[:space:]]*=[[:space:]]*$size\\b" "$dir/rtl/genoa_phv.sv"; then
    echo "bench_sizes: the copy in $dir does not build at $size containers" >&2
    exit 1
  fi
  echo "$size containers"
  scripts/bench.sh -n "$size" -r "$dir/rtl" -t "$tb_dir" -o "$dir" -a "$extra" || status=1
done
exit $status
