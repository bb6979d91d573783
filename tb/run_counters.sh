#!/usr/bin/env bash
# Usage: tb/run_counters.sh [-m MUTANT] [-o BUILD_DIR] [-j JOBS] [RUN ...]
#
# The long counter runs of the top-level bench (make bench-counters): counters_hits (FILTER_HITS past 2^17
# on every filter of every lane) and counters_drop (DROP_COUNT past 2^16 on every lane). Each takes one to
# two minutes of processor time, so they stay out of tb/bench.json. model/gen_counters.py writes their
# command and stim files to build/bench-counters/cases, which the bench reads with +cases=.
# -m MUTANT runs them on a copy of the RTL with that mutant of tb/mutants.py (python3 tb/mutants.py list),
# in BUILD_DIR (default build/bench-counters/MUTANT); the runs must then fail.
# Prints each run's verdict and its count lines, then COUNTERS PASS or COUNTERS FAIL.
set -euo pipefail

cd "$(dirname "$0")/.."
mutant=""
build_dir=""
jobs=4
while getopts "m:o:j:" option; do
  case $option in
    m) mutant=$OPTARG ;;
    o) build_dir=$OPTARG ;;
    j) jobs=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
runs=("$@")
[ ${#runs[@]} -gt 0 ] || runs=(counters_hits counters_drop)

cases=build/bench-counters/cases
rtl_dir=rtl
if [ -n "$mutant" ]; then
  build_dir=${build_dir:-build/bench-counters/$mutant}
  rtl_dir=$build_dir/rtl
  python3 tb/mutants.py apply "$mutant" "$rtl_dir"
else
  build_dir=${build_dir:-build/bench-counters/rtl}
fi
mkdir -p "$build_dir"

# The cases depend on the model alone; they are written again when it changes.
stale=0
for run in "${runs[@]}"; do
  [ -f "$cases/$run.cmd" ] || stale=1
  for source in model/gen_counters.py model/gen_cases.py model/lta_model.py; do
    [ ! -f "$cases/$run.cmd" ] || [ "$source" -ot "$cases/$run.cmd" ] || stale=1
  done
done
if [ $stale = 1 ]; then
  python3 model/gen_counters.py "$cases" "${runs[@]}"
fi

status=0
tb/run_bench.sh -j "$jobs" -r "$rtl_dir" -o "$build_dir" -p "+cases=$cases/" "${runs[@]}" || status=1
for run in "${runs[@]}"; do
  log=$build_dir/$run.log
  echo "--- $run ($log)"
  { grep -E "MISMATCH|watchdog" "$log" | head -n 10; grep -E "^read " "$log" | head -n 3
    grep -E "checks, .* errors|^BENCH|Verilator: cpu" "$log"; } || true
done
if [ $status = 0 ]; then
  echo "COUNTERS PASS"
else
  echo "COUNTERS FAIL"
fi
exit $status
