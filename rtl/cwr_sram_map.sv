// One map page, 256 entries.
module cwr_sram_map (
  input  logic clk,
  input  logic scan_en,
  input  logic enable,
  input  logic write,
  input  logic [7:0] address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic macro_clk;

  // The macro takes an edge only in a cycle that accesses it
  cwr_icg u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram7_256x32 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
