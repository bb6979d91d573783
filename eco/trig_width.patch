diff --git a/model/gen_cases.py b/model/gen_cases.py
index 118933e..3a44f3e 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -24,6 +24,7 @@ SCRAMBLER_SEED = 0x2F3A_5C71_9E0B_D4
 LANE_CTRL, LANE_STATUS, ERRORED_COUNT, DROP_COUNT, WORD_COUNT = 0x00, 0x01, 0x02, 0x03, 0x04
 ID, SEQ_CTRL, SEQ_STATUS, RECORD_CTRL, RECORD_DROPS = 0x000, 0x004, 0x008, 0x00C, 0x010
 DESKEW_CTRL, DESKEW_STATUS, LINK_STATE, TIME_LO, TIME_HI = 0x014, 0x018, 0x01C, 0x020, 0x024
+TRIG_CTRL = 0x028
 EN_CAPTURE, EN_OS, EN_LINK, EN_ERRORED = 1, 2, 4, 8
 FILTER_CTRL, VALUE_LO, VALUE_HI, MASK_LO, MASK_HI, HITS = range(6)
 ID_VALUE = 0x4C544131
@@ -1148,7 +1149,7 @@ def run_registers():
     run.read(0x0003, ID_VALUE)
     run.read_error(0x0FFC)
     run.write_error(0x0FFC, 1)
-    run.read_error(0x0028)
+    run.read_error(TRIG_CTRL + 4)
     run.write(SEQ_CTRL, 0xFFFFAB00)
     run.read(SEQ_CTRL, 0x0000AB00)
     run.write(SEQ_CTRL, 0)
diff --git a/model/lta_model.py b/model/lta_model.py
index 55d87bb..19d7cc4 100644
--- a/model/lta_model.py
+++ b/model/lta_model.py
@@ -597,3 +597,35 @@ def follow_link(events_a, events_b):
                 change(target, time, segment)
                 break
     return changes
+
+
+# TRIGGER OUTPUT
+TRIG_WIDTH_MAX = 15
+
+
+def trig_out_cycles(triggers, clears=()):
+    """Cycles in which trig_out is high, from (t, w) of each trigger and the cycles cleared by core_clk reset.
+
+    t is the cycle after the trigger's launch edge and w the trig_width sampled at that edge. The latest
+    trigger sets the end of the pulse, so a trigger during a pulse starts the count again with its own width.
+    """
+    width_of = {}
+    for cycle, width in triggers:
+        if not 0 <= width <= TRIG_WIDTH_MAX:
+            raise ValueError("trig_width %d at cycle %d" % (width, cycle))
+        width_of[cycle] = width
+    cleared = set(clears)
+    if not width_of:
+        return []
+    high = []
+    count = 0
+    for cycle in range(min(width_of), max(width_of) + TRIG_WIDTH_MAX + 1):
+        if cycle in cleared:
+            count = 0
+        elif cycle in width_of:
+            high.append(cycle)
+            count = width_of[cycle]
+        elif count:
+            high.append(cycle)
+            count -= 1
+    return high
diff --git a/rtl/lta_top.sv b/rtl/lta_top.sv
index 4151acc..47b730c 100644
--- a/rtl/lta_top.sv
+++ b/rtl/lta_top.sv
@@ -595,10 +595,12 @@ module lta_top
   );
 
   // TRIGGER SEQUENCER
-  // Column 8, at the west end beside trig_out, arm_in and the APB slave.
+  // Column 8, at the west end beside trig_out, arm_in and the APB slave. The formatter takes the
+  // one-cycle trigger_pulse, not the stretched trig_out, so each trigger writes one record.
   logic        seq_arm;
   logic        seq_disarm;
   logic [7:0]  seq_start_state;
+  logic [3:0]  trig_width;
   logic        table_request;
   logic        table_write;
   logic        table_select;
@@ -620,6 +622,7 @@ module lta_top
     .arm                (seq_arm),
     .disarm             (seq_disarm),
     .start_state        (seq_start_state),
+    .trig_width         (trig_width),
     .table_request      (table_request),
     .table_write        (table_write),
     .table_select       (table_select),
@@ -629,13 +632,12 @@ module lta_top
     .armed              (seq_armed),
     .state              (seq_state),
     .trig_out           (trigger_pulse),
+    .stretched_trig_out (trig_out),
     .trigger_state      (trigger_state),
     .trigger_next_state (trigger_next_state),
     .trigger_count      (trigger_count)
   );
 
-  assign trig_out = trigger_pulse;
-
   // TIMESTAMP
   logic [47:0] timestamp;
 
@@ -716,6 +718,7 @@ module lta_top
     .seq_arm         (seq_arm),
     .seq_disarm      (seq_disarm),
     .seq_start_state (seq_start_state),
+    .trig_width      (trig_width),
     .table_request   (table_request),
     .table_write     (table_write),
     .table_select    (table_select),
diff --git a/rtl/top_apb.sv b/rtl/top_apb.sv
index 929681b..6c35764 100644
--- a/rtl/top_apb.sv
+++ b/rtl/top_apb.sv
@@ -27,6 +27,7 @@ module top_apb
   output logic        seq_arm,
   output logic        seq_disarm,
   output logic [7:0]  seq_start_state,
+  output logic [3:0]  trig_width,
   output logic        table_request,
   output logic        table_write,
   output logic        table_select,
@@ -82,6 +83,7 @@ module top_apb
   localparam logic [9:0] REG_LINK_STATE = 10'h007;
   localparam logic [9:0] REG_TIME_LO = 10'h008;
   localparam logic [9:0] REG_TIME_HI = 10'h009;
+  localparam logic [9:0] REG_TRIG_CTRL = 10'h00A;
 
   // RESETS
   // The bridge holds state on both sides, so either raw reset clears both of its halves.
@@ -311,7 +313,7 @@ module top_apb
   assign is_table = (core_addr[15:11] == 5'b00010) | (core_addr[15:11] == 5'b00100);
   assign is_lane = core_addr[15:13] == 3'b010;
   assign top_offset = core_addr[11:2];
-  assign top_known = top_offset <= REG_TIME_HI;
+  assign top_known = top_offset <= REG_TRIG_CTRL;
   assign lane_number = core_addr[12:10];
 
   assign decode_cycle = (core_state == CORE_DECODE) & bridge_core_rst_n & ~cancel_sync;
@@ -425,11 +427,13 @@ module top_apb
       seq_start_state <= '0;
       record_ctrl <= '0;
       deskew_enable <= '0;
+      trig_width <= '0;
     end else if (register_write) begin
       case (top_offset)
         REG_SEQ_CTRL: seq_start_state <= core_wdata[15:8];
         REG_RECORD_CTRL: record_ctrl <= core_wdata[3:0];
         REG_DESKEW_CTRL: deskew_enable <= core_wdata[3:0];
+        REG_TRIG_CTRL: trig_width <= core_wdata[3:0];
         default: ;
       endcase
     end
@@ -524,6 +528,7 @@ module top_apb
       REG_LINK_STATE: top_read_value = {16'h0, link_state};
       REG_TIME_LO: top_read_value = timestamp[31:0];
       REG_TIME_HI: top_read_value = {16'h0, time_high_held};
+      REG_TRIG_CTRL: top_read_value = {28'h0, trig_width};
       default: top_read_value = '0;
     endcase
   end
diff --git a/rtl/top_sequencer.sv b/rtl/top_sequencer.sv
index 4e12d0a..5a1c99d 100644
--- a/rtl/top_sequencer.sv
+++ b/rtl/top_sequencer.sv
@@ -13,6 +13,7 @@ module top_sequencer
   input  logic                             arm,
   input  logic                             disarm,
   input  logic [7:0]                       start_state,
+  input  logic [3:0]                       trig_width,
 
   // TABLE ACCESS FROM APB
   input  logic                             table_request,
@@ -25,7 +26,8 @@ module top_sequencer
   // STATUS AND TRIGGER
   output logic                             armed,
   output logic [7:0]                       state,
-  output logic                             trig_out,
+  output logic                             trig_out,            // one cycle per trigger
+  output logic                             stretched_trig_out,  // port register, trig_width + 1 cycles
   output logic [7:0]                       trigger_state,
   output logic [7:0]                       trigger_next_state,
   output logic [15:0]                      trigger_count
@@ -179,6 +181,25 @@ module top_sequencer
     end
   end
 
+  // PULSE STRETCH
+  // stretched_trig_out is launched from fire_pending at the same edge as trig_out, so the width adds no
+  // latency. Each trigger reloads the count from trig_width, and a disarm leaves it running.
+  logic [3:0] stretch_count;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      stretched_trig_out <= 1'b0;
+      stretch_count <= '0;
+    end else begin
+      stretched_trig_out <= fire_pending | (stretch_count != 4'd0);
+      if (fire_pending) begin
+        stretch_count <= trig_width;
+      end else if (stretch_count != 4'd0) begin
+        stretch_count <= stretch_count - 4'd1;
+      end
+    end
+  end
+
   // CHECKS
   // A behavioural model of the branch rule runs beside the loop. In every armed cycle the
   // evaluated flag vector must move the state at the next edge, and a trigger must leave on
@@ -245,6 +266,7 @@ module top_sequencer
         assert (!armed || (table_enable && table_addr == model_next)) else $error("sequencer skipped the table read of the next state");
         assert (!check_transition || state == check_state) else $error("flag vector lost its transition");
         assert (trig_out == check_fire[EVALUATION_TO_TRIGGER-1]) else $error("trig_out missed its trigger");
+        assert (!trig_out || stretched_trig_out) else $error("stretched trig_out low in a trigger cycle");
         assert (!(armed && table_request)) else $error("table access while armed");
       end
     end
diff --git a/tests/cases/registers.cmd b/tests/cases/registers.cmd
index 2ec4bc1..23aa781 100644
--- a/tests/cases/registers.cmd
+++ b/tests/cases/registers.cmd
@@ -29,7 +29,7 @@ r 0000 4c544131 ffffffff
 r 0003 4c544131 ffffffff
 re 0ffc
 we 0ffc 00000001
-re 0028
+re 002c
 w 0004 ffffab00
 r 0004 0000ab00 ffffffff
 w 0004 00000000
diff --git a/tests/cases/reset_x_trig_out_no_reset.patch b/tests/cases/reset_x_trig_out_no_reset.patch
index 352f09e..b11e989 100644
--- a/tests/cases/reset_x_trig_out_no_reset.patch
+++ b/tests/cases/reset_x_trig_out_no_reset.patch
@@ -1,14 +1,14 @@
-deliberate test bug: trig_out loses its reset, so it stays unknown until the
+deliberate test bug: the trig_out port register loses its reset, so it stays unknown until the
 sequencer domain leaves reset. scripts/reset_x_sim.sh --fault applies this to a
 copy of rtl/ under build/ and must report trig_out unknown after the release.
 
 --- a/rtl/top_sequencer.sv
 +++ b/rtl/top_sequencer.sv
-@@ -165,7 +165,6 @@
-   // TRIGGER OUTPUT REGISTER
+@@ -188,7 +188,6 @@
+ 
    always_ff @(posedge clk) begin
      if (!rst_n) begin
--      trig_out <= 1'b0;
-       trigger_state <= '0;
-       trigger_next_state <= '0;
-       trigger_count <= '0;
+-      stretched_trig_out <= 1'b0;
+       stretch_count <= '0;
+     end else begin
+       stretched_trig_out <= fire_pending | (stretch_count != 4'd0);
