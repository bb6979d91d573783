#!/usr/bin/env bash
# Usage: tb/run_mutant_tests.sh [-P PARALLEL] [NAME ...]
#
# Shows that each test of runs/mutant_survivors.rst kills its sign-off survivor (make mutant-tests): the
# test must pass on rtl/ (NAME 'original') and fail, with the message given, on a copy of the RTL with the
# mutant (tb/mutants.py, applied in build/). Logs go to build/mutant-tests/NAME.txt. Ends with
# MUTANT TESTS PASS when every mutant is killed and the original passes, else MUTANT TESTS FAIL.
set -euo pipefail

cd "$(dirname "$0")/.."
parallel=2
while getopts "P:" option; do
  case $option in
    P) parallel=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))

# name | command | message that the mutant's failing run must print (empty: the run must pass)
entries=(
  "original|tb/run_units.sh -o build/mutant-tests/original-units && tb/run_counters.sh -j 3 -o build/mutant-tests/original-counters|"
  "m101|tb/run_counters.sh -j 3 -m m101 counters_hits|MISMATCH read 5534 = 131071, expected 132288"
  "m106|tb/run_counters.sh -j 3 -m m106 counters_drop|and 4874 = 65535,"
  "m107|tb/run_counters.sh -j 3 -m m107 counters_drop|and 5954 = "
  "m109|tb/run_counters.sh -j 3 -m m109 counters_drop|and 5174 = 65535,"
  "m110|tb/run_counters.sh -j 3 -m m110 counters_drop|MISMATCH read 480c = "
  "m110_all|tb/run_counters.sh -j 3 -m m110_all counters_drop|MISMATCH read 400c = "
  "m14|tb/run_units.sh -m m14 round_robin|MISMATCH all request after grant 4: requests fff after grant 4: grant 040, expected 020"
  "m22|tb/run_units.sh -m m22 timestamp|MISMATCH across 2^43: timestamp 000000000000, expected 080000000000"
  "f0|tb/run_units.sh -m f0 filter|MISMATCH word at"
  "f6|tb/run_units.sh -m f6 filter|gives 00 (an earlier word met a newer setting)"
  "c1|tb/run_units.sh -m c1 counter|MISMATCH saturating counter, across 2^32 - 1 from fffe_fff0: value 00000000, expected ffffffff"
  "e15|tb/run_units.sh -m e15 eb|with write_rst_n 1 and the read side's status 0, delivered"
)

wanted=("$@")
chosen() {
  [ ${#wanted[@]} -eq 0 ] || [[ " ${wanted[*]} " =~ " $1 " ]]
}

out=build/mutant-tests
mkdir -p "$out"
# The counter runs' cases are written once here, so that parallel runs do not write them together.
python3 model/gen_counters.py build/bench-counters/cases > "$out/cases.txt"

for entry in "${entries[@]}"; do
  IFS="|" read -r name command message <<< "$entry"
  chosen "$name" || continue
  while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do wait -n || true; done
  ( begin=$(date +%s); rc=0; bash -c "$command" > "$out/$name.txt" 2>&1 || rc=$?
    echo "exit $rc after $(( $(date +%s) - begin )) s" >> "$out/$name.txt" ) &
done
wait

status=0
for entry in "${entries[@]}"; do
  IFS="|" read -r name command message <<< "$entry"
  chosen "$name" || continue
  log=$out/$name.txt
  result=$(tail -1 "$log")
  if [ -z "$message" ]; then
    if [[ $result == "exit 0 "* ]] && ! grep -qE "UNITS FAIL|COUNTERS FAIL" "$log"; then
      echo "$name: passes ($result): $(grep -E '^(UNITS|COUNTERS) PASS' "$log" | tr '\n' ' ')"
    else
      echo "$name: FAILS on the original RTL, see $log"
      status=1
    fi
  elif [[ $result == "exit 0 "* ]]; then
    echo "$name: NOT KILLED, the test passed ($result), see $log"
    status=1
  elif ! grep -qF -- "$message" "$log"; then
    echo "$name: failed without '$message' ($result), see $log"
    status=1
  else
    echo "$name: killed ($result): $(grep -m1 -F -- "$message" "$log")"
  fi
done
if [ $status = 0 ]; then
  echo "MUTANT TESTS PASS"
else
  echo "MUTANT TESTS FAIL"
fi
exit $status
