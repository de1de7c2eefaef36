// Header input register, merge, credit count and hdr_ready.
// The intake runs on the free-running clk: hdr_valid and rst_n then reach only
// register inputs and the input register's own inferred gate, never a unit
// gate's enable. Only the FIFO behind it is gated.
module npe_intake (
  input  logic         clk,              // free-running clk
  input  logic         rst_n,            // port, clears hdr_ready at the first low sample
  input  logic         core_rst,

  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [511:0] hdr_window,
  input  logic [63:0]  hdr_meta,

  input  logic         recirc_valid,
  input  logic         recirc_early,
  input  logic [511:0] recirc_window,
  input  logic [63:0]  recirc_meta,
  input  logic [5:0]   recirc_tag,
  input  logic         credit_return,

  output logic         fifo_write,
  output logic [575:0] fifo_wdata,
  output logic [5:0]   fifo_wtag,

  output logic [6:0]   free_credits
);

  logic         unit_rst;
  logic         accept;
  logic         input_full;
  logic         input_full_next;
  logic [575:0] input_header;             // {meta, window}
  logic         credit_left;
  logic         merge_free;

  always_ff @(posedge clk) begin
    unit_rst <= core_rst;
  end

  // INPUT REGISTER
  assign accept = hdr_valid && hdr_ready;

  always_ff @(posedge clk) begin
    if (accept) begin
      input_header <= {hdr_meta, hdr_window};
    end
  end

  // The header waits here while a recirculated header takes the merge.
  assign input_full_next = accept || (input_full && recirc_valid);

  always_ff @(posedge clk) begin
    if (unit_rst) begin
      input_full <= 1'b0;
    end else begin
      input_full <= input_full_next;
    end
  end

  // MERGE
  assign fifo_write = recirc_valid || input_full;
  assign fifo_wdata = recirc_valid ? {recirc_meta, recirc_window} : input_header;
  assign fifo_wtag  = recirc_valid ? recirc_tag : 6'd0;

  // CREDITS
  always_ff @(posedge clk) begin
    if (unit_rst) begin
      free_credits <= 7'd64;
    end else if (accept && !credit_return) begin
      free_credits <= free_credits - 7'd1;
    end else if (credit_return && !accept) begin
      free_credits <= free_credits + 7'd1;
    end
  end

  // HDR_READY
  // Ready is decided one cycle ahead. A credit must be left after this edge,
  // and a full input register must not meet the recirculated header that
  // recirc_early announces for the next cycle.
  assign credit_left = free_credits > 7'd1 || credit_return || (free_credits == 7'd1 && !accept);
  assign merge_free  = !(input_full_next && recirc_early);

  // The raw port clears ready at the first low sample, and core_rst keeps it
  // low until the local reset has cleared the intake, even after a one-cycle pulse.
  always_ff @(posedge clk) begin
    if (!rst_n || core_rst || unit_rst) begin
      hdr_ready <= 1'b0;
    end else begin
      hdr_ready <= credit_left && merge_free;
    end
  end

endmodule
