// Microcoded executor lane with its own microcode store and working header.
module npe_lane (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_en,

  // dispatch
  input  logic         start,
  input  logic [7:0]   start_entry,
  output logic         ready,
  input  logic [575:0] head_data,
  input  logic [5:0]   head_tag,
  input  logic [3:0]   disp_behavior,
  input  logic         disp_transit,
  input  logic [31:0]  disp_argument,
  input  logic [6:0]   disp_length,
  input  logic         disp_argument_zero,
  input  logic [255:0] disp_operand,
  input  logic [127:0] srcaddr,

  // result register
  output logic         result_valid,
  output logic [511:0] result_window,
  output logic [63:0]  result_meta,
  output logic [95:0]  result_fwd,
  output logic [11:0]  result_remove,
  output logic         result_push,
  output logic         result_overwrite,
  output logic         result_original_end,
  output logic [3:0]   result_behavior,
  output logic         result_transit,
  output logic [5:0]   result_tag,
  output logic         result_recirc,
  input  logic         result_taken,

  // microcode access
  input  logic         uc_req,
  input  logic         acc_we,
  input  logic [7:0]   acc_index,
  input  logic [63:0]  acc_wdata,
  output logic         uc_done,
  output logic [63:0]  uc_rdata,
  output logic         lane_idle,

  output logic         wake
);

  // FIELD NAMES
  localparam logic [3:0] FIELD_SL        = 4'd1;
  localparam logic [3:0] FIELD_HL        = 4'd2;
  localparam logic [3:0] FIELD_LAST      = 4'd3;
  localparam logic [3:0] FIELD_SRH_NH    = 4'd4;
  localparam logic [3:0] FIELD_NH        = 4'd5;
  localparam logic [3:0] FIELD_PAYLOAD   = 4'd6;
  localparam logic [3:0] FIELD_EXTLEN    = 4'd7;
  localparam logic [3:0] FIELD_RTYPE     = 4'd8;
  localparam logic [3:0] FIELD_FLAGS     = 4'd9;
  localparam logic [3:0] FIELD_TAG       = 4'd10;

  localparam logic [2:0] WIDE_NEXT_SEGMENT = 3'd1;
  localparam logic [2:0] WIDE_CSID_SHIFT   = 3'd2;
  localparam logic [2:0] WIDE_PUSH         = 3'd3;

  // LOCAL RESET
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= core_rst;
  end

  // SEQUENCER STATE
  logic         fetch_valid_q;   // store output belongs to a running header
  logic         first_q;         // store output is a header's first instruction
  logic         exec_valid_q;    // IR holds an instruction to execute
  logic         last_q;          // IR holds the last instruction of its header
  logic [7:0]   fetch_addr_q;
  logic [7:0]   fetch_next_q;    // fetch_addr_q + 1
  logic [15:0]  cond_q;
  logic [63:0]  ir_q;
  logic         uc_busy_q;
  logic         uc_done_q;
  logic         result_valid_q;

  logic [63:0]  store_rdata;
  logic [7:0]   store_addr;
  logic         store_read;
  logic         store_write;

  logic         ends_next;
  logic         stall;
  logic         notice;
  logic         sequential;
  logic         uc_access;
  logic         taken;
  logic [7:0]   store_target;
  logic [7:0]   target_next;
  logic [7:0]   seq_addr;
  logic [7:0]   seq_next;
  logic [7:0]   other_addr;
  logic [7:0]   entry_next;

  // INSTRUCTION FIELDS
  logic         ir_ends_next;
  logic [2:0]   ir_wide;
  logic [3:0]   ir_dst;
  logic [3:0]   ir_src;
  logic [15:0]  ir_imm;
  logic [3:0]   ir_action;
  logic [7:0]   ir_code;
  logic         ir_setfwd;
  logic [1:0]   ir_argsel;
  logic         ir_overwrite;
  logic         ir_push;
  logic         ir_original_end;
  logic         ir_decap;
  logic         ir_segused;
  logic         ir_recirc;

  assign ir_ends_next    = ir_q[62];
  assign ir_wide         = ir_q[48:46];
  assign ir_dst          = ir_q[45:42];
  assign ir_src          = ir_q[41:38];
  assign ir_imm          = {{8{ir_q[37]}}, ir_q[37:30]};
  assign ir_action       = ir_q[29:26];
  assign ir_code         = ir_q[25:18];
  assign ir_setfwd       = ir_q[17];
  assign ir_argsel       = ir_q[16:15];
  assign ir_overwrite    = ir_q[14];
  assign ir_push         = ir_q[13];
  assign ir_original_end = ir_q[12];
  assign ir_decap        = ir_q[11];
  assign ir_segused      = ir_q[10];
  assign ir_recirc       = ir_q[9];

  // The instruction after ends_next is taken as the header's last, so the end
  // bit is never decoded here and stays out of the fetch loop. The assembler
  // checks that the two bits agree.
  assign ends_next  = exec_valid_q & ir_ends_next & ~last_q;
  assign stall      = ends_next & result_valid_q;
  assign notice     = ends_next & ~result_valid_q;
  assign sequential = fetch_valid_q & ~notice & ~stall;
  assign ready      = ~fetch_valid_q | notice;
  assign lane_idle  = ~fetch_valid_q & ~exec_valid_q & ~result_valid_q;
  assign uc_access  = uc_req & ~uc_done_q & ~uc_busy_q & lane_idle & ~start;

  // NEXT ADDRESS
  // The store output reaches the address pins through the condition mux and
  // one 2:1 mux only, because this loop closes in a single cycle. Every other
  // select comes from registers or from dispatch and settles early.
  assign store_target = store_rdata[56:49];
  assign target_next  = store_target + 8'd1;
  assign entry_next   = start_entry + 8'd1;
  assign taken        = cond_q[store_rdata[60:57]] ^ store_rdata[61];
  assign seq_addr     = taken ? store_target : fetch_next_q;
  assign seq_next     = taken ? target_next : fetch_next_q + 8'd1;

  always_comb begin
    if (start) begin
      other_addr = start_entry;
    end else if (stall) begin
      other_addr = fetch_addr_q;
    end else begin
      other_addr = acc_index;
    end
  end

  assign store_addr  = sequential ? seq_addr : other_addr;
  assign store_read  = start | stall | sequential | (uc_access & ~acc_we);
  assign store_write = uc_access & acc_we;

  // MICROCODE STORE
  npe_sram_256x64 u_ucode (
    .clk     (clk),
    .scan_en (scan_en),
    .read    (store_read),
    .write   (store_write),
    .addr    (store_addr),
    .wdata   (acc_wdata),
    .rdata   (store_rdata)
  );

  always_ff @(posedge clk) begin
    if (reset_q) begin
      fetch_valid_q <= 1'b0;
      first_q       <= 1'b0;
      exec_valid_q  <= 1'b0;
      last_q        <= 1'b0;
    end else begin
      fetch_valid_q <= start | stall | sequential;
      first_q       <= start;
      exec_valid_q  <= stall | fetch_valid_q;
      last_q        <= notice;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      fetch_addr_q <= start_entry;
      fetch_next_q <= entry_next;
    end else if (sequential) begin
      fetch_addr_q <= seq_addr;
      fetch_next_q <= seq_next;
    end
  end

  // INSTRUCTION REGISTER
  // A microcode read-back returns through IR, which is free while the lane is idle.
  always_ff @(posedge clk) begin
    if ((fetch_valid_q & ~stall) | (uc_busy_q & ~acc_we)) begin
      ir_q <= store_rdata;
    end
  end

  // MICROCODE ACCESS
  always_ff @(posedge clk) begin
    if (reset_q) begin
      uc_busy_q <= 1'b0;
      uc_done_q <= 1'b0;
    end else begin
      uc_busy_q <= uc_access;
      uc_done_q <= uc_busy_q | (uc_done_q & uc_req);
    end
  end

  assign uc_done  = uc_done_q;
  assign uc_rdata = ir_q;

  logic exec;

  assign exec = exec_valid_q & ~stall;

  // HEADER REGISTERS
  logic [511:0] w_q;
  logic [63:0]  meta_q;
  logic [255:0] operand_q;
  logic [31:0]  table_id_q;
  logic [6:0]   block_length_q;
  logic [7:0]   extlen_q;        // extension length as received
  logic [3:0]   behavior_q;
  logic         transit_q;
  logic [1:0]   passes_q;

  // descriptor and forwarding state of this pass
  logic         overwrite_q;
  logic         pushed_q;
  logic         original_end_q;
  logic         segused_q;
  logic         recirc_q;
  logic [11:0]  remove_q;
  logic [3:0]   action_q;
  logic [7:0]   code_q;
  logic [1:0]   argsel_q;

  logic [7:0]   head_sl;
  logic [7:0]   head_srh_nh;
  logic [7:0]   head_rtype;
  logic [7:0]   head_last;
  logic [7:0]   head_extlen;
  logic [14:3]  header_cond;
  logic [6:0]   block_length;

  assign head_sl     = head_data[167:160];
  assign head_srh_nh = head_data[191:184];
  assign head_rtype  = head_data[175:168];
  assign head_last   = head_data[159:152];
  assign head_extlen = head_data[183:176];

  // header conditions, numbered as in the cond field
  always_comb begin
    header_cond[3]  = head_sl == 8'd0;
    header_cond[4]  = head_data[455:449] == 7'd0;
    header_cond[5]  = head_srh_nh == 8'd4;
    header_cond[6]  = head_srh_nh == 8'd41;
    header_cond[7]  = disp_argument_zero;
    header_cond[8]  = head_tag[1];
    header_cond[9]  = head_tag[3];
    header_cond[10] = head_rtype != 8'd4;
    header_cond[11] = head_tag[5:4] == 2'd0;
    // SRH inconsistent: last entry above extension length / 2 - 1, or SL above last entry + 1
    header_cond[14] = ({1'b0, head_last} >= {2'b00, head_extlen[7:1]}) |
                      ({1'b0, head_sl} > {1'b0, head_last} + 9'd1);
    header_cond[12] = header_cond[3] | header_cond[4] | header_cond[8] | header_cond[10] | header_cond[14];
    header_cond[13] = ~header_cond[3] | header_cond[10] | header_cond[9];
  end

  // A locator shorter than the compressed SID leaves no block, so the shift takes the whole DA.
  assign block_length = (disp_length > 7'd16) ? disp_length - 7'd16 : 7'd0;

  always_ff @(posedge clk) begin
    if (first_q) begin
      meta_q         <= head_data[575:512];
      operand_q      <= disp_operand;
      table_id_q     <= disp_argument;
      block_length_q <= block_length;
      extlen_q       <= head_data[183:176];
      behavior_q     <= disp_behavior;
      transit_q      <= disp_transit & (head_tag[5:4] == 2'd0);
      passes_q       <= head_tag[5:4];
    end
  end

  // EXECUTE
  logic [15:0]  field;
  logic [15:0]  sum;
  logic [127:0] da;
  logic [127:0] csid_mask;
  logic [127:0] csid_da;
  logic [511:0] push_window;
  logic [511:0] wide_window;
  logic [511:0] window_edit;

  // narrow field read
  always_comb begin
    case (ir_src)
      FIELD_SL:      field = {8'd0, w_q[167:160]};
      FIELD_HL:      field = {8'd0, w_q[455:448]};
      FIELD_LAST:    field = {8'd0, w_q[159:152]};
      FIELD_SRH_NH:  field = {8'd0, w_q[191:184]};
      FIELD_NH:      field = {8'd0, w_q[463:456]};
      FIELD_PAYLOAD: field = w_q[479:464];
      FIELD_EXTLEN:  field = {8'd0, w_q[183:176]};
      FIELD_RTYPE:   field = {8'd0, w_q[175:168]};
      FIELD_FLAGS:   field = {8'd0, w_q[151:144]};
      FIELD_TAG:     field = w_q[143:128];
      default:       field = 16'd0;
    endcase
  end

  assign sum = field + ir_imm;

  // NEXT-C-SID shift
  assign da = w_q[319:192];

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      csid_mask[127 - i] = i < int'(block_length_q);
    end
  end

  assign csid_da = (da & csid_mask) | ({da[111:0], 16'd0} & ~csid_mask);

  // encapsulation template
  assign push_window = {
    w_q[511:480],
    w_q[479:464] + 16'd64,
    8'd43,
    w_q[455:448] - 8'd1,
    srcaddr,
    operand_q[255:128],
    8'd41,
    8'd2,
    8'd4,
    8'd1,
    8'd0,
    8'd0,
    16'd0,
    operand_q[127:0]
  };

  always_comb begin
    case (ir_wide)
      WIDE_NEXT_SEGMENT: wide_window = {w_q[511:320], w_q[127:0], w_q[191:0]};
      WIDE_CSID_SHIFT:   wide_window = {w_q[511:320], csid_da, w_q[191:0]};
      WIDE_PUSH:         wide_window = push_window;
      default:           wide_window = w_q;
    endcase
  end

  // narrow field write, applied after the wide operation
  always_comb begin
    window_edit = wide_window;
    case (ir_dst)
      FIELD_SL:      window_edit[167:160] = sum[7:0];
      FIELD_HL:      window_edit[455:448] = sum[7:0];
      FIELD_LAST:    window_edit[159:152] = sum[7:0];
      FIELD_SRH_NH:  window_edit[191:184] = sum[7:0];
      FIELD_NH:      window_edit[463:456] = sum[7:0];
      FIELD_PAYLOAD: window_edit[479:464] = sum;
      FIELD_EXTLEN:  window_edit[183:176] = sum[7:0];
      FIELD_RTYPE:   window_edit[175:168] = sum[7:0];
      FIELD_FLAGS:   window_edit[151:144] = sum[7:0];
      FIELD_TAG:     window_edit[143:128] = sum;
      default:       ;
    endcase
  end

  // descriptor and forwarding updates
  logic         overwrite_edit;
  logic         pushed_edit;
  logic         original_end_edit;
  logic         segused_edit;
  logic         recirc_edit;
  logic [11:0]  remove_edit;
  logic [3:0]   action_edit;
  logic [7:0]   code_edit;
  logic [1:0]   argsel_edit;
  logic [63:0]  argument_edit;

  // A push leaves the new next segment unused.
  assign overwrite_edit    = overwrite_q | ir_overwrite;
  assign pushed_edit       = pushed_q | ir_push;
  assign original_end_edit = original_end_q | ir_original_end;
  assign segused_edit      = (segused_q & ~ir_push) | ir_segused;
  assign recirc_edit       = recirc_q | ir_recirc;
  assign remove_edit       = ir_decap ? {1'b0, extlen_q, 3'b000} + 12'd48 : remove_q;
  assign action_edit       = ir_setfwd ? ir_action : action_q;
  assign code_edit         = ir_setfwd ? ir_code : code_q;
  assign argsel_edit       = ir_setfwd ? ir_argsel : argsel_q;

  always_comb begin
    case (argsel_edit)
      2'd1:    argument_edit = {32'd0, table_id_q};
      2'd2:    argument_edit = operand_q[63:0];
      default: argument_edit = 64'd0;
    endcase
  end

  // WORKING HEADER
  // The header's first instruction enters IR at the edge that loads W, and the
  // previous header's last instruction writes the result register at that same edge.
  always_ff @(posedge clk) begin
    if (first_q) begin
      w_q <= head_data[511:0];
    end else if (exec & ~last_q) begin
      w_q <= window_edit;
    end
  end

  always_ff @(posedge clk) begin
    if (first_q) begin
      overwrite_q    <= head_tag[0];
      segused_q      <= head_tag[1];
      original_end_q <= head_tag[2];
      pushed_q       <= head_tag[3];
      recirc_q       <= 1'b0;
      remove_q       <= 12'd0;
      action_q       <= 4'd0;
      code_q         <= 8'd0;
      argsel_q       <= 2'd0;
    end else if (exec) begin
      overwrite_q    <= overwrite_edit;
      segused_q      <= segused_edit;
      original_end_q <= original_end_edit;
      pushed_q       <= pushed_edit;
      recirc_q       <= recirc_edit;
      remove_q       <= remove_edit;
      action_q       <= action_edit;
      code_q         <= code_edit;
      argsel_q       <= argsel_edit;
    end
  end

  // CONDITIONS AND FLAGS
  always_ff @(posedge clk) begin
    if (reset_q) begin
      cond_q <= 16'd0;
    end else begin
      if (first_q) begin
        cond_q[14:3] <= header_cond;
      end
      if (exec) begin
        cond_q[1] <= sum == 16'd0;
        cond_q[2] <= sum[15];
      end
    end
  end

  // RESULT REGISTER
  logic [511:0] result_window_q;
  logic [63:0]  result_meta_q;
  logic [3:0]   result_action_q;
  logic [7:0]   result_code_q;
  logic [63:0]  result_argument_q;
  logic [11:0]  result_remove_q;
  logic [3:0]   result_behavior_q;
  logic         result_transit_q;
  logic [5:0]   result_tag_q;
  logic         result_recirc_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      result_valid_q <= 1'b0;
    end else if (exec & last_q) begin
      result_valid_q <= 1'b1;
    end else if (result_taken) begin
      result_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (exec & last_q) begin
      result_window_q   <= window_edit;
      result_meta_q     <= meta_q;
      result_action_q   <= action_edit;
      result_code_q     <= code_edit;
      result_argument_q <= argument_edit;
      result_remove_q   <= remove_edit;
      result_behavior_q <= behavior_q;
      result_transit_q  <= transit_q;
      result_tag_q      <= {passes_q + 2'd1, pushed_edit, original_end_edit, segused_edit, overwrite_edit};
      result_recirc_q   <= recirc_edit;
    end
  end

  assign result_valid        = result_valid_q;
  assign result_window       = result_window_q;
  assign result_meta         = result_meta_q;
  assign result_fwd          = {result_action_q, result_code_q, 20'd0, result_argument_q};
  assign result_remove       = result_remove_q;
  assign result_push         = result_tag_q[3];
  assign result_overwrite    = result_tag_q[0];
  assign result_original_end = result_tag_q[2];
  assign result_behavior     = result_behavior_q;
  assign result_transit      = result_transit_q;
  assign result_tag          = result_tag_q;
  assign result_recirc       = result_recirc_q;

  // CLOCK REQUEST
  assign wake = start | fetch_valid_q | exec_valid_q | result_valid_q | uc_busy_q | (uc_req ^ uc_done_q);

endmodule
