// Sequencer state table, 256 entries of 64 bits, single port on core_clk.
module lta_ram_table (
  input  logic clk,
  input  logic enable,
  input  logic write_enable,
  input  logic [7:0] addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
