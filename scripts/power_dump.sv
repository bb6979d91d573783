// Activity dump for the idle power ratio, bound into the testbench.
module lta_power_dump;

  timeunit 1ns;
  timeprecision 1ps;

  import lta_tb_pkg::*;

  string directory;
  string test_name;
  longint from_ns;
  longint to_ns;

  function automatic bit any_stream_ended();
    foreach (lane_finished[lane]) if (lane_finished[lane]) return 1'b1;
    return 1'b0;
  endfunction

  // The idle run marks its own window. Any other run is dumped from +power_from_ns until the
  // first lane's stream ends, or until +power_to_ns if that comes first.
  initial begin
    if ($value$plusargs("power_vcd_dir=%s", directory) && $value$plusargs("test=%s", test_name)) begin
      if (test_name == "idle") begin
        wait (lta_tb.idle_window);
      end else begin
        if (!$value$plusargs("power_from_ns=%d", from_ns)) from_ns = 0;
        if (!$value$plusargs("power_to_ns=%d", to_ns)) to_ns = 0;
        #(from_ns * 1ns);
        if (to_ns > 0 && to_ns <= from_ns) $display("POWER WINDOW EMPTY");
        wait (lanes_go);
      end

      // The scope of $dumpvars is ignored by the simulator, and the trace configuration decides what is dumped.
      $dumpfile({directory, "/", test_name, ".vcd"});
      $dumpvars(0, lta_tb.dut);
      $display("POWER WINDOW FROM %0d ps", longint'($realtime / 1ps));

      if (test_name == "idle") begin
        wait (!lta_tb.idle_window);
      end else begin
        fork
          wait (any_stream_ended());
          begin
            if (to_ns > 0) #((to_ns - from_ns) * 1ns);
            else wait (1'b0);
          end
        join_any
      end

      // $dumpoff is ignored as well, so the script cuts the file at this time.
      $dumpflush;
      $display("POWER WINDOW TO %0d ps", longint'($realtime / 1ps));
    end
  end

endmodule

bind lta_tb lta_power_dump u_power_dump ();
