#!/usr/bin/env bash
# Usage: tb/run_faults.sh [-o BUILD_DIR] [-j JOBS] [NAME ...]
set -euo pipefail

cd "$(dirname "$0")/.."
build_dir=build/bench-fault
jobs=4
while getopts "o:j:" option; do
  case $option in
    o) build_dir=$OPTARG ;;
    j) jobs=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))

# FAULTS
# Each is one edit of a copy of the RTL, and the named bench run must fail on it with the message given.
# name | RTL file | text | replacement | bench run | message
# A '|' in the text or its replacement is written as \x7c.
faults=(
  "hold_short|lta_top.sv|HOLD_CYCLES = 5'd31;|HOLD_CYCLES = 5'd4;|idle|MISMATCH 8 records received by"
  "drop_untagged|lane_eb.sv|in_lock_end, drop_pending, errored_pending|in_lock_end, 1'b0, errored_pending|idle|MISMATCH read 400c = 00000000, expected 00000001"
  "cancel_early|top_apb.sv|APB_WAIT && wait_count == APB_TIMEOUT|APB_WAIT && wait_count != APB_TIMEOUT|apb_stop|MISMATCH read 000c = 00000000, expected 00000005"
  "hold_five|lta_top.sv|HOLD_CYCLES = 5'd31;|HOLD_CYCLES = 5'd5;|idle|is stamped 2033 cycles after 0000000000013882ab02"
  "drops_uncounted|top_formatter.sv|assign drop_vector = {trigger_lost, ordinary_drop};|assign drop_vector = {trigger_lost, {SOURCES{1'b0}}};|resets|not an overflow record"
  "release_late|lta_reset_sync.sv|assign rst_n = retime2 \\x7c test_mode;|logic retime3; always_ff @(posedge clk) retime3 <= retime2; assign rst_n = (retime2 & retime3) \\x7c test_mode;|resets|MISMATCH read 0008 = 00000000, expected 00000100"
  "busy_stuck|top_formatter.sv|assign busy = (\\x7chold_valid) \\x7c (\\x7cgroup_valid)|assign busy = 1'b1|apb_stop|MISMATCH clock gate lta_tb.dut.u_column_gate"
  "drain_held|lane_status.sv|drain_count - {1'b0, drain_count != 2'd0}|drain_count|apb_stop|u_core_root_gate.u_icg passed"
  "read_side_ignored|lta_lane.sv|.read_status_n  (core_link_status_n)|.read_status_n  (1'b1)|apb_stop|MISMATCH read 4010 = "
  "drop_counts_words|lane_regs.sv|.increment (word_tag[TAG_DROP]),|.increment (word_tag[TAG_DROP] \\x7c word_valid),|apb_stop|MISMATCH read 400c = "
  "idle_unseen|lane_status.sv|assign status_idle = idle_synced & running_synced;|assign status_idle = 1'b0;|apb_stop|MISMATCH read 4004 = "
  "update_on_write|lane_regs.sv|assign config_written = write_ok & (lane_select[LANE_CTRL]|assign config_written = write_ok & (1'b1|apb_stop|u_rx_root_gate.u_icg passed"
  "width_minus_one|top_sequencer.sv|stretch_count <= trig_width;|stretch_count <= trig_width - 4'd1;|trigger_width|width 15, expected 0"
  "formatter_stretched|lta_top.sv|.trigger_pulse      (trigger_pulse),|.trigger_pulse      (trig_out),|trigger_width|: count 2, expected 3"
  "stretch_disarmed|top_sequencer.sv|end else if (stretch_count != 4'd0) begin|end else if (!armed) begin stretch_count <= '0; end else if (stretch_count != 4'd0) begin|trigger_width|width 2, expected 15"
  "stretch_rearmed|top_sequencer.sv|end else if (stretch_count != 4'd0) begin|end else if (arm) begin stretch_count <= trig_width; end else if (stretch_count != 4'd0) begin|trigger_width|without a trigger"
  "width_clamped|top_sequencer.sv|end else if (stretch_count != 4'd0) begin|end else if (stretch_count > trig_width) begin stretch_count <= trig_width; end else if (stretch_count != 4'd0) begin|trigger_width|neither 15 nor 2"
  "count_kept_in_reset|top_sequencer.sv|stretch_count <= '0;||trigger_width|before its first trigger"
  "break_ignored|top_deskew.sv|assign word_break = tag_a[TAG_BREAK] \\x7c tag_b[TAG_BREAK] \\x7c |assign word_break = |deskew_idle|MISMATCH read 0018 = 0000000f, expected 000000ff"
  "lock_end_unwritten|lta_lane.sv|.in_lock_end    (tagged_lock_end),|.in_lock_end    (1'b0),|deskew_idle|MISMATCH read 0018 = 0000000f, expected 000000ff"
  "core_half_unheld|top_apb.sv|assign core_hold = ~bridge_core_rst_n \\x7c ~pclk_half_seen;|assign core_hold = ~bridge_core_rst_n;|apb_core_reset|MISMATCH read 0004 = 00000500, expected 00000501"
  "request_sync_cleared|top_apb.sv|.rst_n (1'b1),|.rst_n (bridge_core_rst_n),|apb_core_reset|pslverr, data 00000000, expected 4c544131"
  "encoding_at_disable|lane_block_sync.sv|      encoding <= encoding_synced;|      encoding <= enable ? encoding : encoding_synced;|lane_encoding_stopped|MISMATCH read 5404 = 00000008, expected 00000002"
)

# MISSES
# Runs that fail on the RTL as it stands, because it departs from the Isaac-LTA interface. This script
# fails once one of them passes, and the entry then gives way to a fault that the run must catch.
# name | bench run | message
misses=(
)

names=()
for entry in "${faults[@]}" "${misses[@]}"; do
  names+=("${entry%%|*}")
done
wanted=("$@")
for name in "${wanted[@]}"; do
  [[ " ${names[*]} " =~ " $name " ]] || { echo "unknown fault or miss $name"; exit 1; }
done

chosen() {
  [ ${#wanted[@]} -eq 0 ] || [[ " ${wanted[*]} " =~ " $1 " ]]
}

status=0

# The run must fail, and for the reason named.
judge() {
  local kind=$1 name=$2 folder=$3 test=$4 message=$5
  local log=$folder/out/$test.log
  if [ ! -f "$log" ] || ! grep -q "^BENCH FAIL" "$log"; then
    echo "$kind $name: run $test did not fail (see $folder/summary.txt)"
    status=1
  elif ! grep -qF "$message" "$log"; then
    echo "$kind $name: run $test failed without '$message' (see $log)"
    status=1
  else
    echo "$kind $name: run $test fails: $(grep -m1 -F "$message" "$log")"
  fi
}

for entry in "${faults[@]}"; do
  IFS="|" read -r name file text replacement test message <<< "$entry"
  chosen "$name" || continue
  folder=$build_dir/$name
  rm -rf "$folder"
  mkdir -p "$folder/rtl"
  cp rtl/*.sv "$folder/rtl/"
  FAULT_TEXT=$text FAULT_REPLACEMENT=$replacement python3 - "$folder/rtl/$file" <<'EOF'
import os, sys
path = sys.argv[1]
text, replacement = (os.environ[name].replace("\\x7c", "|") for name in ("FAULT_TEXT", "FAULT_REPLACEMENT"))
source = open(path).read()
if source.count(text) != 1:
    sys.exit("%s: expected one '%s', found %d" % (path, text, source.count(text)))
open(path, "w").write(source.replace(text, replacement))
EOF
  tb/run_bench.sh -j "$jobs" -r "$folder/rtl" -o "$folder/out" "$test" > "$folder/summary.txt" 2>&1 || true
  judge fault "$name" "$folder" "$test" "$message"
done

for entry in "${misses[@]}"; do
  IFS="|" read -r name test message <<< "$entry"
  chosen "$name" || continue
  folder=$build_dir/misses
  mkdir -p "$folder"
  tb/run_bench.sh -j "$jobs" -o "$folder/out" "$test" > "$folder/summary.txt" 2>&1 || true
  judge miss "$name" "$folder" "$test" "$message"
done

exit $status
