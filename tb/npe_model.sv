package npe_model_pkg;

  // FORWARDING ACTIONS
  localparam logic [3:0] ACTION_DROP = 4'd0;
  localparam logic [3:0] ACTION_FIB6 = 4'd1;
  localparam logic [3:0] ACTION_ADJ = 4'd2;
  localparam logic [3:0] ACTION_FIB4_INNER = 4'd3;
  localparam logic [3:0] ACTION_FIB6_INNER = 4'd4;
  localparam logic [3:0] ACTION_REPARSE = 4'd5;

  // BEHAVIOR CODES
  localparam logic [3:0] BEHAVIOR_END = 4'd1;
  localparam logic [3:0] BEHAVIOR_END_X = 4'd2;
  localparam logic [3:0] BEHAVIOR_END_T = 4'd3;
  localparam logic [3:0] BEHAVIOR_END_DT4 = 4'd4;
  localparam logic [3:0] BEHAVIOR_END_DT6 = 4'd5;
  localparam logic [3:0] BEHAVIOR_END_DX4 = 4'd6;
  localparam logic [3:0] BEHAVIOR_END_DX6 = 4'd7;
  localparam logic [3:0] BEHAVIOR_END_B6_ENCAPS_RED = 4'd8;

  // DROP AND REPARSE CODES
  localparam logic [7:0] CODE_INVALID_ENTRY = 8'd1;
  localparam logic [7:0] CODE_SEGMENTS_LEFT = 8'd2;
  localparam logic [7:0] CODE_HOP_LIMIT = 8'd3;
  localparam logic [7:0] CODE_ROUTING_TYPE = 8'd4;
  localparam logic [7:0] CODE_DECAPSULATION = 8'd5;
  localparam logic [7:0] CODE_PASS_LIMIT = 8'd6;
  localparam logic [7:0] CODE_UNSUPPORTED = 8'd7;
  localparam logic [7:0] CODE_SRH_INCONSISTENT = 8'd8;
  localparam logic [7:0] CODE_SEGMENT_USED = 8'd16;
  localparam logic [7:0] CODE_SECOND_ENCAPSULATION = 8'd17;

  localparam int MAX_LOCATORS = 64;

  typedef struct packed {
    logic [511:0] window;
    logic [31:0] desc;
    logic [95:0] fwd;
    logic [63:0] meta;
  } npe_result_t;

  // WINDOW FIELDS
  function automatic logic [7:0] window_hop_limit(logic [511:0] window);
    return window[455:448];
  endfunction

  function automatic logic [127:0] window_destination(logic [511:0] window);
    return window[319:192];
  endfunction

  function automatic logic [7:0] window_srh_next_header(logic [511:0] window);
    return window[191:184];
  endfunction

  function automatic logic [7:0] window_extension_length(logic [511:0] window);
    return window[183:176];
  endfunction

  function automatic logic [7:0] window_routing_type(logic [511:0] window);
    return window[175:168];
  endfunction

  function automatic logic [7:0] window_segments_left(logic [511:0] window);
    return window[167:160];
  endfunction

  function automatic logic [7:0] window_last_entry(logic [511:0] window);
    return window[159:152];
  endfunction

  // With an extension length of 0 or 1 no last entry fits.
  function automatic bit srh_inconsistent(logic [511:0] window);
    int last_entry = int'(window_last_entry(window));
    return last_entry > int'(window_extension_length(window)) / 2 - 1 ||
           int'(window_segments_left(window)) > last_entry + 1;
  endfunction

  function automatic logic [127:0] window_next_segment(logic [511:0] window);
    return window[127:0];
  endfunction

  function automatic logic [127:0] top_bits_mask(int bits);
    logic [127:0] mask;
    if (bits <= 0)
      return '0;
    if (bits >= 128)
      return '1;
    mask = '1;
    return mask << (128 - bits);
  endfunction

  function automatic string action_name(logic [3:0] action);
    case (action)
      ACTION_DROP: return "DROP";
      ACTION_FIB6: return "FIB6";
      ACTION_ADJ: return "ADJ";
      ACTION_FIB4_INNER: return "FIB4_INNER";
      ACTION_FIB6_INNER: return "FIB6_INNER";
      ACTION_REPARSE: return "REPARSE";
      default: return $sformatf("action%0d", action);
    endcase
  endfunction

  function automatic string describe_result(npe_result_t result);
    return $sformatf("%s code %0d arg %h | remove %0d push %0d overwrite %0d original_end %0d behavior %0d passes %0d transit %0d | DA %h SL %0d HL %0d",
                     action_name(result.fwd[95:92]), result.fwd[91:84], result.fwd[63:0],
                     result.desc[11:0], result.desc[18:12], result.desc[19], result.desc[20],
                     result.desc[24:21], result.desc[26:25], result.desc[27],
                     window_destination(result.window), window_segments_left(result.window),
                     window_hop_limit(result.window));
  endfunction

  class npe_model;

    int locator_count;
    logic [63:0] locator_prefix [MAX_LOCATORS];
    logic [6:0] locator_length [MAX_LOCATORS];
    logic [3:0] locator_fbits [MAX_LOCATORS];
    logic [10:0] locator_base [MAX_LOCATORS];
    bit locator_valid [MAX_LOCATORS];

    logic [38:0] function_table [2048];
    bit function_known [2048];
    logic [255:0] policy_table [256];
    bit policy_known [256];
    logic [63:0] adjacency_table [256];
    bit adjacency_known [256];
    logic [127:0] source_address;

    // Set when a header reaches an entry that the bench never wrote, which is a fault of the test.
    string problem;

    function new();
      locator_count = 16;
      source_address = '0;
      problem = "";
      for (int n = 0; n < MAX_LOCATORS; n++) begin
        locator_prefix[n] = '0;
        locator_length[n] = '0;
        locator_fbits[n] = '0;
        locator_base[n] = '0;
        locator_valid[n] = 1'b0;
      end
      for (int i = 0; i < 2048; i++) begin
        function_table[i] = '0;
        function_known[i] = 1'b0;
      end
      for (int i = 0; i < 256; i++) begin
        policy_table[i] = '0;
        policy_known[i] = 1'b0;
        adjacency_table[i] = '0;
        adjacency_known[i] = 1'b0;
      end
    endfunction

    function npe_model copy();
      npe_model other = new();
      other.locator_count = locator_count;
      other.locator_prefix = locator_prefix;
      other.locator_length = locator_length;
      other.locator_fbits = locator_fbits;
      other.locator_base = locator_base;
      other.locator_valid = locator_valid;
      other.function_table = function_table;
      other.function_known = function_known;
      other.policy_table = policy_table;
      other.policy_known = policy_known;
      other.adjacency_table = adjacency_table;
      other.adjacency_known = adjacency_known;
      other.source_address = source_address;
      return other;
    endfunction

    // TABLE UPDATES
    function void set_locator_words(int n, logic [31:0] word0, logic [31:0] word1, logic [31:0] word2);
      locator_prefix[n] = {word1, word0};
      locator_length[n] = word2[6:0];
      locator_fbits[n] = word2[11:8];
      locator_base[n] = word2[26:16];
      locator_valid[n] = word2[31];
    endfunction

    function logic [31:0] locator_word(int n, int k);
      case (k)
        0: return locator_prefix[n][31:0];
        1: return locator_prefix[n][63:32];
        2: return {locator_valid[n], 4'b0, locator_base[n], 4'b0, locator_fbits[n], 1'b0, locator_length[n]};
        default: return '0;
      endcase
    endfunction

    function void set_function(int index, logic [38:0] entry);
      function_table[index] = entry;
      function_known[index] = 1'b1;
    endfunction

    function void set_policy(int index, logic [255:0] entry);
      policy_table[index] = entry;
      policy_known[index] = 1'b1;
    endfunction

    function void set_adjacency(int index, logic [63:0] entry);
      adjacency_table[index] = entry;
      adjacency_known[index] = 1'b1;
    endfunction

    // LOCAL SID LOOKUP
    function bit lookup(logic [127:0] destination, output int locator);
      logic [127:0] mask;
      locator = -1;
      for (int n = 0; n < locator_count; n++) begin
        mask = top_bits_mask(locator_length[n]);
        if (locator_valid[n] && ((destination ^ {locator_prefix[n], 64'h0}) & mask) == '0) begin
          locator = n;
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function logic [10:0] function_index(int locator, logic [127:0] destination);
      int length = locator_length[locator];
      int fbits = locator_fbits[locator];
      logic [127:0] shifted;
      logic [10:0] function_bits;
      if (fbits == 0)
        return locator_base[locator];
      shifted = destination >> (128 - length - fbits);
      function_bits = shifted[10:0] & ((11'h1 << fbits) - 11'h1);
      return locator_base[locator] | function_bits;
    endfunction

    function bit argument_zero(int locator, logic [127:0] destination);
      return (destination & ~top_bits_mask(locator_length[locator])) == '0;
    endfunction

    function logic [127:0] compressed_sid_shift(int locator, logic [127:0] destination);
      logic [127:0] block_mask = top_bits_mask(int'(locator_length[locator]) - 16);
      return (destination & block_mask) | ((destination << 16) & ~block_mask);
    endfunction

    function logic [63:0] adjacency(logic [31:0] argument);
      if (!adjacency_known[argument[7:0]])
        problem = $sformatf("adjacency %0d was never written", argument[7:0]);
      return adjacency_table[argument[7:0]];
    endfunction

    // ENCAPSULATION PUSH
    function logic [511:0] encapsulation(logic [511:0] received, logic [31:0] argument);
      logic [511:0] outer;
      logic [255:0] policy;
      if (!policy_known[argument[7:0]])
        problem = $sformatf("policy %0d was never written", argument[7:0]);
      policy = policy_table[argument[7:0]];
      outer = '0;
      outer[511:480] = received[511:480];
      outer[479:464] = received[479:464] + 16'd64;
      outer[463:456] = 8'd43;
      outer[455:448] = received[455:448] - 8'd1;
      outer[447:320] = source_address;
      outer[319:192] = policy[255:128];
      outer[191:184] = 8'd41;
      outer[183:176] = 8'd2;
      outer[175:168] = 8'd4;
      outer[167:160] = 8'd1;
      outer[159:152] = 8'd0;
      outer[151:144] = 8'd0;
      outer[143:128] = 16'd0;
      outer[127:0] = policy[127:0];
      return outer;
    endfunction

    // HEADER IN FLIGHT
    // The state of one header between its passes is kept in properties, and each step is a
    // method of its own. Verilator 5.046 loses assignments made inside a pass loop when the
    // state is set, changed and read within one function.
    logic [511:0] window;
    int passes;
    logic [3:0] behavior;
    logic [3:0] action;
    logic [7:0] code;
    logic [63:0] argument;
    logic [11:0] remove;
    bit transit;
    bit pushed;
    bit original_end;
    bit segment_used;
    bit overwrite;

    // One pass; returns 1 when the header goes round again.
    function bit run_pass();
      logic [511:0] edited;
      int locator;
      int next_locator;
      logic [10:0] index;
      logic [38:0] entry;
      bit may_recirculate;
      bit forwarded;
      bit again;
      bit pass_push;
      bit pass_overwrite;
      bit pass_segment_used;
      logic [7:0] hop_limit;
      logic [7:0] segments_left;
      logic [7:0] routing_type;
      logic [7:0] required_next_header;

      passes++;
      again = 1'b0;
      edited = window;
      behavior = '0;
      action = ACTION_DROP;
      code = '0;
      argument = '0;
      remove = '0;
      may_recirculate = 1'b0;
      pass_push = 1'b0;
      pass_overwrite = 1'b0;
      pass_segment_used = 1'b0;
      hop_limit = window_hop_limit(window);
      segments_left = window_segments_left(window);
      routing_type = window_routing_type(window);

      if (!lookup(window_destination(window), locator)) begin
        transit = 1'b1;
        action = ACTION_FIB6;
      end else begin
        index = function_index(locator, window_destination(window));
        if (!function_known[index])
          problem = $sformatf("function entry %0d was never written", index);
        entry = function_table[index];
        behavior = entry[37:34];

        if (!entry[38]) begin
          code = CODE_INVALID_ENTRY;
        end else if (behavior >= BEHAVIOR_END && behavior <= BEHAVIOR_END_T) begin
          if (entry[33] && !argument_zero(locator, window_destination(window))) begin
            if (hop_limit <= 8'd1) begin
              code = CODE_HOP_LIMIT;
            end else begin
              edited[319:192] = compressed_sid_shift(locator, window_destination(window));
              edited[455:448] = hop_limit - 8'd1;
              pass_overwrite = 1'b1;
            end
          end else if (segment_used) begin
            action = ACTION_REPARSE;
            code = CODE_SEGMENT_USED;
          end else if (routing_type != 8'd4) begin
            code = CODE_ROUTING_TYPE;
          end else if (segments_left == 8'd0) begin
            code = CODE_SEGMENTS_LEFT;
          end else if (hop_limit <= 8'd1) begin
            code = CODE_HOP_LIMIT;
          end else if (srh_inconsistent(window)) begin
            code = CODE_SRH_INCONSISTENT;
          end else begin
            edited[167:160] = segments_left - 8'd1;
            edited[319:192] = window_next_segment(window);
            edited[455:448] = hop_limit - 8'd1;
            pass_overwrite = 1'b1;
            pass_segment_used = 1'b1;
          end

          if (pass_overwrite) begin
            case (behavior)
              BEHAVIOR_END: begin
                action = ACTION_FIB6;
                may_recirculate = 1'b1;
              end
              BEHAVIOR_END_X: begin
                action = ACTION_ADJ;
                argument = adjacency(entry[31:0]);
              end
              default: begin
                action = ACTION_FIB6;
                argument = {32'h0, entry[31:0]};
              end
            endcase
          end
        end else if (behavior >= BEHAVIOR_END_DT4 && behavior <= BEHAVIOR_END_DX6) begin
          required_next_header = (behavior == BEHAVIOR_END_DT4 || behavior == BEHAVIOR_END_DX4) ? 8'd4 : 8'd41;
          if (segments_left != 8'd0 || routing_type != 8'd4 ||
              window_srh_next_header(window) != required_next_header || pushed) begin
            code = CODE_DECAPSULATION;
          end else begin
            remove = 12'd40 + 12'd8 * (12'(window_extension_length(window)) + 12'd1);
            case (behavior)
              BEHAVIOR_END_DT4: begin
                action = ACTION_FIB4_INNER;
                argument = {32'h0, entry[31:0]};
              end
              BEHAVIOR_END_DT6: begin
                action = ACTION_FIB6_INNER;
                argument = {32'h0, entry[31:0]};
              end
              default: begin
                action = ACTION_ADJ;
                argument = adjacency(entry[31:0]);
              end
            endcase
          end
        end else if (behavior == BEHAVIOR_END_B6_ENCAPS_RED) begin
          if (passes != 1) begin
            action = ACTION_REPARSE;
            code = CODE_SECOND_ENCAPSULATION;
          end else if (routing_type != 8'd4) begin
            code = CODE_ROUTING_TYPE;
          end else if (segments_left == 8'd0) begin
            code = CODE_SEGMENTS_LEFT;
          end else if (hop_limit <= 8'd1) begin
            code = CODE_HOP_LIMIT;
          end else if (srh_inconsistent(window)) begin
            code = CODE_SRH_INCONSISTENT;
          end else begin
            edited = encapsulation(window, entry[31:0]);
            pass_push = 1'b1;
            action = ACTION_FIB6;
            may_recirculate = 1'b1;
          end
        end else begin
          code = CODE_UNSUPPORTED;
        end
      end

      // A drop or reparse leaves with the window it received and the edits of the earlier passes.
      forwarded = (action != ACTION_DROP && action != ACTION_REPARSE);
      if (forwarded) begin
        window = edited;
        overwrite |= pass_overwrite;
        if (pass_segment_used)
          segment_used = 1'b1;
        if (pass_push) begin
          pushed = 1'b1;
          original_end = 1'b1;
          segment_used = 1'b0;
        end

        if (may_recirculate && lookup(window_destination(window), next_locator)) begin
          if (passes == 3) begin
            action = ACTION_DROP;
            code = CODE_PASS_LIMIT;
            argument = '0;
          end else begin
            again = 1'b1;
          end
        end
      end
      return again;
    endfunction

    // HEADER RESULT
    function void start_header(logic [511:0] received);
      window = received;
      passes = 0;
      transit = 1'b0;
      pushed = 1'b0;
      original_end = 1'b0;
      segment_used = 1'b0;
      overwrite = 1'b0;
    endfunction

    function npe_result_t header_result(logic [63:0] meta);
      npe_result_t result;
      result.window = window;
      result.meta = meta;
      result.desc = {4'h0, transit, 2'(passes), behavior, original_end, overwrite && !pushed,
                     pushed ? 7'd64 : 7'd0, remove};
      result.fwd = {action, code, 20'h0, argument};
      return result;
    endfunction

    function npe_result_t run(logic [511:0] received, logic [63:0] meta);
      start_header(received);
      while (run_pass())
        ;
      return header_result(meta);
    endfunction

  endclass

  // CREDITS AND THE RECIRCULATION RESERVE
  // Free credits and CTRL as the ports see them, one call of clock() for each clk edge. A CTRL
  // write takes effect at the edge W at which its bvalid rises, or at the slave reset edge
  // that withdraws that rise.
  class npe_credit_model;

    bit eco;                          // tuatara_npe_eco: CTRL[11:8] holds the reserve
    int free;
    logic [3:0] reserve;
    logic [1:0] holds;
    bit credit_due;                   // a result was taken at the previous edge
    bit returned;                     // a credit came back at the last edge
    bit write_pending;                // a CTRL write taken and not yet answered
    logic [31:0] write_data;
    logic [3:0] write_strobe;

    function new(bit eco);
      this.eco = eco;
      core_reset();
    endfunction

    // The core reset frees every credit and clears CTRL, whatever write was under way.
    function void core_reset();
      free = 64;
      reserve = '0;
      holds = '0;
      credit_due = 1'b0;
      returned = 1'b0;
      write_pending = 1'b0;
    endfunction

    function void clock(bit header_taken, bit result_taken);
      returned = credit_due;
      free = free - int'(header_taken) + int'(returned);
      credit_due = result_taken;
    endfunction

    function void write_accepted(logic [15:0] address, logic [31:0] data, logic [3:0] strobe);
      write_pending = address[15:2] == 14'h0;
      write_data = data;
      write_strobe = strobe;
    endfunction

    function void write_answered();
      if (!write_pending)
        return;
      write_pending = 1'b0;
      if (write_strobe[0])
        holds = write_data[1:0];
      if (eco && write_strobe[1])
        reserve = write_data[11:8];
    endfunction

    function void write_cancelled();
      write_pending = 1'b0;
    endfunction

    // hdr_ready needs a free credit, more free FIFO entries than the reserve, and the merge
    // free. Only the credits show at the ports. Free entries are never fewer than free credits,
    // and while every header makes one pass they exceed them by at most the seven headers
    // beyond the FIFO and a credit on its way back.
    function bit credit_left();
      return free >= 1;
    endfunction

    function bit entries_left();
      return free > int'(reserve);
    endfunction

    function bit entries_spent();
      return free + 7 + int'(credit_due) <= int'(reserve);
    endfunction

    // E at or below the reserve needs F at or below it
    function bit reserve_in_use();
      return reserve != '0 && free <= int'(reserve);
    endfunction

    function logic [31:0] ctrl();
      return {20'h0, eco ? reserve : 4'h0, 6'h0, holds};
    endfunction

  endclass

  // MICROINSTRUCTIONS
  localparam logic [3:0] FIELD_NONE = 4'd0;
  localparam logic [3:0] FIELD_SL = 4'd1;
  localparam logic [3:0] FIELD_HL = 4'd2;
  localparam logic [3:0] FIELD_LAST_ENTRY = 4'd3;
  localparam logic [3:0] FIELD_SRH_NEXT_HEADER = 4'd4;
  localparam logic [3:0] FIELD_NEXT_HEADER = 4'd5;
  localparam logic [3:0] FIELD_PAYLOAD_LENGTH = 4'd6;
  localparam logic [3:0] FIELD_EXTENSION_LENGTH = 4'd7;
  localparam logic [3:0] FIELD_ROUTING_TYPE = 4'd8;
  localparam logic [3:0] FIELD_FLAGS = 4'd9;
  localparam logic [3:0] FIELD_TAG = 4'd10;

  localparam logic [3:0] COND_FALSE = 4'd0;
  localparam logic [3:0] COND_ZERO = 4'd1;
  localparam logic [3:0] COND_NEGATIVE = 4'd2;
  localparam logic [3:0] COND_SL_ZERO = 4'd3;
  localparam logic [3:0] COND_HL_LOW = 4'd4;
  localparam logic [3:0] COND_NH_IPV4 = 4'd5;
  localparam logic [3:0] COND_NH_IPV6 = 4'd6;
  localparam logic [3:0] COND_ARGUMENT_ZERO = 4'd7;
  localparam logic [3:0] COND_SEGMENT_USED = 4'd8;
  localparam logic [3:0] COND_PUSHED = 4'd9;
  localparam logic [3:0] COND_ROUTING_BAD = 4'd10;
  localparam logic [3:0] COND_FIRST_PASS = 4'd11;
  localparam logic [3:0] COND_END_FAIL = 4'd12;
  localparam logic [3:0] COND_DECAP_FAIL = 4'd13;
  localparam logic [3:0] COND_SRH_BAD = 4'd14;

  // marks, bits [14:9] of a microinstruction
  localparam logic [5:0] MARK_OVERWRITE = 6'b100000;
  localparam logic [5:0] MARK_PUSH = 6'b010000;
  localparam logic [5:0] MARK_ORIGINAL_END = 6'b001000;
  localparam logic [5:0] MARK_DECAP = 6'b000100;
  localparam logic [5:0] MARK_SEGUSED = 6'b000010;
  localparam logic [5:0] MARK_RECIRC = 6'b000001;

  function automatic logic [63:0] microinstruction(
      bit last = 1'b0, bit ends_next = 1'b0, bit invert = 1'b0, logic [3:0] cond = COND_FALSE,
      logic [7:0] target = 8'd0, logic [3:0] dst = FIELD_NONE, logic [3:0] src = FIELD_NONE, int imm = 0,
      bit setfwd = 1'b0, logic [3:0] action = 4'd0, logic [7:0] code = 8'd0, logic [1:0] argsel = 2'd0,
      logic [5:0] marks = 6'd0, logic [2:0] wide = 3'd0);
    return {last, ends_next, invert, cond, target, wide, dst, src, 8'(imm), action, code, setfwd, argsel, marks, 9'd0};
  endfunction

  function automatic logic [15:0] narrow_field(logic [511:0] window, logic [3:0] code);
    case (code)
      FIELD_SL: return {8'h0, window[167:160]};
      FIELD_HL: return {8'h0, window[455:448]};
      FIELD_LAST_ENTRY: return {8'h0, window[159:152]};
      FIELD_SRH_NEXT_HEADER: return {8'h0, window[191:184]};
      FIELD_NEXT_HEADER: return {8'h0, window[463:456]};
      FIELD_PAYLOAD_LENGTH: return window[479:464];
      FIELD_EXTENSION_LENGTH: return {8'h0, window[183:176]};
      FIELD_ROUTING_TYPE: return {8'h0, window[175:168]};
      FIELD_FLAGS: return {8'h0, window[151:144]};
      FIELD_TAG: return window[143:128];
      default: return 16'h0;
    endcase
  endfunction

  function automatic logic [511:0] with_narrow_field(logic [511:0] window, logic [3:0] code, logic [15:0] value);
    logic [511:0] edited = window;
    case (code)
      FIELD_SL: edited[167:160] = value[7:0];
      FIELD_HL: edited[455:448] = value[7:0];
      FIELD_LAST_ENTRY: edited[159:152] = value[7:0];
      FIELD_SRH_NEXT_HEADER: edited[191:184] = value[7:0];
      FIELD_NEXT_HEADER: edited[463:456] = value[7:0];
      FIELD_PAYLOAD_LENGTH: edited[479:464] = value;
      FIELD_EXTENSION_LENGTH: edited[183:176] = value[7:0];
      FIELD_ROUTING_TYPE: edited[175:168] = value[7:0];
      FIELD_FLAGS: edited[151:144] = value[7:0];
      FIELD_TAG: edited[143:128] = value;
      default: ;
    endcase
    return edited;
  endfunction

  // LANE PROGRAMS
  // One pass of a header through a test program, instruction by instruction. Programs with
  // wide operations or recirculation are refused, because npe_model covers those. The pass
  // state lives in properties for the same Verilator reason as in npe_model.
  class npe_lane_model;

    npe_model tables;
    logic [63:0] store [256];
    bit flags_known [2];
    bit zero_flag [2];
    bit negative_flag [2];
    int taken [256];
    int not_taken [256];
    string problem;

    // pass in progress
    int lane;
    logic [511:0] received;
    logic [511:0] working;
    logic [38:0] entry;
    bit argument_zero;
    int passes_before;
    bit pushed_before;
    bit segment_used_before;
    logic [7:0] address;
    int executed;
    bit ends_next_seen;
    bit last_known;
    bit last_zero;
    bit last_negative;
    bit earlier_known;
    bit earlier_zero;
    bit earlier_negative;
    logic [3:0] action;
    logic [7:0] code;
    logic [1:0] argsel;
    bit overwrite;
    bit pushed;
    bit original_end;
    bit decap;

    function new(npe_model tables);
      this.tables = tables;
      problem = "";
      for (int i = 0; i < 256; i++) begin
        store[i] = '0;
        taken[i] = 0;
        not_taken[i] = 0;
      end
      core_reset();
    endfunction

    // The core reset clears the lane state, flags included.
    function void core_reset();
      for (int n = 0; n < 2; n++) begin
        flags_known[n] = 1'b1;
        zero_flag[n] = 1'b0;
        negative_flag[n] = 1'b0;
      end
    endfunction

    function void forget_flags();
      flags_known[0] = 1'b0;
      flags_known[1] = 1'b0;
    endfunction

    function bit condition(logic [3:0] cond);
      logic [7:0] segments_left = window_segments_left(received);
      logic [7:0] routing_type = window_routing_type(received);
      if (cond == COND_FALSE || cond > COND_SRH_BAD)
        return 1'b0;
      if (cond == COND_ZERO || cond == COND_NEGATIVE) begin
        if (!earlier_known)
          problem = $sformatf("word %0d branches on flags that are not known", address);
        return cond == COND_ZERO ? earlier_zero : earlier_negative;
      end
      if (executed == 0)
        problem = $sformatf("word %0d branches on the header before its conditions load", address);
      case (cond)
        COND_SL_ZERO: return segments_left == 8'd0;
        COND_HL_LOW: return window_hop_limit(received) <= 8'd1;
        COND_NH_IPV4: return window_srh_next_header(received) == 8'd4;
        COND_NH_IPV6: return window_srh_next_header(received) == 8'd41;
        COND_ARGUMENT_ZERO: return argument_zero;
        COND_SEGMENT_USED: return segment_used_before;
        COND_PUSHED: return pushed_before;
        COND_ROUTING_BAD: return routing_type != 8'd4;
        COND_FIRST_PASS: return passes_before == 0;
        COND_END_FAIL: return segments_left == 8'd0 || window_hop_limit(received) <= 8'd1 ||
                              segment_used_before || routing_type != 8'd4 || srh_inconsistent(received);
        COND_DECAP_FAIL: return segments_left != 8'd0 || routing_type != 8'd4 || pushed_before;
        default: return srh_inconsistent(received);
      endcase
    endfunction

    function void start_pass(int lane, logic [511:0] window, int passes_before, bit pushed, bit original_end,
                             bit segment_used, bit overwrite);
      int locator;
      logic [10:0] index;
      logic [3:0] behavior;
      bit flavor;
      this.lane = lane;
      received = window;
      working = window;
      this.passes_before = passes_before;
      pushed_before = pushed;
      segment_used_before = segment_used;
      this.overwrite = overwrite;
      this.pushed = pushed;
      this.original_end = original_end;
      decap = 1'b0;
      action = 4'd0;
      code = 8'd0;
      argsel = 2'd0;
      executed = 0;
      ends_next_seen = 1'b0;
      earlier_known = 1'b0;
      earlier_zero = 1'b0;
      earlier_negative = 1'b0;
      last_known = lane >= 0 && flags_known[lane];
      last_zero = lane >= 0 ? zero_flag[lane] : 1'b0;
      last_negative = lane >= 0 ? negative_flag[lane] : 1'b0;
      entry = '0;
      argument_zero = 1'b0;
      address = 8'd8;
      if (!tables.lookup(window_destination(window), locator)) begin
        problem = "the header matches no locator";
        return;
      end
      index = tables.function_index(locator, window_destination(window));
      if (!tables.function_known[index])
        problem = $sformatf("function entry %0d was never written", index);
      entry = tables.function_table[index];
      argument_zero = tables.argument_zero(locator, window_destination(window));
      behavior = entry[37:34];
      flavor = entry[33] && behavior >= BEHAVIOR_END && behavior <= BEHAVIOR_END_T;
      address = entry[38] ? {behavior, flavor, 3'b000} : 8'd248;
    endfunction

    // Executes one instruction; returns 1 while the header goes on.
    function bit step();
      logic [63:0] word = store[address];
      logic [3:0] cond = word[60:57];
      bit go;
      logic [15:0] sum;
      bit can_branch = word[61] || (cond != COND_FALSE && cond <= COND_SRH_BAD);

      if (executed == 0 && can_branch)
        problem = $sformatf("first instruction at word %0d branches", address);
      go = condition(cond) ^ word[61];
      if (word[63] && can_branch)
        problem = $sformatf("end instruction at word %0d branches", address);
      if (ends_next_seen != word[63])
        problem = $sformatf("word %0d breaks the ends_next and end pairing", address);
      if (word[48:46] != 3'd0 || word[9])
        problem = $sformatf("word %0d uses a wide operation or recirculation", address);

      sum = narrow_field(working, word[41:38]) + {{8{word[37]}}, word[37:30]};
      working = with_narrow_field(working, word[45:42], sum);
      if (word[17]) begin
        action = word[29:26];
        code = word[25:18];
        argsel = word[16:15];
      end
      overwrite |= word[14];
      pushed |= word[13];
      original_end |= word[12];
      decap |= word[11];

      earlier_known = last_known;
      earlier_zero = last_zero;
      earlier_negative = last_negative;
      last_known = 1'b1;
      last_zero = sum == 16'h0;
      last_negative = sum[15];

      executed++;
      if (word[63])
        return 1'b0;
      if (executed > 4000) begin
        problem = "the program does not end";
        return 1'b0;
      end
      if (can_branch && cond != COND_FALSE) begin
        if (go)
          taken[address]++;
        else
          not_taken[address]++;
      end
      ends_next_seen = word[62];
      address = go ? word[56:49] : address + 8'd1;
      return 1'b1;
    endfunction

    function npe_result_t pass_result(logic [63:0] meta);
      npe_result_t result;
      logic [63:0] argument;
      logic [11:0] remove;
      case (argsel)
        2'd1: argument = {32'h0, entry[31:0]};
        2'd2: argument = tables.adjacency(entry[31:0]);
        default: argument = '0;
      endcase
      remove = decap ? 12'd40 + 12'd8 * (12'(window_extension_length(received)) + 12'd1) : 12'd0;
      if (tables.problem != "") begin
        problem = tables.problem;
        tables.problem = "";
      end
      if (lane >= 0) begin
        flags_known[lane] = last_known;
        zero_flag[lane] = last_zero;
        negative_flag[lane] = last_negative;
      end else begin
        forget_flags();
      end
      result.window = working;
      result.meta = meta;
      result.desc = {4'h0, 1'b0, 2'(passes_before + 1), entry[37:34], original_end, overwrite && !pushed,
                     pushed ? 7'd64 : 7'd0, remove};
      result.fwd = {action, code, 20'h0, argument};
      return result;
    endfunction

    // lane is the lane the header runs in, or -1 when it is not known.
    function npe_result_t run(int lane, logic [511:0] window, logic [63:0] meta, int passes_before = 0,
                              bit pushed = 1'b0, bit original_end = 1'b0, bit segment_used = 1'b0,
                              bit overwrite = 1'b0);
      start_pass(lane, window, passes_before, pushed, original_end, segment_used, overwrite);
      while (problem == "" && step())
        ;
      return pass_result(meta);
    endfunction

  endclass

endpackage
