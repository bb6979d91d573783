#!/usr/bin/env bash
# Usage: tb/run_units.sh [-m MUTANT] [-o BUILD_DIR] [BENCH ...]
#
# Module benches of single RTL modules in Verilator (make bench-units): round_robin (top_fmt_round_robin),
# timestamp (top_timestamp), filter (lane_filter), counter (lane_counter), eb (lane_eb, with its
# macro model and the link reset synchronizers) and out (lane_out), from tb/units/. Each checks its
# module's own contract, stated at the top of its file, and prints UNIT PASS or UNIT FAIL; this script
# ends with UNITS PASS or UNITS FAIL.
# -m MUTANT runs them on a copy of the RTL with that mutant of tb/mutants.py, in BUILD_DIR (default
# build/bench-units/MUTANT); the bench of the mutated module must then fail.
set -euo pipefail

cd "$(dirname "$0")/.."
mutant=""
build_dir=""
while getopts "m:o:" option; do
  case $option in
    m) mutant=$OPTARG ;;
    o) build_dir=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
benches=("$@")
[ ${#benches[@]} -gt 0 ] || benches=(round_robin timestamp filter counter eb out)

rtl_dir=rtl
if [ -n "$mutant" ]; then
  build_dir=${build_dir:-build/bench-units/$mutant}
  rtl_dir=$build_dir/rtl
  python3 tb/mutants.py apply "$mutant" "$rtl_dir"
else
  build_dir=${build_dir:-build/bench-units/rtl}
fi

status=0
for bench in "${benches[@]}"; do
  # The filter bench brings its own lta_sync, whose bits arrive on different edges.
  extra=()
  case $bench in
    round_robin) module=top_fmt_round_robin ;;
    timestamp) module=top_timestamp ;;
    filter)
      module=lane_filter
      extra=("$rtl_dir/lta_clock_gate.sv" tb/models/ICGx2_ASAP7_75t_R.v tb/units/lta_sync_skewed.sv)
      ;;
    counter)
      module=lane_counter
      extra=("$rtl_dir/lta_clock_gate.sv" tb/models/ICGx2_ASAP7_75t_R.v)
      ;;
    eb)
      module=lane_eb
      extra=("$rtl_dir/lta_sync.sv" "$rtl_dir/lta_reset_sync.sv" "$rtl_dir/lta_ram_eb.sv" tb/models/fakeregfile_64x64.v
             "$rtl_dir/lta_clock_gate.sv" tb/models/ICGx2_ASAP7_75t_R.v)
      ;;
    out)
      module=lane_out
      extra=("$rtl_dir/lta_pkg.sv")
      ;;
    *) echo "unknown bench $bench"; exit 2 ;;
  esac
  out=$build_dir/$bench
  mkdir -p "$out"
  begin=$(date +%s.%N)
  if ! verilator --binary --timing -j 2 --top-module "${module}_tb" -Wno-fatal -Wno-lint -Wno-style \
      --Mdir "$out/obj" -o "${module}_tb" "${extra[@]}" "$rtl_dir/$module.sv" "tb/units/${module}_tb.sv" \
      > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    echo "UNIT FAIL $module: build failed"
    status=1
    continue
  fi
  "$out/obj/${module}_tb" +verilator+seed+1 > "$out/run.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $begin" | bc)
  if [ "$(grep -vE '^- |^ *$' "$out/run.log" | tail -1)" != "UNIT PASS $module" ] \
      || grep -qE "UNIT FAIL|%Error|Assertion failed" "$out/run.log"; then
    status=1
  fi
  grep -E "MISMATCH|checks, .* errors|^UNIT|%Error" "$out/run.log" | head -n 12 || true
  printf "%s: %.1f s with its build\n" "$bench" "$seconds"
done
if [ $status = 0 ]; then
  echo "UNITS PASS"
else
  echo "UNITS FAIL"
fi
exit $status
