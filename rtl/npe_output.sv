// Result assembly, output buffer and recirculation path.
module npe_output #(
  parameter int LOCATORS = 16
) (
  input  logic                  clk,        // clk_output
  input  logic                  clk_free,   // free-running clk, for res_valid
  input  logic                  rst_n,
  input  logic                  core_rst,

  // lane 0 result register
  input  logic                  lane0_valid,
  input  logic [511:0]          lane0_window,
  input  logic [63:0]           lane0_meta,
  input  logic [95:0]           lane0_fwd,
  input  logic [11:0]           lane0_remove,
  input  logic                  lane0_push,
  input  logic                  lane0_overwrite,
  input  logic                  lane0_original_end,
  input  logic [3:0]            lane0_behavior,
  input  logic                  lane0_transit,
  input  logic [5:0]            lane0_tag,
  input  logic                  lane0_recirc,
  output logic                  lane0_taken,

  // lane 1 result register
  input  logic                  lane1_valid,
  input  logic [511:0]          lane1_window,
  input  logic [63:0]           lane1_meta,
  input  logic [95:0]           lane1_fwd,
  input  logic [11:0]           lane1_remove,
  input  logic                  lane1_push,
  input  logic                  lane1_overwrite,
  input  logic                  lane1_original_end,
  input  logic [3:0]            lane1_behavior,
  input  logic                  lane1_transit,
  input  logic [5:0]            lane1_tag,
  input  logic                  lane1_recirc,
  output logic                  lane1_taken,

  // locator entries
  input  logic [LOCATORS*64-1:0] loc_prefix,
  input  logic [LOCATORS*7-1:0]  loc_length,
  input  logic [LOCATORS-1:0]    loc_valid,

  // result port
  output logic                  res_valid,
  input  logic                  res_ready,
  output logic [511:0]          res_window,
  output logic [31:0]           res_desc,
  output logic [95:0]           res_fwd,
  output logic [63:0]           res_meta,

  // recirculation to the intake
  output logic                  recirc_valid,
  output logic [511:0]          recirc_window,
  output logic [63:0]           recirc_meta,
  output logic [5:0]            recirc_tag,
  output logic                  recirc_early,
  output logic                  credit_return,

  output logic                  wake
);

  localparam int DESC_W = 28;   // res_desc[27:0], the rest is zero

  // LOCAL RESET
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= core_rst;
  end

  // STATE
  logic                asm_valid_q;
  logic                asm_round_q;
  logic                skid_valid_q;
  logic                out_valid_q;
  logic                stage2_valid_q;
  logic                credit_return_q;

  // LANE ARBITRATION
  // Acceptance looks only at registers, so res_ready never reaches the lanes.
  logic asm_free;
  logic asm_to_buffer;
  logic asm_to_stage2;
  logic take;

  assign asm_to_buffer = asm_valid_q & ~asm_round_q & ~skid_valid_q;
  assign asm_to_stage2 = asm_valid_q & asm_round_q;
  assign asm_free      = ~asm_valid_q | asm_to_buffer | asm_to_stage2;
  assign lane0_taken   = asm_free & lane0_valid;
  assign lane1_taken   = asm_free & ~lane0_valid & lane1_valid;
  assign take          = lane0_taken | lane1_taken;

  logic [511:0] pick_window;
  logic [63:0]  pick_meta;
  logic [95:0]  pick_fwd;
  logic [11:0]  pick_remove;
  logic         pick_push;
  logic         pick_overwrite;
  logic         pick_original_end;
  logic [3:0]   pick_behavior;
  logic         pick_transit;
  logic [5:0]   pick_tag;
  logic         pick_recirc;

  always_comb begin
    if (lane0_valid) begin
      pick_window       = lane0_window;
      pick_meta         = lane0_meta;
      pick_fwd          = lane0_fwd;
      pick_remove       = lane0_remove;
      pick_push         = lane0_push;
      pick_overwrite    = lane0_overwrite;
      pick_original_end = lane0_original_end;
      pick_behavior     = lane0_behavior;
      pick_transit      = lane0_transit;
      pick_tag          = lane0_tag;
      pick_recirc       = lane0_recirc;
    end else begin
      pick_window       = lane1_window;
      pick_meta         = lane1_meta;
      pick_fwd          = lane1_fwd;
      pick_remove       = lane1_remove;
      pick_push         = lane1_push;
      pick_overwrite    = lane1_overwrite;
      pick_original_end = lane1_original_end;
      pick_behavior     = lane1_behavior;
      pick_transit      = lane1_transit;
      pick_tag          = lane1_tag;
      pick_recirc       = lane1_recirc;
    end
  end

  // RECIRCULATION DECISION
  logic [63:0]         da_top;
  logic [LOCATORS-1:0] hit;
  logic                would_recirc;
  logic                pass_limit;

  assign da_top = pick_window[319:256];

  always_comb begin
    for (int n = 0; n < LOCATORS; n++) begin
      logic [63:0] mask;
      logic [63:0] prefix;
      logic [6:0]  length;
      prefix = loc_prefix[n*64 +: 64];
      length = loc_length[n*7 +: 7];
      for (int i = 0; i < 64; i++) begin
        mask[63 - i] = i < int'(length);
      end
      hit[n] = loc_valid[n] & (((da_top ^ prefix) & mask) == 64'd0);
    end
  end

  assign would_recirc = pick_recirc & (|hit);
  assign pass_limit   = pick_tag[5:4] == 2'd3;

  // ASSEMBLY STAGE
  logic [DESC_W-1:0] pick_desc;
  logic [95:0]       final_fwd;

  assign pick_desc = {
    pick_transit,
    pick_tag[5:4],
    pick_behavior,
    pick_original_end,
    pick_overwrite & ~pick_push,
    pick_push ? 7'd64 : 7'd0,
    pick_remove
  };

  // The pass limit turns a fourth pass into drop code 6.
  assign final_fwd = (would_recirc & pass_limit) ? {4'd0, 8'd6, 84'd0} : pick_fwd;

  logic [511:0]      asm_window_q;
  logic [63:0]       asm_meta_q;
  logic [DESC_W-1:0] asm_desc_q;
  logic [95:0]       asm_fwd_q;
  logic [5:0]        asm_tag_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      asm_valid_q <= 1'b0;
    end else begin
      asm_valid_q <= take | (asm_valid_q & ~asm_free);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      asm_window_q <= pick_window;
      asm_meta_q   <= pick_meta;
      asm_desc_q   <= pick_desc;
      asm_fwd_q <= final_fwd;
      asm_tag_q    <= pick_tag;
      asm_round_q  <= would_recirc & ~pass_limit;
    end
  end

  // OUTPUT BUFFER
  // The output register drives res_*, and the skid entry catches the result
  // that was accepted in the cycle res_ready fell.
  logic [511:0]      out_window_q;
  logic [63:0]       out_meta_q;
  logic [DESC_W-1:0] out_desc_q;
  logic [95:0]       out_fwd_q;
  logic [511:0]      skid_window_q;
  logic [63:0]       skid_meta_q;
  logic [DESC_W-1:0] skid_desc_q;
  logic [95:0]       skid_fwd_q;
  logic              transfer;
  logic              out_load;

  assign transfer = out_valid_q & res_ready;
  assign out_load = (~out_valid_q & asm_to_buffer) | (transfer & (skid_valid_q | asm_to_buffer));

  // res_valid takes the raw reset so that it is low from the first reset edge,
  // and it stays low until the local reset has cleared the buffer. It runs on
  // the free clock, so that the raw rst_n needs no unit gate open at edge 0.
  // While the unit gate is closed, every term below is low and so is the flag.
  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (core_rst | reset_q) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= skid_valid_q | asm_to_buffer | (out_valid_q & ~res_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      skid_valid_q <= 1'b0;
    end else begin
      skid_valid_q <= (skid_valid_q | (asm_to_buffer & out_valid_q)) & ~transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      if (skid_valid_q) begin
        out_window_q <= skid_window_q;
        out_meta_q   <= skid_meta_q;
        out_desc_q   <= skid_desc_q;
        out_fwd_q <= skid_fwd_q;
      end else begin
        out_window_q <= asm_window_q;
        out_meta_q   <= asm_meta_q;
        out_desc_q   <= asm_desc_q;
        out_fwd_q <= asm_fwd_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (asm_to_buffer & out_valid_q) begin
      skid_window_q <= asm_window_q;
      skid_meta_q   <= asm_meta_q;
      skid_desc_q   <= asm_desc_q;
      skid_fwd_q <= asm_fwd_q;
    end
  end

  assign res_valid  = out_valid_q;
  assign res_window = out_window_q;
  assign res_meta   = out_meta_q;
  assign res_desc   = {4'd0, out_desc_q};
  assign res_fwd    = out_fwd_q;

  // CREDITS
  always_ff @(posedge clk) begin
    if (reset_q) begin
      credit_return_q <= 1'b0;
    end else begin
      credit_return_q <= transfer;
    end
  end

  assign credit_return = credit_return_q;

  // RECIRCULATION
  // The assembly register is stage 1. A header bound for another pass never
  // waits there, so recirc_early gives the intake one cycle of notice.
  logic [511:0] stage2_window_q;
  logic [63:0]  stage2_meta_q;
  logic [5:0]   stage2_tag_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      stage2_valid_q <= 1'b0;
    end else begin
      stage2_valid_q <= asm_to_stage2;
    end
  end

  always_ff @(posedge clk) begin
    if (asm_to_stage2) begin
      stage2_window_q <= asm_window_q;
      stage2_meta_q   <= asm_meta_q;
      stage2_tag_q    <= asm_tag_q;
    end
  end

  assign recirc_early  = asm_to_stage2;
  assign recirc_valid  = stage2_valid_q;
  assign recirc_window = stage2_window_q;
  assign recirc_meta   = stage2_meta_q;
  assign recirc_tag    = stage2_tag_q;

  // CLOCK REQUEST
  assign wake = lane0_valid | lane1_valid | asm_valid_q | out_valid_q | skid_valid_q |
                stage2_valid_q | credit_return_q;

endmodule
