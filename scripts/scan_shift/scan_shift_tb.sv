`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int COMPARED = 256;      // bits checked at each scan_out once its chain is full

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Functional inputs stay low and both resets asserted, so only the shift path moves data.
  tuatara_npe dut (
    .clk(clk),
    .rst_n(1'b0),
    .axi_clk_en(1'b0),
    .hdr_valid(1'b0),
    .hdr_ready(),
    .hdr_window(512'b0),
    .hdr_meta(64'b0),
    .res_valid(),
    .res_ready(1'b0),
    .res_window(),
    .res_desc(),
    .res_fwd(),
    .res_meta(),
    .s_axi_aresetn(1'b0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_awaddr(16'b0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(),
    .s_axi_wdata(32'b0),
    .s_axi_wstrb(4'b0),
    .s_axi_bvalid(),
    .s_axi_bready(1'b0),
    .s_axi_bresp(),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_araddr(16'b0),
    .s_axi_rvalid(),
    .s_axi_rready(1'b0),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CHAIN TABLE
  int length [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;

  initial begin
    string file;
    int handle;
    int chain;
    int flops;
    int parity;
    int seen;
    if (!$value$plusargs("chains=%s", file)) begin
      $display("SCAN-SHIFT FAIL: no +chains= file");
      $finish;
    end
    handle = $fopen(file, "r");
    if (handle == 0) begin
      $display("SCAN-SHIFT FAIL: cannot read %s", file);
      $finish;
    end
    seen = 0;
    while ($fscanf(handle, "%d %d %d\n", chain, flops, parity) == 3) begin
      if (chain < 0 || chain >= CHAINS || flops < 1) begin
        $display("SCAN-SHIFT FAIL: bad line for chain %0d in %s", chain, file);
        $finish;
      end
      length[chain] = flops;
      inverted[chain] = parity[0];
      if (flops > longest) longest = flops;
      seen++;
    end
    $fclose(handle);
    if (seen != CHAINS) begin
      $display("SCAN-SHIFT FAIL: %s lists %0d chains, not %0d", file, seen, CHAINS);
      $finish;
    end
  end

  // CLOCK
  real period_ns = 10.0;
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #1;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // PATTERNS
  // Each chain gets its own xorshift sequence, so bits that cross into another chain are caught too.
  localparam int DEPTH = 16384;
  bit pattern [CHAINS][DEPTH];

  initial begin
    logic [31:0] state;
    for (int k = 0; k < CHAINS; k++) begin
      state = 32'h9E37_79B9 ^ (32'h0101_0101 * (k + 1));
      for (int i = 0; i < DEPTH; i++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[k][i] = state[7];
      end
    end
  end

  // SHIFT AND COMPARE
  // scan_in changes and scan_out is sampled at the falling edge. After rising edge p, scan_out holds
  // the bit applied before edge p - length + 1, inverted when the chain inverts.
  int mismatches [CHAINS];
  int first_bad [CHAINS];
  int compared [CHAINS];

  initial begin
    int edges;
    int failed;
    logic expected;
    string polarity;
    #2;
    edges = 0;
    failed = 0;
    if (longest + COMPARED > DEPTH) begin
      $display("SCAN-SHIFT FAIL: a chain of %0d flops is longer than the pattern store", longest);
      $finish;
    end
    for (int k = 0; k < CHAINS; k++) begin
      mismatches[k] = 0;
      compared[k] = 0;
      first_bad[k] = -1;
      scan_in[k] = pattern[k][0];
    end
    while (edges < longest + COMPARED) begin
      @(posedge clk);
      edges++;
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (edges >= length[k] && compared[k] < COMPARED) begin
          expected = pattern[k][edges - length[k]] ^ inverted[k];
          if (scan_out[k] !== expected) begin
            if (first_bad[k] < 0) first_bad[k] = edges - length[k];
            mismatches[k]++;
          end
          compared[k]++;
        end
        scan_in[k] = pattern[k][edges];
      end
    end

    for (int k = 0; k < CHAINS; k++) begin
      polarity = inverted[k] ? "inverted" : "upright";
      if (mismatches[k] == 0)
        $display("chain %0d: %0d flops, %s, %0d bits out as shifted in", k, length[k], polarity, compared[k]);
      else begin
        $display("chain %0d: %0d flops, %s, %0d of %0d bits wrong, first at bit %0d", k, length[k], polarity,
                 mismatches[k], compared[k], first_bad[k]);
        failed++;
      end
    end
    if (failed == 0)
      $display("SCAN-SHIFT PASS: %0d chains shifted at %0.1f ns, %0d edges", CHAINS, period_ns, edges);
    else
      $display("SCAN-SHIFT FAIL: %0d of %0d chains shifted wrong", failed, CHAINS);
    $finish;
  end

endmodule
