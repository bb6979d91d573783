#!/bin/bash
set -euo pipefail

# LEVEL STAGE_DIR; MACROS and BLOCK_LEFS from the environment
level=$1
stage_dir=$(realpath "$2")
platform=$FLOW_HOME/platforms/asap7

lefs=("$platform/lef/asap7_tech_1x_201209.lef")
for vt in L R SL; do
  lefs+=("$platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef")
done
for macro in ${MACROS:-}; do
  lefs+=("$platform/lef/$macro.lef")
done
for lef in ${BLOCK_LEFS:-}; do
  lefs+=("$(realpath "$lef")")
done
gds_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds ${BLOCK_GDS:-}"

# The technology file names its LEFs relative to the DEF's folder;
# from anywhere else the stream loses its vias with only a warning.
python3 "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$stage_dir/klayout.lyt" \
  --lef-files "${lefs[@]}" \
  --reference-dir "$stage_dir"

# The kit's register files and SRAMs have no layout.
GDS_ALLOW_EMPTY='fake.*' klayout -zz \
  -rd design_name="$level" \
  -rd in_def="$stage_dir/6_final.def" \
  -rd in_files="$gds_files" \
  -rd seal_file="" \
  -rd layer_map="" \
  -rd out_file="$stage_dir/6_final.gds" \
  -rd tech_file="$stage_dir/klayout.lyt" \
  -r "$FLOW_HOME/util/def2stream.py"
