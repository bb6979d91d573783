// Simulation model of the kit's integrated clock gate ICGx2_ASAP7_75t_R.
package lta_gate_probe;

  // Each gate model adds itself at time 0 and counts the rising edges it passes, so that the testbench can
  // judge clock gating by instance name without reaching into the design.
  string       names [$];
  int unsigned edges [$];

  function automatic int add(string name);
    names.push_back(name);
    edges.push_back(0);
    return names.size() - 1;
  endfunction

  function automatic void count(int index);
    edges[index] = edges[index] + 1;
  endfunction

endpackage

module ICGx2_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  import lta_gate_probe::*;

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

  // EDGE COUNT
  int index = -1;

  initial index = add($sformatf("%m"));

  always @(posedge CLK) begin
    if (enable_latched && index >= 0) count(index);
  end

endmodule
