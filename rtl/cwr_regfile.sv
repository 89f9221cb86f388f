// 64x64 register file with separate write and read clocks.
module cwr_regfile (
  input  logic scan_en,
  input  logic write_clk,
  input  logic write_enable,
  input  logic [5:0] write_address,
  input  logic [63:0] write_data,
  input  logic read_clk,
  input  logic read_enable,
  input  logic [5:0] read_address,
  output logic [63:0] read_data
);

  logic macro_write_clk;
  logic macro_read_clk;

  // Each port takes an edge only in a cycle that uses it
  cwr_icg u_write_clock_gate (
    .clk         (write_clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_write_clk)
  );

  cwr_icg u_read_clock_gate (
    .clk         (read_clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_read_clk)
  );

  fakeregfile_64x64 u_macro (
    .wclk      (macro_write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (macro_read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
