// Simulation model of the 64x64 1R1W register file macro.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [64];

  // WRITE
  // A write replaces the masked bits of the word. An unknown enable or
  // address makes the words it could reach unknown.
  always_ff @(posedge wclk) begin
    if (wen_in === 1'b1 && (^waddr_in) !== 1'bx) begin
      for (int b = 0; b < 64; b++) begin
        if (wmask_in[b] === 1'b1) begin
          mem[waddr_in][b] <= wdata_in[b];
        end else if (wmask_in[b] !== 1'b0) begin
          mem[waddr_in][b] <= 1'bx;
        end
      end
    end else if (wen_in !== 1'b0) begin
      if ((^waddr_in) === 1'bx) begin
        for (int w = 0; w < 64; w++) begin
          mem[w] <= 'x;
        end
      end else begin
        mem[waddr_in] <= 'x;
      end
    end
  end

  // READ
  // The output changes only after a read and holds its last value otherwise.
  // A read and a write of one address at the same edge return the old word.
  always_ff @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      rdata_out <= (^raddr_in) === 1'bx ? 'x : mem[raddr_in];
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 'x;
    end
  end

  // CLOCK GATING
  // Both clock pins share the bank's gate, which opens only for a read or a write, so an edge
  // without either means that the gate was left open.
  always @(posedge rclk or posedge wclk) begin
    if (ren_in !== 1'b1 && wen_in !== 1'b1)
      $error("clock edge without a read or a write");
  end

endmodule
