#!/bin/bash
set -euo pipefail

# LEVEL BUILD_DIR RTL...
level=$1
build_dir=$(realpath -m "$2")
shift 2
rtl=()
for file in "$@"; do
  rtl+=("$(realpath "$file")")
done

# The top reads the lane as its port list only. The frontend turns the
# lane body's generate variable into a parameter of the black box, which
# the netlist readers refuse.
if [ "$level" = lta_top ]; then
  mkdir -p "$build_dir"
  sed -n '/^module lta_lane/,/^);/p' rtl/lta_lane.sv > "$build_dir/lta_lane_ports.sv"
  echo endmodule >> "$build_dir/lta_lane_ports.sv"
  rtl+=("$build_dir/lta_lane_ports.sv")
fi

# The platform overwrites DONT_USE_CELLS, so it is given on the command
# line: DFFHQx4 has no scan twin. The two steps run one after the other:
# under make -j the platform's make would otherwise start the second
# before the first has written its output.
for step in do-yosys-canonicalize do-yosys; do
  make -j1 -C "$FLOW_HOME" \
    DESIGN_CONFIG="$(realpath flow/$level/config.mk)" \
    WORK_HOME="$build_dir/orfs" \
    VERILOG_FILES="${rtl[*]}" \
    NUM_CORES=8 \
    DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" \
    "$step"
done

results=$build_dir/orfs/results/asap7/$level/base
reports=$build_dir/orfs/reports/asap7/$level/base
cp "$reports/synth_stat.txt" "$build_dir/1_synth_stat.txt"
cp "$results/1_2_yosys.v" "$build_dir/1_synth.v"
