#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

fault=0
gate=0
lanes="0 1 2 3 4 5 6 7"
window=600
for argument in "$@"; do
  case "$argument" in
    --fault) fault=1; lanes="3" ;;
    --gate) gate=1 ;;
    --lane=*) lanes="${argument#--lane=}" ;;
    --window=*) window="${argument#--window=}" ;;
    *)
      echo "usage: $0 [--fault | --gate] [--lane=N] [--window=CYCLES]"
      echo "--gate simulates the netlists of the placed databases TOP_ODB and LANE_ODB (default"
      echo "build/lta_top/5_place.odb and build/lta_lane/5_place.odb) in place of the RTL."
      echo "exit status 0 on a pass, 1 when an output is unknown, 2 when the simulation cannot run"
      exit 2 ;;
  esac
done
[ $fault -eq 1 ] && [ $gate -eq 1 ] && { echo "--fault and --gate exclude each other"; exit 2; }

cannot_run() {
  echo "$1"
  echo "RESET X FAIL (could not run)"
  exit 2
}

for tool in iverilog vvp patch; do
  command -v "$tool" >/dev/null || cannot_run "missing tool: $tool"
done

# SOURCES
work=build/checks/reset_x/rtl
rtl_dir=rtl
if [ $fault -eq 1 ]; then
  work=build/checks/reset_x/fault
  rm -rf "$work"
  mkdir -p "$work"
  cp -r rtl "$work/rtl"
  patch -s -p1 -d "$work" < tests/cases/reset_x_trig_out_no_reset.patch || cannot_run "the fault patch does not apply"
  rtl_dir=$work/rtl
  echo "Fault: tests/cases/reset_x_trig_out_no_reset.patch (trig_out without its reset)"
fi
mkdir -p "$work"
sources=("$rtl_dir/lta_pkg.sv")
for file in "$rtl_dir"/*.sv; do
  [ "$file" = "$rtl_dir/lta_pkg.sv" ] || sources+=("$file")
done

# The stitched netlists drive scan_out from the last flop of each chain, where the RTL ties
# it low, so only they show whether scan_out is known after reset.
if [ $gate -eq 1 ]; then
  work=build/checks/reset_x/gate
  rm -rf "$work"
  mkdir -p "$work"
  command -v openroad >/dev/null || cannot_run "missing tool: openroad"
  scripts/asap7_cell_models.sh "$work/asap7_cells.v" || cannot_run "no cell models"
  for level in lta_top lta_lane; do
    odb=build/$level/5_place.odb
    [ $level = lta_top ] && odb=${TOP_ODB:-$odb}
    [ $level = lta_lane ] && odb=${LANE_ODB:-$odb}
    [ -f "$odb" ] || cannot_run "missing database: $odb"
    ODB=$odb NETLIST=$work/$level.v openroad -exit -no_init -threads 4 scripts/scan_netlist.tcl \
      > "$work/$level.v.log" 2>&1 || cannot_run "openroad could not write a netlist from $odb"
  done
  sources=("$work/lta_top.v" "$work/lta_lane.v" "$work/asap7_cells.v")
  echo "Netlists from ${TOP_ODB:-build/lta_top/5_place.odb} and ${LANE_ODB:-build/lta_lane/5_place.odb}"
fi

# BUILD
# Icarus 13 elaborates the RTL. Icarus 12 stops at the constant functions of lane_fec_check.sv.
# Icarus only warns about constant selects in always_comb and $error in always_ff, and those
# lines are kept out of the summary. Any error names its file and line.
start=$(date +%s)
echo "Simulator: $(iverilog -V 2>&1 | head -n 1)"
iverilog -g2012 -o "$work/reset_x.vvp" -s lta_reset_x_tb \
  tests/reset_x/lta_reset_x_tb.sv "${sources[@]}" tb/models/*.v > "$work/build.log" 2>&1
status=$?
grep -v -e "sorry: constant selects in always_\* processes" -e "cannot be synthesized in an always_ff" \
  "$work/build.log" | grep -E "error|Error|sorry" | head -20
[ $status -eq 0 ] || cannot_run "iverilog failed (exit $status), log in $work/build.log"

# RUN
# One simulation for each stopped lane, four at a time.
export work window
printf '%s\n' $lanes | xargs -P 4 -I{} sh -c \
  'timeout 1200 vvp -n "$work/reset_x.vvp" +stopped_lane={} +window=$window > "$work/lane{}.log" 2>&1; echo $? > "$work/lane{}.status"'

# VERDICT
# The RTL's own assertions see unknown values in the cycles before the reset has acted, which
# the bench does not judge. One that fires after the release counts as a failure.
result=0
for lane in $lanes; do
  log=$work/lane$lane.log
  if [ "$(cat "$work/lane$lane.status" 2>/dev/null)" != "0" ] || ! grep -q "^RESET X \(PASS\|FAIL\)" "$log"; then
    tail -n 5 "$log"
    cannot_run "simulation with lane $lane stopped did not finish, log in $log"
  fi
  release_ps=$(sed -n 's/^Raw resets released at \([0-9]*\) ps$/\1/p' "$log")
  late_assertions=$(awk -v release="$release_ps" '
    /^ERROR:/ { message = $0 }
    /^ *Time: / && message != "" { if ($2 + 0 >= release) print message " at " $2 " ps"; message = "" }' "$log")
  early_assertions=$(grep -c "^ERROR:" "$log")
  if grep -q "^RESET X PASS" "$log" && [ -z "$late_assertions" ]; then
    echo "lane $lane rx_clk stopped: PASS ($(grep -o "Checked [0-9]* core_clk cycles" "$log"), $early_assertions RTL assertion messages before the release, not judged)"
  else
    echo "lane $lane rx_clk stopped: FAIL"
    grep "^FAIL " "$log"
    if [ -n "$late_assertions" ]; then
      echo "$late_assertions" | head -n 5
      echo "RTL assertion messages after the release: $(echo "$late_assertions" | wc -l)"
    fi
    grep "^Outputs at the end" "$log"
    result=1
  fi
done
echo "Run time $(( $(date +%s) - start )) s, logs in $work"

if [ $result -eq 0 ]; then
  echo "RESET X PASS"
else
  echo "RESET X FAIL"
fi
exit $result
