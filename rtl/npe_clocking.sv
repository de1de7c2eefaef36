// Clock gates and core reset registers of the block.
module npe_clocking (
  input  logic clk,
  input  logic rst_n,
  input  logic axi_clk_en,
  input  logic scan_en,

  input  logic wake_intake,            // the FIFO's request
  input  logic wake_lookup,
  input  logic wake_dispatch,
  input  logic wake_lane0,
  input  logic wake_lane1,
  input  logic wake_output,
  input  logic core_reset_ack,         // axi_clk register

  output logic axi_clk,
  output logic clk_intake,
  output logic clk_lookup,
  output logic clk_dispatch,
  output logic clk_lane0,
  output logic clk_lane1,
  output logic clk_output,
  output logic core_rst,
  output logic core_reset_seen
);

  logic       rst_q;
  logic [1:0] hold_count;
  logic       reset_hold;
  logic       gates_open;

  // CORE RESET
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  assign core_rst = !rst_q;

  // Keep the unit gates open from the first edge after rst_n is sampled low
  // until three edges after rst_q releases, so the local reset registers see
  // it. hdr_ready and res_valid sit on the free clock and take the raw rst_n
  // at edge 0 themselves, so no port reaches a unit gate's enable: a unit
  // gate sits near the clock root, and a port's budget counts from the mean
  // arrival at the leaves (first clock-tree trial).
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      hold_count <= 2'd3;
    end else if (hold_count != 2'd0) begin
      hold_count <= hold_count - 2'd1;
    end
  end

  assign reset_hold = !rst_q || hold_count != 2'd0;
  assign gates_open = reset_hold;

  // Stay set at least until the hold ends, so the slave sees a reset of a
  // single cycle on one of its edges.
  always_ff @(posedge clk) begin
    if (reset_hold) begin
      core_reset_seen <= 1'b1;
    end else if (core_reset_ack) begin
      core_reset_seen <= 1'b0;
    end
  end

  // AXI CLOCK
  // The gate latch retimes axi_clk_en, so it drives the enable directly.
  npe_clock_gate u_axi_gate (
    .clk         (clk),
    .enable      (axi_clk_en),
    .test_enable (scan_en),
    .gated_clk   (axi_clk)
  );

  // UNIT GATES
  npe_clock_gate u_gate_intake (
    .clk         (clk),
    .enable      (wake_intake || gates_open),
    .test_enable (scan_en),
    .gated_clk   (clk_intake)
  );

  npe_clock_gate u_gate_lookup (
    .clk         (clk),
    .enable      (wake_lookup || gates_open),
    .test_enable (scan_en),
    .gated_clk   (clk_lookup)
  );

  npe_clock_gate u_gate_dispatch (
    .clk         (clk),
    .enable      (wake_dispatch || gates_open),
    .test_enable (scan_en),
    .gated_clk   (clk_dispatch)
  );

  npe_clock_gate u_gate_lane0 (
    .clk         (clk),
    .enable      (wake_lane0 || gates_open),
    .test_enable (scan_en),
    .gated_clk   (clk_lane0)
  );

  npe_clock_gate u_gate_lane1 (
    .clk         (clk),
    .enable      (wake_lane1 || gates_open),
    .test_enable (scan_en),
    .gated_clk   (clk_lane1)
  );

  npe_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (wake_output || gates_open),
    .test_enable (scan_en),
    .gated_clk   (clk_output)
  );

endmodule
