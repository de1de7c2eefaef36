// Simulation model of the 2048x39 single-port RAM macro.
module fakeram7_2048x39 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [10:0] addr_in,
  input  logic [38:0] wd_in,
  output logic [38:0] rd_out
);

  logic [38:0] mem [2048];

  // A write replaces the whole word and leaves rd_out as it was. A read
  // loads rd_out after the edge, and rd_out holds its value in every cycle
  // without a read. Unknown controls make the reachable words or the output
  // unknown.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1) begin
      if ((^addr_in) === 1'bx) begin
        for (int w = 0; w < 2048; w++) begin
          mem[w] <= 'x;
        end
      end else begin
        mem[addr_in] <= wd_in;
      end
    end else if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= (^addr_in) === 1'bx ? 'x : mem[addr_in];
    end else if (ce_in !== 1'b0) begin
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        if ((^addr_in) === 1'bx) begin
          for (int w = 0; w < 2048; w++) begin
            mem[w] <= 'x;
          end
        end else begin
          mem[addr_in] <= 'x;
        end
      end
    end
  end

  // CLOCK GATING
  // The wrapper's gate opens only for an access, so an edge without ce_in means that the
  // gate was left open.
  always @(posedge clk) begin
    if (ce_in !== 1'b1)
      $error("clock edge without a read or a write");
  end

endmodule
