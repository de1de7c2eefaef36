`timescale 1ns/1ps

module reset_x_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_clk_en = 1'b0;
  logic hdr_valid = 1'b0;
  logic hdr_ready;
  logic [511:0] hdr_window = 'x;
  logic [63:0] hdr_meta = 'x;
  logic res_valid;
  logic res_ready = 1'b1;
  logic [511:0] res_window;
  logic [31:0] res_desc;
  logic [95:0] res_fwd;
  logic [63:0] res_meta;
  logic s_axi_aresetn = 1'b0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [15:0] s_axi_awaddr = 'x;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = 'x;
  logic [3:0] s_axi_wstrb = 'x;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [15:0] s_axi_araddr = 'x;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  tuatara_npe dut (.*);

  // Data inputs stay unknown and every valid stays low, so nothing but the resets can make
  // the handshake outputs known.
  always #0.5555 clk = ~clk;

  always @(negedge clk)
    axi_clk_en <= ~axi_clk_en;

  int reset_cycles;
  int unknown_edges = 0;
  bit checking = 1'b0;

  // Icarus 13.0 returns wrong values for $isunknown of an expression (1 for a concatenation of zeros),
  // so the outputs are tested with a reduction XOR instead.
  always @(posedge clk)
    if (checking && (^{hdr_ready, res_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}) === 1'bx) begin
      if (unknown_edges < 5)
        $display("unknown at %0.3f ns: hdr_ready %b res_valid %b awready %b wready %b bvalid %b arready %b rvalid %b",
                 $realtime, hdr_ready, res_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid);
      unknown_edges++;
    end

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 8;
    if (reset_cycles == 0) begin
      rst_n = 1'b1;
      s_axi_aresetn = 1'b1;
    end

    // outputs are judged from four edges into the reset, once both resets have been sampled
    repeat (4) @(negedge clk);
    checking = 1'b1;
    repeat (reset_cycles) @(negedge clk);
    do
      @(negedge clk);
    while (!axi_clk_en);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (400) @(negedge clk);

    $display("reset held %0d cycles; after release hdr_ready %b res_valid %b awready %b arready %b bvalid %b rvalid %b",
             reset_cycles, hdr_ready, res_valid, s_axi_awready, s_axi_arready, s_axi_bvalid, s_axi_rvalid);
    if (unknown_edges == 0)
      $display("RESET-X PASS");
    else
      $display("RESET-X FAIL: a control output was unknown at %0d edges", unknown_edges);
    $finish;
  end

endmodule
