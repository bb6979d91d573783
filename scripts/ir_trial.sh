#!/bin/bash
# Static IR trial on a placed copy of the top (runs/top_ir_bumps.rst).
# Usage: scripts/ir_trial.sh TRIAL_DIR STAGE [SETTINGS]
#   TRIAL_DIR  folder for the trial, holding STAGE.odb (a placed top) or
#              a copy of it to be made from build/lta_top
#   STAGE      database name without .odb (5_place)
#   SETTINGS   Tcl that changes flow/lta_top/settings.tcl for the grid,
#              for example 'set north_m6_depth 25'; empty keeps the grid
#              of the database
# Instance powers (scripts/ir_trial_power.tcl): each SRAM its stated
# power for IR, each lane its sign-off power (lane-signoff-12), and the
# standard cells the rest of the top's sign-off total (top-signoff-10) by
# area, or with IR_MODEL=timer (scripts/ir_trial_power_timer.tcl) by the
# timer's power at TT with the clock drivers' share spread over the
# registers. Prints the IR RESULT and IR DESKEW lines of both nets; any
# failure stops the trial with a non-zero status.
set -euo pipefail
dir=$1
stage=$2
settings=${3:-}
build=${FLOW_BUILD:-build}
mkdir -p "$dir"
[ -f "$dir/$stage.odb" ] || cp "$build/lta_top/$stage.odb" "$dir/$stage.odb"
export LEVEL=lta_top STAGE_DIR=$dir MACROS="fakeregfile_32x46 fakeram_256x64 fakeregfile_128x64"
export BLOCK_LEFS=$build/lta_lane/lta_lane.lef BLOCK_LIBS=$build/lta_lane/lta_lane_SS.lib
export SDC=constraints/lta_top.func.sdc
export IR_MACRO_W="fakeregfile_32x46 0.002 fakeram_256x64 0.005 fakeregfile_128x64 0.005 lta_lane 0.0069"
export IR_TOTAL_W=0.1427
odb=$dir/$stage.odb
if [ -n "$settings" ]; then
  IR_STAGE=$stage IR_OUT=grid IR_SETTINGS="$settings" \
    openroad -exit -no_init -threads 4 scripts/ir_trial_rebuild.tcl > "$dir/rebuild.log" 2>&1
  odb=$dir/grid.odb
fi
if [ ! -f "$dir/instances.tsv" ]; then
  if [ "${IR_MODEL:-area}" = timer ]; then
    CORNER=TT IR_STAGE=$stage IR_DIR=$dir \
      openroad -exit -no_init -threads 4 scripts/ir_trial_power_timer.tcl > "$dir/power.log" 2>&1
  else
    IR_ODB=$dir/$stage.odb IR_DIR=$dir \
      openroad -exit -no_init -threads 4 scripts/ir_trial_power.tcl > "$dir/power.log" 2>&1
  fi
fi
grep "IR POWER" "$dir/power.log"
for net in VSS VDD; do
  IR_ODB=$odb IR_DIR=$dir IR_NET=$net \
    openroad -exit -no_init -threads 4 scripts/ir_trial_grid.tcl > "$dir/$net.log" 2>&1
  grep -E "^IR (SOURCES|RESULT|DESKEW)" "$dir/$net.log"
done
