`timescale 1ns/1ps

module unknown_enable;

  logic clk = 1'b0;
  logic access = 1'b1;
  logic [38:0] data_2048x39;
  logic [255:0] data_256x256;
  logic [63:0] data_256x64;
  logic [63:0] data_64x64;

  // MODELS
  // Every model reads word 0 on each edge of clk while access is high.
  fakeram7_2048x39 u_ram_2048x39 (
    .clk (clk), .ce_in (access), .we_in (1'b0), .addr_in (11'd0), .wd_in ('0), .rd_out (data_2048x39)
  );

  fakeram7_256x256 u_ram_256x256 (
    .clk (clk), .ce_in (access), .we_in (1'b0), .addr_in (8'd0), .wd_in ('0), .rd_out (data_256x256)
  );

  fakeram_256x64 u_ram_256x64 (
    .clk (clk), .ce_in (access), .we_in (1'b0), .addr_in (8'd0), .wd_in ('0), .rd_out (data_256x64)
  );

  fakeregfile_64x64 u_regfile_64x64 (
    .rclk (clk), .wclk (clk), .wen_in (1'b0), .ren_in (access), .raddr_in (6'd0), .waddr_in (6'd0),
    .wdata_in ('0), .wmask_in ('1), .rdata_out (data_64x64)
  );

  // EDGES
  // A known read at 1 ns, then a read enable driven x at 3 ns.
  initial begin
    #1 clk = 1'b1;
    #1 clk = 1'b0;
    access = 1'bx;
    #1 clk = 1'b1;
    #1 clk = 1'b0;
    $display("models-check: edges at 1 ns (read) and 3 ns (enable x) done");
    $finish;
  end

endmodule
