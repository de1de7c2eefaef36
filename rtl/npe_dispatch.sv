// Lane dispatch with the binding policy and adjacency tables.
module npe_dispatch (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_en,

  // FIFO head and lookup result
  input  logic         head_valid,
  output logic         disp_pop,
  input  logic [7:0]   lk_entry,
  input  logic [3:0]   lk_behavior,
  input  logic         lk_transit,
  input  logic [31:0]  lk_arg,
  input  logic [6:0]   lk_length,
  input  logic         lk_arg_zero,

  // lanes
  input  logic [1:0]   ctrl_hold,
  input  logic [1:0]   lane_ready,
  output logic [1:0]   lane_start,
  output logic [7:0]   start_entry,
  output logic [3:0]   disp_behavior,
  output logic         disp_transit,
  output logic [31:0]  disp_argument,
  output logic [6:0]   disp_length,
  output logic         disp_argument_zero,
  output logic [255:0] disp_operand,

  // table access
  input  logic         pol_req,
  input  logic         adj_req,
  input  logic         acc_we,
  input  logic [7:0]   acc_index,
  input  logic [255:0] acc_wdata,
  output logic         pol_done,
  output logic [255:0] pol_rdata,
  output logic         adj_done,
  output logic [63:0]  adj_rdata,

  output logic         wake
);

  localparam logic [3:0] BEHAVIOR_END_X  = 4'd2;
  localparam logic [3:0] BEHAVIOR_DX4    = 4'd6;
  localparam logic [3:0] BEHAVIOR_DX6    = 4'd7;
  localparam logic [3:0] BEHAVIOR_B6     = 4'd8;

  // LOCAL RESET
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= core_rst;
  end

  // LANE CHOICE
  logic [1:0] can_take;

  assign can_take      = lane_ready & ~ctrl_hold;
  assign lane_start[0] = head_valid & can_take[0];
  assign lane_start[1] = head_valid & can_take[1] & ~can_take[0];
  assign disp_pop      = lane_start[0] | lane_start[1];
  assign start_entry   = lk_entry;

  // OPERANDS
  // Only the table that the behavior uses is read, to save macro power.
  logic         policy_read;
  logic         adjacency_read;
  logic         policy_sel_q;
  logic [255:0] policy_rdata;
  logic [63:0]  adjacency_rdata;

  assign policy_read    = disp_pop & (lk_behavior == BEHAVIOR_B6);
  assign adjacency_read = disp_pop & ((lk_behavior == BEHAVIOR_END_X) |
                                      (lk_behavior == BEHAVIOR_DX4) |
                                      (lk_behavior == BEHAVIOR_DX6));

  always_ff @(posedge clk) begin
    if (disp_pop) begin
      disp_behavior      <= lk_behavior;
      disp_transit       <= lk_transit;
      disp_argument      <= lk_arg;
      disp_length        <= lk_length;
      disp_argument_zero <= lk_arg_zero;
      policy_sel_q       <= policy_read;
    end
  end

  assign disp_operand = policy_sel_q ? policy_rdata : {192'd0, adjacency_rdata};

  // TABLE ACCESS
  logic        pol_busy_q;
  logic        pol_done_q;
  logic        adj_busy_q;
  logic        adj_done_q;
  logic        pol_access;
  logic        adj_access;
  logic [255:0] access_rdata_q;   // read-back of either table

  assign pol_access = pol_req & ~pol_done_q & ~pol_busy_q & ~policy_read;
  assign adj_access = adj_req & ~adj_done_q & ~adj_busy_q & ~adjacency_read;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      pol_busy_q <= 1'b0;
      pol_done_q <= 1'b0;
      adj_busy_q <= 1'b0;
      adj_done_q <= 1'b0;
    end else begin
      pol_busy_q <= pol_access;
      pol_done_q <= pol_busy_q | (pol_done_q & pol_req);
      adj_busy_q <= adj_access;
      adj_done_q <= adj_busy_q | (adj_done_q & adj_req);
    end
  end

  always_ff @(posedge clk) begin
    if (pol_busy_q & ~acc_we) begin
      access_rdata_q <= policy_rdata;
    end else if (adj_busy_q & ~acc_we) begin
      access_rdata_q <= {192'd0, adjacency_rdata};
    end
  end

  assign pol_done  = pol_done_q;
  assign adj_done  = adj_done_q;
  assign pol_rdata = access_rdata_q;
  assign adj_rdata = access_rdata_q[63:0];

  // MACROS
  npe_sram_256x256 u_policy (
    .clk     (clk),
    .scan_en (scan_en),
    .read    (policy_read | (pol_access & ~acc_we)),
    .write   (pol_access & acc_we),
    .addr    (policy_read ? lk_arg[7:0] : acc_index),
    .wdata   (acc_wdata),
    .rdata   (policy_rdata)
  );

  npe_sram_256x64 u_adjacency (
    .clk     (clk),
    .scan_en (scan_en),
    .read    (adjacency_read | (adj_access & ~acc_we)),
    .write   (adj_access & acc_we),
    .addr    (adjacency_read ? lk_arg[7:0] : acc_index),
    .wdata   (acc_wdata[63:0]),
    .rdata   (adjacency_rdata)
  );

  // CLOCK REQUEST
  assign wake = disp_pop | pol_busy_q | adj_busy_q | (pol_req ^ pol_done_q) | (adj_req ^ adj_done_q);

endmodule
