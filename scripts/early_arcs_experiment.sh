#!/bin/bash
# Early clock-to-output arcs, the experiment of runs/early_arcs.rst.
#  1. The hand-written cell ckq (tests/cases/early_arcs/ckq_*.lib) drives a
#     flop of the kit and an output port; sta and OpenROAD report setup
#     and hold through it, and each check must take the arc expected of
#     its variant (late: 100/110 ps, early: 60/70 ps).
#  2. The view of a small block, written by write_timing_model and then
#     given early arcs by flow/scripts/early_arcs.tcl, is compared with the
#     block's netlist as handoff-compare does: the late-only view must
#     fail on the earliest outputs and the merged view must pass. A view
#     whose late figures the session cannot reproduce must be refused.
# Logs and views go to build/early_arcs/experiment. Exit 0 only if all
# is as expected.
set -uo pipefail
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
cases=tests/cases/early_arcs
out=build/early_arcs/experiment
rm -rf "$out"
mkdir -p "$out"
failed=0

check() { # what, found, expected
  if [ "$2" = "$3" ]; then
    echo "PASS $1: $2"
  else
    echo "FAIL $1: $2, expected $3"
    failed=1
  fi
}

# The arcs that the four checks of a reader log took, as
# "setup u_ff/D,po hold u_ff/D,po" with late, early or none for each.
arcs_taken() {
  awk '/^USED/ {
         arc = "none"
         if ($5 == "100.00" || $5 == "110.00") arc = "late"
         if ($5 == "60.00" || $5 == "70.00") arc = "early"
         taken[$3] = taken[$3] (taken[$3] == "" ? "" : ",") arc
       }
       END { printf "setup %s hold %s\n", taken["setup"], taken["hold"] }' "$1"
}

# 1. READER
# variant, then the arcs that setup and hold must take
expectations=(
  "ckq_late              setup late,late hold late,late"
  "ckq_late_early        setup late,late hold late,late"
  "ckq_early_late        setup early,early hold early,early"
  "ckq_flag_only         setup early,early hold early,early"
  "ckq_late_early_cond   setup late,late hold early,early"
  "ckq_late_early_when   setup late,late hold early,early"
)
for tool in sta openroad; do
  for line in "${expectations[@]}"; do
    read -r variant expected <<< "$line"
    log=$out/reader_${tool}_$variant.log
    LIB=$cases/$variant.lib $tool -no_init -exit $cases/reader.tcl > "$log" 2>&1 \
      || { echo "FAIL $tool $variant: session failed, see $log"; failed=1; continue; }
    check "$tool $variant" "$(arcs_taken "$log")" "$expected"
  done
done

# Two files, the late one for max analysis and the early one for min.
for tool in sta openroad; do
  log=$out/reader_${tool}_min_max_files.log
  LIB=$cases/ckq_late.lib LIB_MIN=$cases/ckq_early.lib $tool -no_init -exit $cases/reader.tcl > "$log" 2>&1
  check "$tool read_liberty -max ckq_late.lib -min ckq_early.lib" "$(arcs_taken "$log")" \
    "setup late,late hold early,early"
done

# With conditional default arcs disabled, the kit's flop loses its own
# setup and hold checks (u_ff/D: none), and a late arc without a
# condition is dropped beside an early arc with when : "1", not beside
# one with sdf_cond.
for line in "ckq_late_early_cond   setup none,late hold none,early" \
            "ckq_late_early_when   setup none,early hold none,early"; do
  read -r variant expected <<< "$line"
  log=$out/reader_sta_${variant}_no_cond_default.log
  COND_DEFAULT_ARCS=0 LIB=$cases/$variant.lib sta -no_init -exit $cases/reader.tcl > "$log" 2>&1
  check "sta $variant, sta_cond_default_arcs_enabled 0" "$(arcs_taken "$log")" "$expected"
done

# 2. VIEW
# The views, in sta and in OpenROAD (whose write_timing_model orders the
# ports differently); both must measure the same early arcs.
for tool in sta openroad; do
  mkdir -p "$out/$tool"
  OUT=$out/$tool $tool -no_init -exit $cases/write_view.tcl > "$out/write_view_$tool.log" 2>&1 \
    || { echo "FAIL $tool write_view: see $out/write_view_$tool.log"; failed=1; }
  sed -n '/^EARLY ARC /p; /^EARLY ARCS ADDED/q' "$out/write_view_$tool.log" | sort > "$out/early_arcs_$tool.txt"
  check "$tool: a view with an edited late figure" \
    "$(grep -o '^EDITED VIEW [A-Z]* ([a-z ]*)' "$out/write_view_$tool.log")" "EDITED VIEW REFUSED (left as it was)"
done
cat "$out/early_arcs_sta.txt"
check "early arcs of sta and OpenROAD" \
  "$(cmp -s "$out/early_arcs_sta.txt" "$out/early_arcs_openroad.txt" && echo same || echo different)" same

SIDE=netlist FIGURES=$out/netlist_figures.txt sta -no_init -exit $cases/compare.tcl \
  > "$out/compare_netlist.log" 2>&1 || { echo "FAIL netlist figures: see $out/compare_netlist.log"; failed=1; }
for view in late early; do
  SIDE=view VIEW=$out/sta/mini_lane_$view.lib FIGURES=$out/netlist_figures.txt TOLERANCE=5 \
    sta -no_init -exit $cases/compare.tcl > "$out/compare_$view.log" 2>&1
  grep -E "^(PASS|FAIL|VIEW)" "$out/compare_$view.log" | sed 's/^/  /'
done
check "late-only view against the netlist" "$(grep -o '^VIEW COMPARISON [A-Z]*' "$out/compare_late.log")" \
  "VIEW COMPARISON FAILED"
check "view with early arcs against the netlist" "$(grep -o '^VIEW COMPARISON [A-Z]*' "$out/compare_early.log")" \
  "VIEW COMPARISON PASSED"

if [ $failed -eq 0 ]; then
  echo "EARLY ARCS EXPERIMENT PASSED"
else
  echo "EARLY ARCS EXPERIMENT FAILED"
fi
exit $failed
