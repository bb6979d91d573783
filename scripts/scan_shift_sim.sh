#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 LEVEL ODB [--fault]"
  echo "LEVEL is lta_lane or lta_top; the top also takes the lane's netlist from LANE_ODB"
  echo "(default build/lta_lane/5_place.odb). Exit status 0 on a pass, 1 when a chain fails,"
  echo "2 when the simulation cannot run."
  exit 2
}

[ $# -ge 2 ] || usage
level=$1
odb=$2
fault=0
[ "${3:-}" = "--fault" ] && fault=1
[ $# -le 3 ] || usage

cannot_run() {
  echo "$1"
  echo "SCAN SHIFT FAIL (could not run)"
  exit 2
}

# Verilator's scoped DFG optimization took 280 of 400 s on the flat top, so the top is built
# without it.
case "$level" in
  lta_lane) chains="0 1"; cut_chain=1; options=() ;;
  lta_top) chains="$(seq -s ' ' 0 19)"; cut_chain=16; options=(-DLEVEL_TOP -fno-dfg-scoped) ;;
  *) usage ;;
esac

for tool in openroad yosys verilator python3; do
  command -v "$tool" >/dev/null || cannot_run "missing tool: $tool"
done
[ -f "$odb" ] || cannot_run "missing database: $odb"

work=build/checks/scan_shift/$level
[ $fault -eq 1 ] && work=${work}_fault
rm -rf "$work"
mkdir -p "$work"
start=$(date +%s)

# CELL MODELS
scripts/asap7_cell_models.sh "$work/asap7_cells.v" || cannot_run "no cell models"
models=("$work/asap7_cells.v" tb/models/*.v)

# NETLISTS
# Physical-only cells are left out and the database is only read.
write_netlist() {
  ODB=$1 NETLIST=$2 openroad -exit -no_init -threads 4 scripts/scan_netlist.tcl > "$2.log" 2>&1 \
    || cannot_run "openroad could not write $2 from $1, log in $2.log"
  grep "^Orphaned net" "$2.log" | sed 's/^/note: /'
}
netlist=$work/$level.v
write_netlist "$odb" "$netlist"
lane_arguments=()
lane_netlist=()
if [ "$level" = "lta_top" ]; then
  lane_odb=${LANE_ODB:-build/lta_lane/5_place.odb}
  [ -f "$lane_odb" ] || cannot_run "missing lane database: $lane_odb"
  write_netlist "$lane_odb" "$work/lta_lane.v"
  lane_arguments=(--lane-netlist "$work/lta_lane.v")
  lane_netlist=("$work/lta_lane.v")
fi

# FAULT
if [ $fault -eq 1 ]; then
  python3 scripts/scan_chains.py --netlist "$netlist" --top "$level" "${lane_arguments[@]}" \
    --models "${models[@]}" --chains $chains --plusargs /dev/null \
    --cut $cut_chain --cut-netlist "$work/${level}_cut.v" || cannot_run "the fault could not be made"
  netlist=$work/${level}_cut.v
fi

# CHAIN WALK
python3 scripts/scan_chains.py --netlist "$netlist" --top "$level" "${lane_arguments[@]}" \
  --models "${models[@]}" --chains $chains --plusargs "$work/chains.plusargs" | tee "$work/walk.log"
walk_status=${PIPESTATUS[0]}
[ $walk_status -le 1 ] || cannot_run "the chain walk stopped, log in $work/walk.log"

# BUILD
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style "${options[@]}" \
  --top-module lta_scan_shift_tb --Mdir "$work/obj" -j 4 \
  tests/scan_shift/lta_scan_shift_tb.sv "$netlist" "${lane_netlist[@]}" "${models[@]}" \
  > "$work/build.log" 2>&1 || { grep "%Error" "$work/build.log" | head; cannot_run "Verilator failed, log in $work/build.log"; }
built=$(date +%s)

# SHIFT
timeout 1200 "$work/obj/Vlta_scan_shift_tb" $(cat "$work/chains.plusargs") > "$work/shift.log" 2>&1
sim_status=$?
grep -E "^(Shifting|chain)" "$work/shift.log"
grep -q "^SCAN SHIFT \(PASS\|FAIL\)" "$work/shift.log" || cannot_run "the simulation did not finish (exit $sim_status), log in $work/shift.log"
finish=$(date +%s)
echo "Times: $((built - start)) s to write the netlist and build, $((finish - built)) s to shift"

if grep -q "^SCAN SHIFT PASS" "$work/shift.log" && [ $walk_status -eq 0 ]; then
  echo "SCAN SHIFT PASS"
  exit 0
fi
echo "SCAN SHIFT FAIL"
exit 1
