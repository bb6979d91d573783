#!/bin/bash
# Early arcs on real databases before the final ones exist
# (runs/early_arcs.rst): the lane's views after its clock tree and the
# top's after placement, at SS, each written late only and with early
# arcs, then compared with their netlists by scripts/compare_views.tcl as
# handoff-compare does. The top times its lanes through the lane's view
# with early arcs. Placement parasitics stand in for sign-off's SPEF.
#   scripts/early_arcs_trial.sh [BUILD_DIR [LANE_STAGE [TOP_STAGE]]]
set -uo pipefail
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
build=${1:-build}
lane_stage=${2:-6_1_cts}
top_stage=${3:-5_place}
out=$PWD/build/early_arcs/trial
corner=SS
lane_macros="fakeregfile_64x64"
top_macros="fakeregfile_32x46 fakeram_256x64 fakeregfile_128x64"
failed=0

for level in lta_lane lta_top; do
  for mode in func shift; do
    dir=$out/${level}_$mode
    rm -rf "$dir"
    mkdir -p "$dir"
    if [ $level = lta_lane ]; then
      stage=$lane_stage macros=$lane_macros
      block=()
    else
      stage=$top_stage macros=$top_macros
      lane_view=$out/lta_lane_$mode/lta_lane_${mode}_${corner}_early.lib
      block=(BLOCK_LIBS=$lane_view BLOCK_LEFS=$build/lta_lane/lta_lane.lef)
    fi
    # A copy, so that nothing touches the build's own database.
    cp "$build/$level/$stage.odb" "$dir/"
    env LEVEL=$level STAGE_DIR=$dir STAGE=$stage MODE=$mode CORNER=$corner OUT=$dir \
      MACROS="$macros" "${block[@]}" SDC=constraints/$level.$mode.sdc \
      openroad -exit -no_init -threads 1 tests/cases/early_arcs/trial_view.tcl > "$dir/view.log" 2>&1
    rm -f "$dir/$stage.odb"
    grep -E "^EARLY ARCS|took" "$dir/view.log"
    grep -q "^EARLY ARCS ADDED" "$dir/view.log" || { echo "FAIL $level $mode: no early arcs, see $dir/view.log"; failed=1; continue; }

    compare="LEVEL=$level CORNER=$corner MODE=$mode SDC=constraints/$level.$mode.sdc WORK_DIR=$dir FIGURES=$dir/netlist_figures.txt"
    [ $level = lta_top ] && view_env=(BLOCK_VIEW=$lane_view) || view_env=()
    env $compare SIDE=netlist MACROS="$macros" "${view_env[@]}" NETLIST=$dir/$level.v SPEF=$dir/${level}_$corner.spef \
      sta -no_init -exit -threads 1 scripts/compare_views.tcl > "$dir/compare_netlist.log" 2>&1
    for view in late early; do
      env $compare SIDE=view VIEW=$dir/${level}_${mode}_${corner}_$view.lib TOLERANCE=5 \
        sta -no_init -exit -threads 1 scripts/compare_views.tcl > "$dir/compare_$view.log" 2>&1
      echo "$level $mode, view $view:"
      grep -E "^(PASS|FAIL|UNTIMED|VIEW)" "$dir/compare_$view.log" | sed 's/^/  /'
    done
  done
done
exit $failed
