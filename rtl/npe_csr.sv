// AXI4-Lite register slave and table access for the core.
module npe_csr #(
  parameter int LOCATORS = 16
) (
  input  logic         axi_clk,
  input  logic         s_axi_aresetn,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  s_axi_awaddr,       // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  s_axi_araddr,       // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  input  logic         core_rst,           // clk register
  input  logic         core_reset_seen,    // clk register
  output logic         core_reset_ack,

  input  logic [1:0]   lane_idle,
  input  logic [6:0]   free_credits,
  output logic [1:0]   ctrl_hold,
  output logic [127:0] srcaddr,

  output logic [1:0]   uc_req,
  output logic         pol_req,
  output logic         adj_req,
  output logic         ft_req,
  output logic         loc_req,
  output logic         acc_we,
  output logic [10:0]  acc_index,
  output logic [255:0] acc_wdata,
  input  logic [1:0]   uc_done,
  input  logic [63:0]  uc_rdata0,
  input  logic [63:0]  uc_rdata1,
  input  logic         pol_done,
  input  logic [255:0] pol_rdata,
  input  logic         adj_done,
  input  logic [63:0]  adj_rdata,
  input  logic         ft_done,
  input  logic [38:0]  ft_rdata,
  input  logic         loc_done,
  input  logic [95:0]  loc_rdata
);

  localparam logic [1:0]  OKAY    = 2'b00;
  localparam logic [1:0]  SLVERR  = 2'b10;
  localparam logic [1:0]  DECERR  = 2'b11;
  localparam logic [31:0] VERSION = 32'h4E50_0100;

  // targets of a core access, one bit each
  localparam int T_UC0 = 0;
  localparam int T_UC1 = 1;
  localparam int T_POL = 2;
  localparam int T_ADJ = 3;
  localparam int T_FT  = 4;
  localparam int T_LOC = 5;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ADDR,
    READ_ADDR,
    EXECUTE,
    CORE,
    WRITE_RESP,
    READ_RESP
  } state_t;

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_REQ,
    ENGINE_RELEASE
  } engine_t;

  logic          slave_rst;
  logic          core_in_reset;
  state_t        state;
  logic          is_write;
  logic [15:2]   addr;
  logic [31:0]   wdata;
  logic [3:0]    wstrb;

  // decode
  logic          dec_ctrl;
  logic          dec_status;
  logic          dec_version;
  logic          dec_locators;
  logic          dec_srcaddr;
  logic          dec_loc;
  logic          dec_ft;
  logic          dec_uc;
  logic          dec_adj;
  logic          dec_pol;
  logic [2:0]    word;
  logic          word_highest;
  logic          word_lowest;
  logic [7:0]    loc_slot;
  logic [10:0]   index;
  logic          uc_lane;
  logic          uc_allowed;
  logic [5:0]    target;
  logic [2:0]    hold_word;
  logic [2:0]    highest_word;
  logic [31:0]   read_hold_word;
  logic          mapped;
  logic          refused;
  logic          core_access;
  logic          hold_write;
  logic [31:0]   register_rdata;

  // access steps
  logic          accept_write;
  logic          accept_read;
  logic          start_ready;
  logic          core_finish;
  logic          kill;
  logic          respond;
  logic          respond_write;
  logic [1:0]    response;

  // holding registers
  logic [255:0]  hold;
  logic [255:0]  hold_merged;
  logic [31:0]   strobe_mask;
  logic          hold_clear;
  logic [255:0]  read_hold;
  logic [255:0]  core_rdata;

  // core access engine
  engine_t       engine;
  logic [5:0]    engine_target;
  logic          engine_free;
  logic          target_done;
  logic          any_done;

  // ADDRESS DECODE
  assign word         = addr[4:2];
  assign loc_slot     = addr[11:4] - 8'd16;
  assign dec_ctrl     = addr[15:5] == 11'd0 && word == 3'd0;
  assign dec_status   = addr[15:5] == 11'd0 && word == 3'd1;
  assign dec_version  = addr[15:5] == 11'd0 && word == 3'd2;
  assign dec_locators = addr[15:5] == 11'd0 && word == 3'd3;
  assign dec_srcaddr  = addr[15:5] == 11'd0 && word[2];
  assign dec_loc      = addr[15:12] == 4'h0 && addr[11:4] >= 8'd16 &&
                        {24'd0, addr[11:4]} < 32'(LOCATORS + 16);
  assign dec_ft       = addr[15:14] == 2'b01;
  assign dec_uc       = addr[15:12] == 4'h8;
  assign dec_adj      = addr[15:11] == 5'b10010;
  assign dec_pol      = addr[15:13] == 3'b101;
  assign uc_lane      = addr[11];
  assign uc_allowed   = ctrl_hold[uc_lane] && lane_idle[uc_lane];

  // The word offset inside an entry is also its word in the holding registers.
  assign hold_word    = dec_pol ? addr[4:2] :
                        dec_ft || dec_uc || dec_adj ? {2'd0, addr[2]} :
                        {1'b0, addr[3:2]};
  assign highest_word = dec_pol ? 3'd7 : dec_srcaddr ? 3'd3 : dec_loc ? 3'd2 : 3'd1;
  assign word_highest = hold_word == highest_word;
  assign word_lowest  = hold_word == 3'd0;
  assign target       = {dec_loc, dec_ft, dec_adj, dec_pol, dec_uc && uc_lane, dec_uc && !uc_lane};
  assign index        = dec_ft  ? addr[13:3] :
                        dec_loc ? {3'd0, loc_slot} :
                        dec_pol ? {3'd0, addr[12:5]} :
                        {3'd0, addr[10:3]};

  assign mapped      = dec_ctrl || dec_status || dec_version || dec_locators || dec_srcaddr || target != '0;
  assign refused     = dec_uc && !uc_allowed;
  assign core_access = target != '0 && !refused && (is_write ? word_highest : word_lowest);
  assign hold_write  = is_write && !refused && (dec_srcaddr || target != '0) &&
                       !(dec_loc && addr[3:2] == 2'd3);

  // HOLDING REGISTER MERGE
  assign strobe_mask = {{8{wstrb[3]}}, {8{wstrb[2]}}, {8{wstrb[1]}}, {8{wstrb[0]}}};

  for (genvar w = 0; w < 8; w++) begin : g_hold_word
    assign hold_merged[32*w +: 32] = hold_word == 3'(w) ?
                                     (hold[32*w +: 32] & ~strobe_mask) | (wdata & strobe_mask) :
                                     hold[32*w +: 32];
  end

  // REGISTER READ DATA
  assign read_hold_word = read_hold[32*hold_word +: 32];
  assign register_rdata = dec_ctrl                     ? {30'd0, ctrl_hold} :
                          dec_status                   ? {17'd0, free_credits, 6'd0, lane_idle} :
                          dec_version                  ? VERSION :
                          dec_locators                 ? 32'(LOCATORS) :
                          dec_srcaddr && word_lowest   ? srcaddr[31:0] :
                          dec_loc && hold_word == 3'd3 ? 32'd0 :
                          read_hold_word;

  // CORE READ DATA
  assign core_rdata = engine_target[T_UC0] ? {192'd0, uc_rdata0} :
                      engine_target[T_UC1] ? {192'd0, uc_rdata1} :
                      engine_target[T_POL] ? pol_rdata :
                      engine_target[T_ADJ] ? {192'd0, adj_rdata} :
                      engine_target[T_FT]  ? {217'd0, ft_rdata} :
                      {160'd0, loc_rdata};

  assign target_done = |(engine_target & {loc_done, ft_done, adj_done, pol_done, uc_done});
  assign any_done    = |{loc_done, ft_done, adj_done, pol_done, uc_done};
  assign engine_free = engine == ENGINE_IDLE && !any_done;

  // RESETS
  always_ff @(posedge axi_clk) begin
    slave_rst <= !s_axi_aresetn;
  end

  assign core_in_reset = core_rst || core_reset_seen;

  // The acknowledge follows core_reset_seen by one AXI edge, and the access
  // in progress is ended at that same edge.
  always_ff @(posedge axi_clk) begin
    core_reset_ack <= core_reset_seen;
  end

  // ACCESS STATE
  assign accept_write = state == WRITE_ADDR && s_axi_awvalid && s_axi_wvalid;
  assign accept_read  = state == READ_ADDR && s_axi_arvalid;
  assign start_ready  = state == IDLE && !core_in_reset && engine_free && !hold_clear;
  assign core_finish  = state == CORE && engine == ENGINE_REQ && target_done;
  assign kill         = core_in_reset && (accept_write || accept_read || state == EXECUTE || state == CORE);
  assign respond      = kill || (state == EXECUTE && !core_access) || core_finish;
  assign respond_write = state == WRITE_ADDR || (state != READ_ADDR && is_write);

  always_ff @(posedge axi_clk) begin
    if (slave_rst) begin
      state <= IDLE;
    end else if (respond && respond_write) begin
      state <= WRITE_RESP;
    end else if (respond) begin
      state <= READ_RESP;
    end else begin
      case (state)
        IDLE: begin
          if (start_ready && s_axi_awvalid && s_axi_wvalid) begin
            state <= WRITE_ADDR;
          end else if (start_ready && s_axi_arvalid) begin
            state <= READ_ADDR;
          end
        end
        WRITE_ADDR, READ_ADDR: begin
          if (accept_write || accept_read) begin
            state <= EXECUTE;
          end else begin
            state <= IDLE;
          end
        end
        EXECUTE: begin
          state <= CORE;
        end
        WRITE_RESP: begin
          if (s_axi_bready) begin
            state <= IDLE;
          end
        end
        READ_RESP: begin
          if (s_axi_rready) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= state;
        end
      endcase
    end
  end

  // CAPTURE
  always_ff @(posedge axi_clk) begin
    if (accept_write) begin
      is_write <= 1'b1;
      addr     <= s_axi_awaddr[15:2];
      wdata    <= s_axi_wdata;
      wstrb    <= s_axi_wstrb;
    end else if (accept_read) begin
      is_write <= 1'b0;
      addr     <= s_axi_araddr[15:2];
    end
  end

  // HANDSHAKE OUTPUTS
  // Ready is high for one cycle, and the valid held by the master completes
  // the transfer at the next edge.
  always_ff @(posedge axi_clk) begin
    if (!s_axi_aresetn || slave_rst) begin
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_awready <= start_ready && s_axi_awvalid && s_axi_wvalid;
      s_axi_wready  <= start_ready && s_axi_awvalid && s_axi_wvalid;
      s_axi_arready <= start_ready && !(s_axi_awvalid && s_axi_wvalid) && s_axi_arvalid;
    end
  end

  // RESPONSES
  always_ff @(posedge axi_clk) begin
    if (!s_axi_aresetn || slave_rst) begin
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      if (respond && respond_write) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
      if (respond && !respond_write) begin
        s_axi_rvalid <= 1'b1;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  // One response register serves both channels, since one access is open at a time.
  always_ff @(posedge axi_clk) begin
    if (slave_rst) begin
      response    <= OKAY;
      s_axi_rdata <= '0;
    end else if (kill || (state == EXECUTE && refused)) begin
      response    <= SLVERR;
      s_axi_rdata <= '0;
    end else if (state == EXECUTE && !mapped) begin
      response    <= DECERR;
      s_axi_rdata <= '0;
    end else if (state == EXECUTE) begin
      response    <= OKAY;
      s_axi_rdata <= register_rdata;
    end else if (core_finish) begin
      response    <= OKAY;
      s_axi_rdata <= core_rdata[31:0];
    end
  end

  assign s_axi_bresp = response;
  assign s_axi_rresp = response;

  // HOLDING REGISTERS
  // A holding register that feeds a core access in progress is cleared
  // only when that access has finished.
  always_ff @(posedge axi_clk) begin
    if (slave_rst && !engine_free) begin
      hold_clear <= 1'b1;
    end else if (engine_free) begin
      hold_clear <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if ((slave_rst || hold_clear) && engine_free) begin
      hold <= '0;
    end else if (!slave_rst && !core_in_reset && state == EXECUTE && hold_write) begin
      hold <= hold_merged;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (slave_rst) begin
      read_hold <= '0;
    end else if (!core_in_reset && state == EXECUTE && !is_write && dec_srcaddr && word_lowest) begin
      read_hold <= {128'd0, srcaddr};
    end else if (!core_in_reset && core_finish && !is_write) begin
      read_hold <= core_rdata;
    end
  end

  // CONTROL REGISTERS
  // CTRL and SRCADDR follow the core reset, which the slave sees through
  // core_reset_seen even when rst_n is low for a single cycle.
  always_ff @(posedge axi_clk) begin
    if (core_reset_seen) begin
      ctrl_hold <= 2'd0;
      srcaddr   <= '0;
    end else if (!slave_rst && !core_in_reset && state == EXECUTE && is_write) begin
      if (dec_ctrl && wstrb[0]) begin
        ctrl_hold <= wdata[1:0];
      end
      if (dec_srcaddr && word_highest) begin
        srcaddr <= hold_merged[127:0];
      end
    end
  end

  // CORE ACCESS ENGINE
  // Only the core reset clears the engine, so an access that was passed to
  // the core finishes there after a slave reset.
  always_ff @(posedge axi_clk) begin
    if (core_in_reset) begin
      engine        <= ENGINE_IDLE;
      engine_target <= '0;
    end else begin
      case (engine)
        ENGINE_IDLE: begin
          if (!slave_rst && state == EXECUTE && core_access) begin
            engine        <= ENGINE_REQ;
            engine_target <= target;
          end
        end
        ENGINE_REQ: begin
          if (target_done) begin
            engine <= ENGINE_RELEASE;
          end
        end
        ENGINE_RELEASE: begin
          if (!target_done) begin
            engine        <= ENGINE_IDLE;
            engine_target <= '0;
          end
        end
        default: begin
          engine <= ENGINE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge axi_clk) begin
    if (engine == ENGINE_IDLE && state == EXECUTE && core_access) begin
      acc_we    <= is_write;
      acc_index <= index;
    end
  end

  // Requests are masked with the clk-domain reset registers, so a target
  // never starts an access while the core is being reset.
  assign uc_req[0] = engine == ENGINE_REQ && engine_target[T_UC0] && !core_in_reset;
  assign uc_req[1] = engine == ENGINE_REQ && engine_target[T_UC1] && !core_in_reset;
  assign pol_req   = engine == ENGINE_REQ && engine_target[T_POL] && !core_in_reset;
  assign adj_req   = engine == ENGINE_REQ && engine_target[T_ADJ] && !core_in_reset;
  assign ft_req    = engine == ENGINE_REQ && engine_target[T_FT]  && !core_in_reset;
  assign loc_req   = engine == ENGINE_REQ && engine_target[T_LOC] && !core_in_reset;
  assign acc_wdata = hold;

endmodule
