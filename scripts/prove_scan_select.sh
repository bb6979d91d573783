#!/bin/bash
# Usage: scripts/prove_scan_select.sh SE_VALUE PIN
# Proves for every SDFH cell of the kit, from its Liberty function, that
# with SE held at SE_VALUE the flop's state never depends on PIN (D or
# SI): two copies with the same clock and other inputs, and free,
# different inputs on PIN, agree at every step. Exit 0 when every proof
# holds, 1 when one fails, 2 when the proof cannot run.
set -uo pipefail
cd "$(dirname "$0")/.."

select_value=${1:?usage: $0 SE_VALUE PIN}
pin=${2:?usage: $0 SE_VALUE PIN}
case $pin in
  D) other=SI ;;
  SI) other=D ;;
  *) echo "PIN is D or SI"; exit 2 ;;
esac
library_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
work=build/checks/scan_select/se_${select_value}_$pin
mkdir -p "$work"
command -v yosys > /dev/null || { echo "missing tool: yosys"; exit 2; }

status=0
for vt in LVT RVT SLVT; do
  library=$(ls "$library_dir"/asap7sc7p5t_SEQ_${vt}_TT_nldm_*.lib* 2>/dev/null | head -1)
  [ -n "$library" ] || { echo "no $vt sequential Liberty in $library_dir"; exit 2; }
  suffix=$(case $vt in LVT) echo L ;; RVT) echo R ;; SLVT) echo SL ;; esac)
  for drive in 1 2 3 4; do
    cell=SDFHx${drive}_ASAP7_75t_$suffix
    cat > "$work/$cell.v" <<VERILOG
module check(input CLK, input free1, input free2, input held, output same);
  wire q1;
  wire q2;
  $cell first (.CLK(CLK), .$pin(free1), .$other(held), .SE(1'b$select_value), .QN(q1));
  $cell second (.CLK(CLK), .$pin(free2), .$other(held), .SE(1'b$select_value), .QN(q2));
  assign same = q1 == q2;
endmodule
VERILOG
    log=$work/$cell.log
    yosys -q -l "$log" -p "read_liberty -ignore_miss_func $library; read_verilog $work/$cell.v; \
      hierarchy -top check; flatten; proc; opt_clean; \
      sat -tempinduct -prove same 1 -set-init-zero -seq 1 -verify" > /dev/null 2>&1
    result=$?
    if [ $result -eq 0 ] && grep -q "SUCCESS" "$log"; then
      echo "PASS $cell: state independent of $pin with SE = $select_value"
    elif grep -q "FAIL\|failed" "$log"; then
      echo "FAIL $cell: state depends on $pin with SE = $select_value, log in $log"
      status=1
    else
      echo "ERROR $cell: proof did not run, log in $log"
      exit 2
    fi
  done
done
[ $status -eq 0 ] && echo "SCAN SELECT PROOF PASSED" || echo "SCAN SELECT PROOF FAILED"
exit $status
