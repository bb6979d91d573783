#!/bin/bash
set -uo pipefail

output=${1:?usage: $0 OUTPUT.v}
library=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
command -v yosys >/dev/null || { echo "missing tool: yosys"; exit 2; }

libraries=$(ls "$library"/asap7sc7p5t_*_{LVT,RVT,SLVT}_TT_nldm_*.lib* 2>/dev/null | grep -v FAKE)
[ -n "$libraries" ] || { echo "no Liberty files in $library"; exit 2; }

# Yosys builds each cell from its Liberty function. The clock gate has none, so its model is
# tb/models/ICGx2_ASAP7_75t_R.v.
commands=""
for file in $libraries; do
  commands+="read_liberty -ignore_miss_func -ignore_miss_dir $file; "
done
yosys -q -l "$output.log" -p "$commands write_verilog -noattr $output" > /dev/null 2>&1 \
  || { echo "Yosys could not read the Liberty files, log in $output.log"; exit 2; }
