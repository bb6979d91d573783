#!/bin/bash
# Landing checks. The function checks and the lane flow run side by side, each with its time.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

run_step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "build/ci/$name.log" 2>&1
  local status=$?
  echo "$name: exit $status after $((SECONDS - start)) s"
  tail -n 25 "build/ci/$name.log" | sed "s/^/  $name | /"
  return $status
}

# FUNCTION CHECKS AND FLOW
run_step function-lane signoff run signoff/lta_lane.toml -j 5 --only lock,design,bench,coverage,mutants --out build/ci/signoff-lta_lane &
lane_job=$!
run_step function-top signoff run signoff/lta_top.toml -j 5 --only lock,design,bench,coverage,mutants --out build/ci/signoff-lta_top &
top_job=$!
run_step flow env THREADS=4 make ci-flow &
flow_job=$!

failed=0
for job in $lane_job $top_job $flow_job; do
  wait $job || failed=1
done
echo "ci: total $SECONDS s"
exit $failed
