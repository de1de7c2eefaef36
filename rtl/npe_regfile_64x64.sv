// One 64x64 FIFO bank with its own clock gate.
module npe_regfile_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read,
  input  logic        write,
  input  logic [5:0]  raddr,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic macro_clk;

  npe_clock_gate u_gate (
    .clk         (clk),
    .enable      (read | write),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  // Both macro clocks share the gate, so a bank costs one gate for read and write
  fakeregfile_64x64 u_macro (
    .rclk      (macro_clk),
    .wclk      (macro_clk),
    .wen_in    (write),
    .ren_in    (read),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rdata)
  );

endmodule
