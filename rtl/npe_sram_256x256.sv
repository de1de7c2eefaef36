// Single-port 256x256 table macro with its own clock gate.
module npe_sram_256x256 (
  input  logic           clk,
  input  logic           scan_en,
  input  logic           read,
  input  logic           write,
  input  logic [7:0]     addr,
  input  logic [255:0]   wdata,
  output logic [255:0]   rdata
);

  logic macro_clk;

  npe_clock_gate u_gate (
    .clk         (clk),
    .enable      (read | write),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram7_256x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (read | write),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
