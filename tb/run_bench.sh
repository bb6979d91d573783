#!/usr/bin/env bash
# Usage: tb/run_bench.sh [-r RTL_DIR] [-o BUILD_DIR] [-x SOURCE]... [-a VERILATOR_ARG]...
#                        [-p PLUSARG]... [-j JOBS] [TEST ...]
set -euo pipefail

cd "$(dirname "$0")/.."
rtl_dir=rtl
build_dir=build/bench
jobs=8
extra_sources=()
extra_arguments=()
extra_plusargs=()
while getopts "r:o:x:a:p:j:" option; do
  case $option in
    r) rtl_dir=$OPTARG ;;
    o) build_dir=$OPTARG ;;
    x) extra_sources+=("$OPTARG") ;;
    a) extra_arguments+=("$OPTARG") ;;
    p) extra_plusargs+=("$OPTARG") ;;
    j) jobs=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  mapfile -t tests < <(python3 -c 'import json; [print(p.split("=", 1)[1]) for p in json.load(open("tb/bench.json"))["lta_top"]["plusargs"]]')
fi

sources=("$rtl_dir/lta_pkg.sv")
for file in "$rtl_dir"/*.sv; do
  [ "$file" = "$rtl_dir/lta_pkg.sv" ] || sources+=("$file")
done
sources+=(tb/models/*.v tb/lta_tb_pkg.sv tb/lta_tb_lane_driver.sv tb/lta_tb.sv "${extra_sources[@]}")

mkdir -p "$build_dir"
start=$(date +%s.%N)
verilator --binary --timing -j "$jobs" --top-module lta_tb --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-UNOPTFLAT \
  --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  "${extra_arguments[@]}" --Mdir "$build_dir/obj" -o lta_tb "${sources[@]}" > "$build_dir/build.log" 2>&1 || {
  tail -40 "$build_dir/build.log"
  echo "bench build failed"
  exit 1
}
printf "build %.1f s\n" "$(echo "$(date +%s.%N) - $start" | bc)"

status=0
total=0
for test in "${tests[@]}"; do
  log="$build_dir/$test.log"
  begin=$(date +%s.%N)
  "$build_dir/obj/lta_tb" +verilator+seed+1 "+test=$test" "+period_ns=0.8888" "${extra_plusargs[@]}" > "$log" 2>&1 || true
  seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log")
  seconds=${seconds:-$(echo "$(date +%s.%N) - $begin" | bc)}
  total=$(echo "$total + $seconds" | bc)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1 || true)
  last=$(grep -vE "^- |^FIGURE " "$log" | grep -v "^ *$" | tail -1)
  if [ "$last" != "BENCH PASS" ] || grep -qE "BENCH FAIL|%Error|Assertion failed" "$log"; then
    status=1
    verdict="FAIL"
  fi
  printf "%-16s %-10s %6.2f s  %s\n" "$test" "${verdict:-CRASH}" "$seconds" "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
done
printf "total %.2f s\n" "$total"
exit $status
