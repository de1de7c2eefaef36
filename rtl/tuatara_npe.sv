// SRv6 function executor block.
module tuatara_npe #(
  parameter int LOCATORS = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk_en,

  // HEADER INPUT
  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [511:0] hdr_window,
  input  logic [63:0]  hdr_meta,

  // RESULT OUTPUT
  output logic         res_valid,
  input  logic         res_ready,
  output logic [511:0] res_window,
  output logic [31:0]  res_desc,
  output logic [95:0]  res_fwd,
  output logic [63:0]  res_meta,

  // AXI4-LITE SLAVE
  input  logic         s_axi_aresetn,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [15:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // TEST
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,            // connected by scan insertion
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // clocks and reset
  logic                     axi_clk;
  logic                     clk_intake;
  logic                     clk_lookup;
  logic                     clk_dispatch;
  logic                     clk_lane0;
  logic                     clk_lane1;
  logic                     clk_output;
  logic                     core_rst;
  logic                     core_reset_seen;
  logic                     core_reset_ack;
  logic                     wake_fifo;
  logic                     wake_lookup;
  logic                     wake_dispatch;
  logic                     wake_lane0;
  logic                     wake_lane1;
  logic                     wake_output;

  // intake and FIFO
  logic                     fifo_write;
  logic [575:0]             fifo_wdata;
  logic [5:0]               fifo_wtag;
  logic [6:0]               free_credits;
  logic                     head_valid;
  logic                     disp_pop;
  logic [575:0]             head_data;
  logic [5:0]               head_tag;
  logic                     la_room;
  logic                     la_valid;
  logic [127:0]             la_data;

  // lookup result
  logic                     lk_valid;
  logic [7:0]               lk_entry;
  logic [3:0]               lk_behavior;
  logic                     lk_transit;
  logic [31:0]              lk_arg;
  logic [6:0]               lk_length;
  logic                     lk_arg_zero;
  logic [LOCATORS*64-1:0]   loc_prefix;
  logic [LOCATORS*7-1:0]    loc_length;
  logic [LOCATORS-1:0]      loc_valid;

  // dispatch to lanes
  logic [1:0]               lane_ready;
  logic [1:0]               lane_start;
  logic [7:0]               start_entry;
  logic [3:0]               disp_behavior;
  logic                     disp_transit;
  logic [31:0]              disp_argument;
  logic [6:0]               disp_length;
  logic                     disp_argument_zero;
  logic [255:0]             disp_operand;

  // lane results
  logic                     lane0_valid;
  logic [511:0]             lane0_window;
  logic [63:0]              lane0_meta;
  logic [95:0]              lane0_fwd;
  logic [11:0]              lane0_remove;
  logic                     lane0_push;
  logic                     lane0_overwrite;
  logic                     lane0_original_end;
  logic [3:0]               lane0_behavior;
  logic                     lane0_transit;
  logic [5:0]               lane0_tag;
  logic                     lane0_recirc;
  logic                     lane0_taken;
  logic                     lane1_valid;
  logic [511:0]             lane1_window;
  logic [63:0]              lane1_meta;
  logic [95:0]              lane1_fwd;
  logic [11:0]              lane1_remove;
  logic                     lane1_push;
  logic                     lane1_overwrite;
  logic                     lane1_original_end;
  logic [3:0]               lane1_behavior;
  logic                     lane1_transit;
  logic [5:0]               lane1_tag;
  logic                     lane1_recirc;
  logic                     lane1_taken;

  // recirculation
  logic                     recirc_valid;
  logic [511:0]             recirc_window;
  logic [63:0]              recirc_meta;
  logic [5:0]               recirc_tag;
  logic                     recirc_early;
  logic                     credit_return;

  // register access
  logic [1:0]               ctrl_hold;
  logic [127:0]             srcaddr;
  logic [1:0]               lane_idle;
  logic [1:0]               uc_req;
  logic                     pol_req;
  logic                     adj_req;
  logic                     ft_req;
  logic                     loc_req;
  logic                     acc_we;
  logic [10:0]              acc_index;
  logic [255:0]             acc_wdata;
  logic [1:0]               uc_done;
  logic [63:0]              uc_rdata0;
  logic [63:0]              uc_rdata1;
  logic                     pol_done;
  logic [255:0]             pol_rdata;
  logic                     adj_done;
  logic [63:0]              adj_rdata;
  logic                     ft_done;
  logic [38:0]              ft_rdata;
  logic                     loc_done;
  logic [95:0]              loc_rdata;

  // Scan insertion connects the chains later.
  assign scan_out = 8'd0;

  // CLOCKS AND RESET
  npe_clocking u_clocking (
    .clk             (clk),
    .rst_n           (rst_n),
    .axi_clk_en      (axi_clk_en),
    .scan_en         (scan_en),
    .wake_intake     (wake_fifo),
    .wake_lookup     (wake_lookup),
    .wake_dispatch   (wake_dispatch),
    .wake_lane0      (wake_lane0),
    .wake_lane1      (wake_lane1),
    .wake_output     (wake_output),
    .core_reset_ack  (core_reset_ack),
    .axi_clk         (axi_clk),
    .clk_intake      (clk_intake),
    .clk_lookup      (clk_lookup),
    .clk_dispatch    (clk_dispatch),
    .clk_lane0       (clk_lane0),
    .clk_lane1       (clk_lane1),
    .clk_output      (clk_output),
    .core_rst        (core_rst),
    .core_reset_seen (core_reset_seen)
  );

  // INTAKE AND FIFO
  npe_intake u_intake (
    .clk           (clk),
    .rst_n         (rst_n),
    .core_rst      (core_rst),
    .hdr_valid     (hdr_valid),
    .hdr_ready     (hdr_ready),
    .hdr_window    (hdr_window),
    .hdr_meta      (hdr_meta),
    .recirc_valid  (recirc_valid),
    .recirc_early  (recirc_early),
    .recirc_window (recirc_window),
    .recirc_meta   (recirc_meta),
    .recirc_tag    (recirc_tag),
    .credit_return (credit_return),
    .fifo_write    (fifo_write),
    .fifo_wdata    (fifo_wdata),
    .fifo_wtag     (fifo_wtag),
    .free_credits  (free_credits)
  );

  // The intake unit gate clocks the FIFO alone.
  npe_fifo u_fifo (
    .clk       (clk_intake),
    .core_rst  (core_rst),
    .scan_en   (scan_en),
    .write     (fifo_write),
    .wdata     (fifo_wdata),
    .wtag      (fifo_wtag),
    .disp_pop  (disp_pop),
    .head_data (head_data),
    .head_tag  (head_tag),
    .la_room   (la_room),
    .la_valid  (la_valid),
    .la_data   (la_data),
    .wake      (wake_fifo)
  );

  // LOOKUP
  npe_lookup #(
    .LOCATORS (LOCATORS)
  ) u_lookup (
    .clk         (clk_lookup),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .la_valid    (la_valid),
    .la_data     (la_data),
    .la_room     (la_room),
    .disp_pop    (disp_pop),
    .lk_valid    (lk_valid),
    .lk_entry    (lk_entry),
    .lk_behavior (lk_behavior),
    .lk_transit  (lk_transit),
    .lk_arg      (lk_arg),
    .lk_length   (lk_length),
    .lk_arg_zero (lk_arg_zero),
    .loc_prefix  (loc_prefix),
    .loc_length  (loc_length),
    .loc_valid   (loc_valid),
    .ft_req      (ft_req),
    .loc_req     (loc_req),
    .acc_we      (acc_we),
    .acc_index   (acc_index),
    .acc_wdata   (acc_wdata[95:0]),
    .ft_done     (ft_done),
    .ft_rdata    (ft_rdata),
    .loc_done    (loc_done),
    .loc_rdata   (loc_rdata),
    .wake        (wake_lookup)
  );

  // A lookup result exists only for an entry in the FIFO, so the queue head
  // alone tells that the FIFO head is ready.
  assign head_valid = lk_valid;

  // DISPATCH
  npe_dispatch u_dispatch (
    .clk                (clk_dispatch),
    .core_rst           (core_rst),
    .scan_en            (scan_en),
    .head_valid         (head_valid),
    .disp_pop           (disp_pop),
    .lk_entry           (lk_entry),
    .lk_behavior        (lk_behavior),
    .lk_transit         (lk_transit),
    .lk_arg             (lk_arg),
    .lk_length          (lk_length),
    .lk_arg_zero        (lk_arg_zero),
    .ctrl_hold          (ctrl_hold),
    .lane_ready         (lane_ready),
    .lane_start         (lane_start),
    .start_entry        (start_entry),
    .disp_behavior      (disp_behavior),
    .disp_transit       (disp_transit),
    .disp_argument      (disp_argument),
    .disp_length        (disp_length),
    .disp_argument_zero (disp_argument_zero),
    .disp_operand       (disp_operand),
    .pol_req            (pol_req),
    .adj_req            (adj_req),
    .acc_we             (acc_we),
    .acc_index          (acc_index[7:0]),
    .acc_wdata          (acc_wdata),
    .pol_done           (pol_done),
    .pol_rdata          (pol_rdata),
    .adj_done           (adj_done),
    .adj_rdata          (adj_rdata),
    .wake               (wake_dispatch)
  );

  // LANES
  npe_lane u_lane0 (
    .clk                 (clk_lane0),
    .core_rst            (core_rst),
    .scan_en             (scan_en),
    .start               (lane_start[0]),
    .start_entry         (start_entry),
    .ready               (lane_ready[0]),
    .head_data           (head_data),
    .head_tag            (head_tag),
    .disp_behavior       (disp_behavior),
    .disp_transit        (disp_transit),
    .disp_argument       (disp_argument),
    .disp_length         (disp_length),
    .disp_argument_zero  (disp_argument_zero),
    .disp_operand        (disp_operand),
    .srcaddr             (srcaddr),
    .result_valid        (lane0_valid),
    .result_window       (lane0_window),
    .result_meta         (lane0_meta),
    .result_fwd          (lane0_fwd),
    .result_remove       (lane0_remove),
    .result_push         (lane0_push),
    .result_overwrite    (lane0_overwrite),
    .result_original_end (lane0_original_end),
    .result_behavior     (lane0_behavior),
    .result_transit      (lane0_transit),
    .result_tag          (lane0_tag),
    .result_recirc       (lane0_recirc),
    .result_taken        (lane0_taken),
    .uc_req              (uc_req[0]),
    .acc_we              (acc_we),
    .acc_index           (acc_index[7:0]),
    .acc_wdata           (acc_wdata[63:0]),
    .uc_done             (uc_done[0]),
    .uc_rdata            (uc_rdata0),
    .lane_idle           (lane_idle[0]),
    .wake                (wake_lane0)
  );

  npe_lane u_lane1 (
    .clk                 (clk_lane1),
    .core_rst            (core_rst),
    .scan_en             (scan_en),
    .start               (lane_start[1]),
    .start_entry         (start_entry),
    .ready               (lane_ready[1]),
    .head_data           (head_data),
    .head_tag            (head_tag),
    .disp_behavior       (disp_behavior),
    .disp_transit        (disp_transit),
    .disp_argument       (disp_argument),
    .disp_length         (disp_length),
    .disp_argument_zero  (disp_argument_zero),
    .disp_operand        (disp_operand),
    .srcaddr             (srcaddr),
    .result_valid        (lane1_valid),
    .result_window       (lane1_window),
    .result_meta         (lane1_meta),
    .result_fwd          (lane1_fwd),
    .result_remove       (lane1_remove),
    .result_push         (lane1_push),
    .result_overwrite    (lane1_overwrite),
    .result_original_end (lane1_original_end),
    .result_behavior     (lane1_behavior),
    .result_transit      (lane1_transit),
    .result_tag          (lane1_tag),
    .result_recirc       (lane1_recirc),
    .result_taken        (lane1_taken),
    .uc_req              (uc_req[1]),
    .acc_we              (acc_we),
    .acc_index           (acc_index[7:0]),
    .acc_wdata           (acc_wdata[63:0]),
    .uc_done             (uc_done[1]),
    .uc_rdata            (uc_rdata1),
    .lane_idle           (lane_idle[1]),
    .wake                (wake_lane1)
  );

  // OUTPUT
  npe_output #(
    .LOCATORS (LOCATORS)
  ) u_output (
    .clk                (clk_output),
    .clk_free           (clk),
    .rst_n              (rst_n),
    .core_rst           (core_rst),
    .lane0_valid        (lane0_valid),
    .lane0_window       (lane0_window),
    .lane0_meta         (lane0_meta),
    .lane0_fwd          (lane0_fwd),
    .lane0_remove       (lane0_remove),
    .lane0_push         (lane0_push),
    .lane0_overwrite    (lane0_overwrite),
    .lane0_original_end (lane0_original_end),
    .lane0_behavior     (lane0_behavior),
    .lane0_transit      (lane0_transit),
    .lane0_tag          (lane0_tag),
    .lane0_recirc       (lane0_recirc),
    .lane0_taken        (lane0_taken),
    .lane1_valid        (lane1_valid),
    .lane1_window       (lane1_window),
    .lane1_meta         (lane1_meta),
    .lane1_fwd          (lane1_fwd),
    .lane1_remove       (lane1_remove),
    .lane1_push         (lane1_push),
    .lane1_overwrite    (lane1_overwrite),
    .lane1_original_end (lane1_original_end),
    .lane1_behavior     (lane1_behavior),
    .lane1_transit      (lane1_transit),
    .lane1_tag          (lane1_tag),
    .lane1_recirc       (lane1_recirc),
    .lane1_taken        (lane1_taken),
    .loc_prefix         (loc_prefix),
    .loc_length         (loc_length),
    .loc_valid          (loc_valid),
    .res_valid          (res_valid),
    .res_ready          (res_ready),
    .res_window         (res_window),
    .res_desc           (res_desc),
    .res_fwd            (res_fwd),
    .res_meta           (res_meta),
    .recirc_valid       (recirc_valid),
    .recirc_window      (recirc_window),
    .recirc_meta        (recirc_meta),
    .recirc_tag         (recirc_tag),
    .recirc_early       (recirc_early),
    .credit_return      (credit_return),
    .wake               (wake_output)
  );

  // REGISTERS
  npe_csr #(
    .LOCATORS (LOCATORS)
  ) u_csr (
    .axi_clk         (axi_clk),
    .s_axi_aresetn   (s_axi_aresetn),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .core_rst        (core_rst),
    .core_reset_seen (core_reset_seen),
    .core_reset_ack  (core_reset_ack),
    .lane_idle       (lane_idle),
    .free_credits    (free_credits),
    .ctrl_hold       (ctrl_hold),
    .srcaddr         (srcaddr),
    .uc_req          (uc_req),
    .pol_req         (pol_req),
    .adj_req         (adj_req),
    .ft_req          (ft_req),
    .loc_req         (loc_req),
    .acc_we          (acc_we),
    .acc_index       (acc_index),
    .acc_wdata       (acc_wdata),
    .uc_done         (uc_done),
    .uc_rdata0       (uc_rdata0),
    .uc_rdata1       (uc_rdata1),
    .pol_done        (pol_done),
    .pol_rdata       (pol_rdata),
    .adj_done        (adj_done),
    .adj_rdata       (adj_rdata),
    .ft_done         (ft_done),
    .ft_rdata        (ft_rdata),
    .loc_done        (loc_done),
    .loc_rdata       (loc_rdata)
  );

endmodule
