`timescale 1ns/1ps

package npe_stimulus_pkg;

  localparam logic [47:0] MAIN_BLOCK = 48'h2001_0db8_00a0;
  localparam logic [47:0] CSID_BLOCK = 48'hfc00_0001_0002;
  localparam int KINDS = 75;

  // Header windows and addresses for the standard tables. A private generator keeps the
  // stimulus the same in every simulator and netlist.
  class npe_stimulus;

    longint unsigned random_state;

    // Locators from 13 up have a top byte of their own and random bits below their length.
    // They exist only when the block is built with 14 or more. The second plan inverts the
    // low six bits of every length and moves every base from mostly ones to mostly zeros.
    int high_first = 13;
    int high_last = 12;
    logic [63:0] high_prefix [64];
    int high_length [64];
    int high_base [64];

    function void plan_high_locators(int count, int plan);
      int length;
      high_last = count - 1;
      for (int n = high_first; n <= high_last; n++) begin
        length = 9 + 3 * (n - high_first) % 56;
        if (plan == 1)
          length = length ^ 63;
        high_length[n] = length < 9 ? 64 : length;
        high_base[n] = plan == 1 ? 'h040 + n : 'h7ff - n;
        high_prefix[n] = {8'(n), 8'h2a, 48'(random64())};
      end
    endfunction

    // An address on a high locator with random bits after it, or one that differs in the
    // last bit of the locator.
    function logic [127:0] high_address(int n, bit flip_last);
      logic [127:0] mask = ~(128'h0) << (128 - high_length[n]);
      logic [127:0] value = ({high_prefix[n], 64'h0} & mask) | (random128() & ~mask);
      if (flip_last)
        value[128 - high_length[n]] = ~value[128 - high_length[n]];
      return value;
    endfunction

    function logic [127:0] some_high_address();
      if (high_last < high_first)
        return transit_address();
      return high_address(high_first + random_below(high_last - high_first + 1), chance(25));
    endfunction

    function new(int seed);
      random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'hbf58_476d_1ce4_e5b9);
      if (random_state == 0)
        random_state = 1;
    endfunction

    function longint unsigned random64();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state;
    endfunction

    function int random_below(int limit);
      return int'(random64() % longint'(limit));
    endfunction

    function bit chance(int percent);
      return random_below(100) < percent;
    endfunction

    function logic [127:0] random128();
      return {random64(), random64()};
    endfunction

    // SID ADDRESSES
    function logic [127:0] main_sid(logic [7:0] function_value);
      return {MAIN_BLOCK, function_value, 8'(random64()), 64'(random64())};
    endfunction

    function logic [127:0] main_sid_exact(logic [7:0] function_value);
      return {MAIN_BLOCK, function_value, 72'h0};
    endfunction

    function logic [127:0] csid(logic [15:0] first, logic [15:0] second = 16'h0, logic [15:0] third = 16'h0,
                                logic [15:0] fourth = 16'h0, logic [15:0] fifth = 16'h0);
      return {CSID_BLOCK, first, second, third, fourth, fifth};
    endfunction

    function logic [127:0] transit_address();
      return {16'h3fff, 112'(random128())};
    endfunction

    // HEADER WINDOWS
    // The SRH is consistent whenever segments left allows it: the last entry is SL - 1 or a
    // little above, and the extension length holds it, odd or even.
    function logic [511:0] window(logic [127:0] destination, logic [7:0] segments_left, logic [7:0] hop_limit,
                                  logic [127:0] next_segment, logic [7:0] srh_next_header = 8'd41);
      logic [511:0] value;
      int last_entry;
      int extension_length;
      value[511:480] = {4'h6, 28'(random64())};
      value[479:464] = 16'(random64());
      value[463:456] = 8'd43;
      value[455:448] = hop_limit;
      value[447:320] = random128();
      value[319:192] = destination;
      value[191:184] = srh_next_header;
      last_entry = (segments_left == 8'd0 ? 0 : int'(segments_left) - 1) + random_below(4);
      last_entry = last_entry > 126 ? 126 : last_entry;
      extension_length = 2 * last_entry + 2 + random_below(14);
      value[183:176] = 8'(extension_length > 255 ? 255 : extension_length);
      value[175:168] = 8'd4;
      value[167:160] = segments_left;
      value[159:152] = 8'(last_entry);
      value[151:144] = 8'(random64());
      value[143:128] = 16'(random64());
      value[127:0] = next_segment;
      return value;
    endfunction

    function logic [511:0] with_srh(logic [511:0] value, int segments_left, int last_entry, int extension_length);
      value[167:160] = 8'(segments_left);
      value[159:152] = 8'(last_entry);
      value[183:176] = 8'(extension_length);
      return value;
    endfunction

    // Either the last entry above extension length / 2 - 1, or SL above the last entry + 1.
    function logic [511:0] inconsistent(logic [511:0] value);
      int extension_length = int'(value[183:176]);
      int last_entry = int'(value[159:152]);
      if (chance(50) || last_entry > 252)
        value[159:152] = 8'(extension_length / 2 + random_below(3));
      else
        value[167:160] = 8'(last_entry + 2 + random_below(3));
      return value;
    endfunction

    function logic [7:0] some_hop_limit();
      return 8'(4 + random_below(252));
    endfunction

    function logic [7:0] some_segments_left();
      return 8'(1 + random_below(6));
    endfunction

    // Every kind reaches only entries that the standard configuration writes.
    function logic [511:0] behavior_window(int kind);
      logic [511:0] value;
      logic [7:0] hop = some_hop_limit();
      logic [7:0] left = some_segments_left();
      case (kind)
        // End, next segment not local
        0: value = window(main_sid(8'h01), left, hop, transit_address());
        // End, then End.X finds the segment used
        1: value = window(main_sid(8'h01), left, hop, main_sid(8'h02));
        // End, then compressed End, then End.X finds the segment used
        2: value = window(main_sid(8'h01), left, hop, csid(16'h0011, 16'h0012));
        // End.X
        3: value = window(main_sid(8'h02), left, hop, random128());
        // End.T
        4: value = window(main_sid(8'h03), left, hop, random128());
        // End with SL 0
        5: value = window(main_sid(8'h01), 8'd0, hop, random128());
        6: begin  // End with routing type 3
          value = window(main_sid(8'h01), 8'd0, hop, random128());
          value[175:168] = 8'd3;
        end
        // End with HL 1
        7: value = window(main_sid(8'h01), left, 8'd1, transit_address());
        // End with HL 0
        8: value = window(main_sid(8'h01), left, 8'd0, transit_address());
        // End.X with HL 1
        9: value = window(main_sid(8'h02), left, 8'd1, random128());
        10: begin  // End.T with routing type 0 and SL 0
          value = window(main_sid(8'h03), 8'd0, hop, random128());
          value[175:168] = 8'd0;
        end
        // End.DT4
        11: value = window(main_sid(8'h04), 8'd0, hop, random128(), 8'd4);
        // End.DT4 with NH 41
        12: value = window(main_sid(8'h04), 8'd0, hop, random128(), 8'd41);
        // End.DT4 with SL 1
        13: value = window(main_sid(8'h04), 8'd1, hop, random128(), 8'd4);
        14: begin  // End.DT4 with routing type 2
          value = window(main_sid(8'h04), 8'd0, hop, random128(), 8'd4);
          value[175:168] = 8'd2;
        end
        // End.DT6
        15: value = window(main_sid(8'h05), 8'd0, hop, random128(), 8'd41);
        // End.DT6 with NH 4
        16: value = window(main_sid(8'h05), 8'd0, hop, random128(), 8'd4);
        // End.DX4
        17: value = window(main_sid(8'h06), 8'd0, hop, random128(), 8'd4);
        // End.DX6
        18: value = window(main_sid(8'h07), 8'd0, hop, random128(), 8'd41);
        // End.DX6 with NH 4
        19: value = window(main_sid(8'h07), 8'd0, hop, random128(), 8'd4);
        // End.B6.Encaps.Red, SID1 not local
        20: value = window(main_sid(8'h08), left, hop, random128());
        // End.B6.Encaps.Red with SL 0
        21: value = window(main_sid(8'h08), 8'd0, hop, random128());
        // End.B6.Encaps.Red with HL 1
        22: value = window(main_sid(8'h08), left, 8'd1, random128());
        23: begin  // End.B6.Encaps.Red with routing type 5
          value = window(main_sid(8'h08), left, hop, random128());
          value[175:168] = 8'd5;
        end
        // push, then End.X on SID1
        24: value = window(main_sid(8'h09), left, 8'(10 + random_below(200)), random128());
        // push, then End.X with HL 1
        25: value = window(main_sid(8'h09), left, 8'd2, random128());
        // push, End on SID1, End.X finds the segment used
        26: value = window(main_sid(8'h0a), left, 8'(10 + random_below(200)), random128());
        // push, then compressed Ends to the pass limit
        27: value = window(main_sid(8'h0b), left, 8'(10 + random_below(200)), random128());
        // push, then End.DT6 on the pushed header
        28: value = window(main_sid(8'h0c), left, hop, random128());
        // push, then a second push
        29: value = window(main_sid(8'h0d), left, hop, random128());
        // compressed Ends to the pass limit
        30: value = window(csid(16'h0011, 16'h0014, 16'h0011, 16'h0014), left, 8'(4 + random_below(200)), random128());
        // compressed End, then End.DT6
        31: value = window(csid(16'h0011, 16'h0015), 8'd0, 8'(4 + random_below(200)), random128(), 8'd41);
        // compressed End with a zero argument
        32: value = window(csid(16'h0011), left, hop, transit_address());
        // compressed End.X
        33: value = window(csid(16'h0012, 16'h00ab), left, hop, random128());
        // compressed End.T, new DA local
        34: value = window(csid(16'h0013, 16'h0011), left, hop, random128());
        // compressed End with HL 1
        35: value = window(csid(16'h0011, 16'h0012), left, 8'd1, random128());
        // compressed End with SL 0, new DA on the /1 locator
        36: value = window(csid(16'h0011, 16'h0099), 8'd0, hop, random128());
        // compressed End under the /48 locator
        37: value = window({MAIN_BLOCK, 8'h14, 8'h00, 64'h0}, left, hop, random128());
        // End.DT4 entry with the flavor bit
        38: value = window(main_sid(8'h17), 8'd0, hop, random128(), 8'd4);
        // transit
        39: value = window(transit_address(), left, hop, random128());
        // entry not valid
        40: value = window(main_sid(8'h10), left, hop, random128());
        // locator 6 not valid, locator 7 matches
        41: value = window({64'h2001_0db8_00b0_1000, 64'(random64())}, left, hop, random128());
        // code 0
        42: value = window(main_sid(8'h11), left, hop, random128());
        // code 9
        43: value = window(main_sid(8'h12), left, hop, random128());
        // code 15 with the flavor bit
        44: value = window(main_sid(8'h13), left, hop, random128());
        // base not aligned, function 1
        45: value = window({64'h2001_0db8_00d0_4000, 64'(random64())}, left, hop, random128());
        // base not aligned, function 3
        46: value = window({64'h2001_0db8_00d0_c000, 64'(random64())}, left, hop, random128());
        // /64 locator with 11 function bits
        47: value = window({64'h2001_0db8_00e0_0001, 16'habc0, 48'(random64())}, 8'd0, hop, random128(), 8'd4);
        // /32 locator
        48: value = window({64'h2001_0db8_c000_0000, 64'(random64())}, left, hop, random128());
        // /1 locator, End
        49: value = window({16'h9000, 112'(random128())}, left, hop, transit_address());
        // /1 locator, End.X
        50: value = window({16'hf000, 112'(random128())}, left, hop, random128());
        // End.X argument with high bits set
        51: value = window(main_sid(8'h19), left, hop, random128());
        // End.T in table ffffffff
        52: value = window(main_sid(8'h1a), left, hop, random128());
        // End.DX6 on adjacency 255
        53: value = window(main_sid(8'h1b), 8'd0, hop, random128(), 8'd41);
        // End, then End finds the segment used
        54: value = window(main_sid(8'h01), left, hop, main_sid(8'h01));
        // End, then End.DT6
        55: value = window(main_sid(8'h01), 8'd1, hop, main_sid(8'h05), 8'd41);
        // End, then a push after the first pass
        56: value = window(main_sid(8'h01), left, hop, main_sid(8'h08));
        // End, then an entry not valid
        57: value = window(main_sid(8'h01), left, hop, main_sid(8'h10));
        // End, then code 9
        58: value = window(main_sid(8'h01), left, hop, main_sid(8'h12));
        59: begin  // End.DT6 with extension length 200
          value = window(main_sid(8'h05), 8'd0, hop, random128(), 8'd41);
          value[183:176] = 8'd200;
        end
        // End with SL 127 and HL 255, the largest consistent SRH
        60: value = with_srh(window(main_sid(8'h01), 8'd127, 8'd255, transit_address()), 127, 126, 255);
        61: begin  // push with payload length fff0
          value = window(main_sid(8'h08), left, hop, random128());
          value[479:464] = 16'hfff0;
        end
        // End.B6.Encaps.Red entry not valid
        62: value = window(main_sid(8'h18), left, hop, random128());
        // compressed End.X under the /48 locator
        63: value = window({MAIN_BLOCK, 8'h15, 8'h00, 64'h0}, left, hop, random128());
        // compressed End.T under the /48 locator
        64: value = window({MAIN_BLOCK, 8'h16, 8'h00, 64'h1}, left, hop, random128());
        // End on locator 7
        65: value = window({64'h2001_0db8_00b0_0000, 64'(random64())}, left, hop, transit_address());
        // compressed End, then compressed End.X
        66: value = window(csid(16'h0014, 16'h0012, 16'h0000, 16'h0001), left, hop, random128());
        // push with HL 2
        67: value = window(main_sid(8'h08), 8'd1, 8'd2, random128());
        // compressed End.X with a zero argument
        68: value = window(csid(16'h0012), left, hop, random128());
        // high locator, at the edges of its length
        69: value = window(some_high_address(), left, hop, random128());
        // End with SL 255, which no SRH can hold
        71: value = window(main_sid(8'h01), 8'd255, hop, transit_address());
        // End.X with SL above the last entry + 1
        72: value = with_srh(window(main_sid(8'h02), left, hop, random128()), int'(left) + 2, int'(left), 2 * int'(left) + 8);
        // End.T with the last entry above extension length / 2 - 1
        73: value = with_srh(window(main_sid(8'h03), left, hop, random128()), int'(left), int'(left) + 1, 2 * int'(left) + 1);
        // End.B6.Encaps.Red with an inconsistent SRH
        74: value = inconsistent(window(main_sid(8'h08), left, hop, random128()));
        // End, then a high locator for the next pass
        default: value = window(main_sid(8'h01), left, hop, some_high_address());
      endcase
      return value;
    endfunction

    // Four-instruction behaviors that leave after one pass.
    function logic [511:0] workload_window();
      case (random_below(4))
        0: return window(main_sid(8'(8'h20 + random_below(16))), some_segments_left(), some_hop_limit(), random128());
        1: return window(main_sid(8'(8'h30 + random_below(8))), some_segments_left(), some_hop_limit(), random128());
        2: return window(main_sid(8'h01), some_segments_left(), some_hop_limit(), transit_address());
        default: return window(main_sid(8'(8'h38 + random_below(4))), some_segments_left(), some_hop_limit(), random128());
      endcase
    endfunction

    // Header fields varied at random around a kind, for the random runs.
    function logic [511:0] varied_window();
      logic [511:0] value = behavior_window(random_below(KINDS));
      if (chance(15))
        value[455:448] = 8'(random_below(4));
      if (chance(15))
        value[167:160] = 8'(random_below(3));
      if (chance(10))
        value[175:168] = 8'(random_below(6));
      if (chance(10))
        value[191:184] = chance(50) ? 8'd4 : 8'd41;
      if (chance(10))
        value = inconsistent(value);
      return value;
    endfunction

  endclass

endpackage

module tuatara_npe_tb;

  import npe_model_pkg::*;
  import npe_stimulus_pkg::*;

  // REGISTER MAP
  localparam logic [15:0] ADDRESS_CTRL = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0004;
  localparam logic [15:0] ADDRESS_VERSION = 16'h0008;
  localparam logic [15:0] ADDRESS_LOCATORS = 16'h000C;
  localparam logic [15:0] ADDRESS_SRCADDR = 16'h0010;
  localparam logic [15:0] ADDRESS_LOCATOR = 16'h0100;
  localparam logic [15:0] ADDRESS_FUNCTION = 16'h4000;
  localparam logic [15:0] ADDRESS_UCODE = 16'h8000;
  localparam logic [15:0] ADDRESS_ADJACENCY = 16'h9000;
  localparam logic [15:0] ADDRESS_POLICY = 16'hA000;
  localparam logic [31:0] VERSION_BASE = 32'h4E50_0100;
  localparam logic [31:0] VERSION_ECO = 32'h4E50_0101;

  localparam int RESP_OKAY = 0;
  localparam int RESP_SLVERR = 2;
  localparam int RESP_DECERR = 3;
  localparam int RESP_LOST = -1;

  // SPARE ENTRIES
  localparam int SPARE_FUNCTION = 1900;
  localparam int SPARE_ADJACENCY = 200;
  localparam int SPARE_POLICY = 200;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_clk_en = 1'b0;
  logic hdr_valid = 1'b0;
  logic hdr_ready;
  logic [511:0] hdr_window = '0;
  logic [63:0] hdr_meta = '0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [511:0] res_window;
  logic [31:0] res_desc;
  logic [95:0] res_fwd;
  logic [63:0] res_meta;
  logic s_axi_aresetn = 1'b0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  tuatara_npe dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_clk_en(axi_clk_en),
    .hdr_valid(hdr_valid),
    .hdr_ready(hdr_ready),
    .hdr_window(hdr_window),
    .hdr_meta(hdr_meta),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_window(res_window),
    .res_desc(res_desc),
    .res_fwd(res_fwd),
    .res_meta(res_meta),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN STATE
  string test_name;
  int seed;
  real period_ns;
  int failures = 0;
  longint edge_number = 0;            // clk rising edges since time zero
  npe_stimulus stimulus;
  npe_model model;
  npe_model variant;                  // second acceptable table state while an entry flips
  int variant_hits [2];
  logic [63:0] ucode_image [256];
  int locator_count = 16;
  int spare_locator = 12;             // the highest entry when fewer than 13 are built
  bit eco_revision = 1'b0;            // the block is tuatara_npe_eco
  logic [31:0] version_value = VERSION_BASE;

  typedef class npe_directed;
  npe_directed directed;
  typedef class npe_reserve;
  npe_reserve reserve_runs;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at %0.3f ns, edge %0d: %s", $realtime, edge_number, message);
    $error("%s", message);
  endfunction

  // RANDOM NUMBERS
  function automatic longint unsigned random64();
    return stimulus.random64();
  endfunction

  function automatic int random_below(int limit);
    return stimulus.random_below(limit);
  endfunction

  function automatic bit chance(int percent);
    return stimulus.chance(percent);
  endfunction

  function automatic logic [127:0] random128();
    return stimulus.random128();
  endfunction

  // CLOCK AND AXI PHASE
  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    period_ps = int'(period_ns * 1000.0 + 0.5);
    forever begin
      #((period_ps - period_ps / 2) / 1000.0) clk = 1'b1;
      #((period_ps / 2) / 1000.0) clk = 1'b0;
    end
  end

  // The clock controller divides clk by two, and axi_clk_en is high in the cycle that ends on
  // a rising edge of its AXI clock. It runs through both resets.
  always @(negedge clk)
    axi_clk_en <= ~axi_clk_en;

  logic chip_axi_clk = 1'b0;
  always @(posedge clk)
    chip_axi_clk <= axi_clk_en;

  task automatic next_cycle();
    @(negedge clk);
  endtask

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Returns just after an AXI edge, where AXI inputs may change.
  task automatic next_axi_cycle();
    do
      @(negedge clk);
    while (!chip_axi_clk);
  endtask

  // HEADERS AND EXPECTED RESULTS
  typedef struct {
    logic [511:0] window;
    logic [63:0] meta;
  } header_t;

  typedef struct {
    logic [511:0] received;
    npe_result_t first;
    npe_result_t second;
    int candidates;
    longint accept_edge;
    longint order;
    bit parked;                       // taken while both lanes were held, so it cannot recirculate
    bit worked;                       // the expected result was given by the test, not the model
    string name;
  } expectation_t;

  header_t header_queue [$];
  expectation_t expected [logic [63:0]];
  npe_result_t own_results [logic [63:0]];   // expected results that npe_model cannot give
  string case_names [logic [63:0]];
  longint delivery_edge_of [logic [63:0]];
  longint meta_counter = 0;
  longint headers_accepted = 0;
  longint results_delivered = 0;
  longint headers_lost = 0;
  longint last_delivered_order = -1;
  longint delivery_edges [$];
  longint last_accept_edge = 0;
  longint last_result_rise_edge = 0;
  int offer_percent = 100;
  int ready_percent = 100;
  bit ready_toggle = 1'b0;
  bit check_order = 1'b0;
  bit progress_watch = 1'b1;
  bit held_clean = 1'b0;              // both lanes held since a moment with no chained header in flight
  int action_count [16];
  int pass_count [4];
  int drop_code_count [256];

  function automatic logic [63:0] next_meta();
    meta_counter++;
    return {32'(random64()), 32'(meta_counter)};
  endfunction

  function automatic void queue_header(logic [511:0] window, logic [63:0] meta = next_meta());
    header_t header;
    header.window = window;
    header.meta = meta;
    header_queue.push_back(header);
  endfunction

  function automatic void expect_result(header_t header);
    expectation_t expectation;
    expectation.received = header.window;
    expectation.candidates = 1;
    expectation.worked = own_results.exists(header.meta);
    expectation.name = "";
    if (case_names.exists(header.meta)) begin
      expectation.name = case_names[header.meta];
      case_names.delete(header.meta);
    end
    if (own_results.exists(header.meta)) begin
      expectation.first = own_results[header.meta];
      own_results.delete(header.meta);
    end else begin
      expectation.first = model.run(header.window, header.meta);
    end
    if (model.problem != "") begin
      fail({"test setup: ", model.problem});
      model.problem = "";
    end
    if (variant != null) begin
      expectation.second = variant.run(header.window, header.meta);
      expectation.candidates = 2;
    end
    expectation.accept_edge = edge_number;
    expectation.order = headers_accepted;
    expectation.parked = held_clean;
    if (expected.exists(header.meta))
      fail($sformatf("test setup: metadata %h is already in flight", header.meta));
    expected[header.meta] = expectation;
  endfunction

  function automatic void check_result();
    npe_result_t seen;
    expectation_t expectation;
    string source;
    seen.window = res_window;
    seen.desc = res_desc;
    seen.fwd = res_fwd;
    seen.meta = res_meta;
    if (!expected.exists(res_meta)) begin
      fail($sformatf("result with metadata %h matches no header in flight: %s", res_meta, describe_result(seen)));
      return;
    end
    expectation = expected[res_meta];
    expected.delete(res_meta);
    results_delivered++;
    delivery_edges.push_back(edge_number);
    delivery_edge_of[res_meta] = edge_number;
    action_count[seen.fwd[95:92]]++;
    pass_count[seen.desc[26:25]]++;
    if (seen.fwd[95:92] == ACTION_DROP || seen.fwd[95:92] == ACTION_REPARSE)
      drop_code_count[seen.fwd[91:84]]++;

    if (seen == expectation.first) begin
      variant_hits[0]++;
    end else if (expectation.candidates == 2 && seen == expectation.second) begin
      variant_hits[1]++;
    end else begin
      $display("  expected %s", describe_result(expectation.first));
      if (expectation.candidates == 2)
        $display("  or       %s", describe_result(expectation.second));
      $display("  seen     %s", describe_result(seen));
      $display("  header   %h", expectation.received);
      if (seen.window != expectation.first.window)
        $display("  window expected %h\n         seen     %h", expectation.first.window, seen.window);
      source = expectation.worked ? "worked result" : "model";
      if (expectation.name != "")
        source = {source, ": ", expectation.name};
      fail($sformatf("result for metadata %h (header taken at edge %0d) differs from the %s", res_meta, expectation.accept_edge,
                     source));
    end

    if (check_order) begin
      if (expectation.order < last_delivered_order)
        fail($sformatf("result for metadata %h left ahead of an older header on the same lane", res_meta));
    end
    last_delivered_order = expectation.order;
  endfunction

  // CORE PORT DRIVER
  // Inputs change at the falling edge, so every simulator samples them clear of the rising edge.
  // The reserve runs place headers and res_ready at given edges; other runs leave both alone.
  longint offer_from_edge = 0;        // first edge at which a header may be offered
  bit res_ready_plan [longint];       // res_ready by edge

  always @(negedge clk) begin
    if (header_queue.size() > 0 && edge_number + 1 >= offer_from_edge && chance(offer_percent)) begin
      hdr_valid = 1'b1;
      hdr_window = header_queue[0].window;
      hdr_meta = header_queue[0].meta;
    end else begin
      hdr_valid = 1'b0;
      hdr_window = {random128(), random128(), random128(), random128()};
      hdr_meta = random64();
    end

    if (res_ready_plan.exists(edge_number + 1))
      res_ready = res_ready_plan[edge_number + 1];
    else if (ready_toggle)
      res_ready = !res_ready;
    else
      res_ready = chance(ready_percent);
  end

  // CORE PORT MONITOR
  bit core_reset_active = 1'b0;
  bit core_reset_seen = 1'b0;
  longint core_reset_edge = -100;
  longint core_reset_axi_edge = -100;
  longint core_release_edge = -100;
  longint first_accept_after_reset = -1;
  bit previous_result_pending = 1'b0;
  npe_result_t previous_result;
  bit previous_res_valid = 1'b0;
  int ready_cycles_without_result = 0;
  bit over_credit_reported = 1'b0;

  function automatic void monitor_core();
    bit header_taken;
    bit result_taken;
    bit reset_starts;
    npe_result_t now;
    header_t header;

    header_taken = hdr_valid && hdr_ready;
    result_taken = res_valid && res_ready;
    now.window = res_window;
    now.desc = res_desc;
    now.fwd = res_fwd;
    now.meta = res_meta;
    reset_starts = !rst_n && !core_reset_active;

    if (core_reset_seen && edge_number > core_reset_edge && ($isunknown(hdr_ready) || $isunknown(res_valid)))
      fail("hdr_ready or res_valid is unknown");

    // reset edge table
    if (core_reset_seen) begin
      if ((core_reset_active || edge_number <= core_release_edge + 2) && edge_number > core_reset_edge) begin
        if (hdr_ready)
          fail($sformatf("hdr_ready high %0d edges after the core reset started", edge_number - core_reset_edge));
        if (res_valid)
          fail($sformatf("res_valid high %0d edges after the core reset started", edge_number - core_reset_edge));
      end
      if (!core_reset_active && edge_number == core_release_edge + 3 && !hdr_ready && rst_n)
        fail("hdr_ready did not rise two edges after the core reset released");
    end

    // held result
    if (previous_result_pending) begin
      if (!res_valid)
        fail("res_valid fell before its result was taken");
      else if (now != previous_result)
        fail("result data changed while res_valid was held");
    end
    previous_result_pending = res_valid && !res_ready && rst_n;
    previous_result = now;
    if (res_valid && !previous_res_valid)
      last_result_rise_edge = edge_number - 1;
    previous_res_valid = res_valid;

    // transfers
    if (result_taken)
      check_result();

    if (header_taken) begin
      if (header_queue.size() == 0) begin
        fail("hdr_ready taken with no header queued");
      end else begin
        header = header_queue.pop_front();
        if (header.meta !== hdr_meta)
          fail("test setup: offered header is not the queue head");
        last_accept_edge = edge_number;
        if (reset_starts) begin
          headers_lost++;
        end else begin
          expect_result(header);
          headers_accepted++;
        end
      end
    end

    if (reset_starts) begin
      core_reset_active = 1'b1;
      core_reset_seen = 1'b1;
      core_reset_edge = edge_number;
      core_reset_axi_edge = axi_clk_en ? edge_number : edge_number + 1;
      headers_lost += expected.size();
      expected.delete();
      model.source_address = '0;
      if (variant != null)
        variant.source_address = '0;
      ready_cycles_without_result = 0;
    end else if (rst_n && core_reset_active) begin
      core_reset_active = 1'b0;
      core_release_edge = edge_number;
      first_accept_after_reset = -1;
    end

    // credits
    if (expected.size() > 64 && !over_credit_reported) begin
      fail($sformatf("%0d headers are in the block", expected.size()));
      over_credit_reported = 1'b1;
    end

    // progress
    if (result_taken || expected.size() == 0 || !progress_watch || core_reset_active)
      ready_cycles_without_result = 0;
    else if (res_ready)
      ready_cycles_without_result++;
    if (ready_cycles_without_result > 1500) begin
      fail($sformatf("no result for 1500 ready cycles with %0d headers in the block", expected.size()));
      ready_cycles_without_result = 0;
    end
  endfunction

  // AXI MONITOR
  typedef struct {
    bit write;
    logic [15:0] address;
    longint accept_edge;
    bit storm;
    logic [31:0] storm_data;
  } access_t;

  typedef struct {
    int response;
    logic [31:0] data;
  } response_t;

  access_t axi_pending [$];
  response_t write_responses [$];
  response_t read_responses [$];
  longint write_accepts = 0;
  longint read_accepts = 0;
  longint last_write_accept_edge = 0;
  longint axi_epoch = 0;
  bit axi_reset_active = 1'b0;
  bit axi_reset_seen = 1'b0;
  longint axi_reset_edge = -100;
  longint axi_release_edge = -100;
  longint previous_axi_clk_edge = 0;
  longint b_offer_edge = 0;
  longint r_offer_edge = 0;
  bit previous_bvalid = 1'b0;
  bit previous_rvalid = 1'b0;
  bit storm_active = 1'b0;
  logic [31:0] storm_read_data = VERSION_BASE;
  logic [40:0] axi_outputs_before = '0;
  bit previous_edge_axi = 1'b0;
  int storm_responses = 0;
  longint answer_edges = 0;           // address to response of the last access answered

  function automatic void check_response(access_t access, int response, logic [31:0] data, longint offer_edge);
    bit reset_between;
    reset_between = access.accept_edge <= core_reset_axi_edge && offer_edge > core_reset_edge;
    if (reset_between) begin
      if (response != RESP_SLVERR)
        fail($sformatf("access to %h taken before the core reset at edge %0d answered %0d after it, not SLVERR",
                       access.address, core_reset_edge, response));
      if (!access.write && data != '0)
        fail($sformatf("read of %h cut by the core reset returned %h, not zero", access.address, data));
    end else if (access.storm) begin
      if (response != RESP_OKAY)
        fail($sformatf("storm access to %h answered %0d", access.address, response));
      if (!access.write && data != access.storm_data)
        fail($sformatf("storm read of %h returned %h, expected %h", access.address, data, access.storm_data));
    end
  endfunction

  function automatic void monitor_axi();
    logic [40:0] outputs_now;
    bit write_taken;
    bit read_taken;
    bit b_taken;
    bit r_taken;
    response_t response;
    access_t access;

    outputs_now = {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_bresp, s_axi_rvalid, s_axi_rresp, s_axi_rdata};
    if (axi_reset_seen && edge_number > axi_reset_edge + 4 && outputs_now !== axi_outputs_before && !previous_edge_axi)
      fail($sformatf("AXI outputs changed at clk edge %0d, which is not an edge of the AXI clock", edge_number - 1));
    axi_outputs_before = outputs_now;
    previous_edge_axi = axi_clk_en;
    if (!axi_clk_en)
      return;

    if (axi_reset_seen && edge_number > axi_reset_edge + 4 &&
        $isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
      fail("an AXI ready or valid output is unknown");

    write_taken = s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready;
    read_taken = s_axi_arvalid && s_axi_arready;
    b_taken = s_axi_bvalid && s_axi_bready;
    r_taken = s_axi_rvalid && s_axi_rready;
    if (s_axi_bvalid && !previous_bvalid)
      b_offer_edge = previous_axi_clk_edge;
    if (s_axi_rvalid && !previous_rvalid)
      r_offer_edge = previous_axi_clk_edge;
    previous_bvalid = s_axi_bvalid;
    previous_rvalid = s_axi_rvalid;
    previous_axi_clk_edge = edge_number;

    if (axi_reset_seen && s_axi_awready !== s_axi_wready)
      fail("awready and wready differ");
    if (axi_reset_seen && s_axi_awready && !(s_axi_awvalid && s_axi_wvalid))
      fail("awready is high without both write channels valid");

    // slave reset edge table
    if (!s_axi_aresetn && !axi_reset_active) begin
      axi_reset_active = 1'b1;
      axi_reset_seen = 1'b1;
      axi_reset_edge = edge_number;
      axi_epoch++;
      axi_pending.delete();
      return;
    end
    if (s_axi_aresetn && axi_reset_active) begin
      axi_reset_active = 1'b0;
      axi_release_edge = edge_number;
      first_accept_after_reset = -1;
    end
    if (axi_reset_seen && edge_number > axi_reset_edge && (axi_reset_active || edge_number <= axi_release_edge + 2)) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
        fail($sformatf("AXI ready or valid high %0d AXI edges into the slave reset", (edge_number - axi_reset_edge) / 2));
      return;
    end
    if (!axi_reset_seen)
      return;

    // responses
    if (b_taken) begin
      if (axi_pending.size() == 0 || !axi_pending[0].write) begin
        fail("write response with no write outstanding");
      end else begin
        access = axi_pending.pop_front();
        check_response(access, int'(s_axi_bresp), '0, b_offer_edge);
        answer_edges = b_offer_edge - access.accept_edge;
        response.response = int'(s_axi_bresp);
        response.data = '0;
        if (access.storm)
          storm_responses++;
        else
          write_responses.push_back(response);
      end
    end
    if (r_taken) begin
      if (axi_pending.size() == 0 || axi_pending[0].write) begin
        fail("read response with no read outstanding");
      end else begin
        access = axi_pending.pop_front();
        check_response(access, int'(s_axi_rresp), s_axi_rdata, r_offer_edge);
        answer_edges = r_offer_edge - access.accept_edge;
        response.response = int'(s_axi_rresp);
        response.data = s_axi_rdata;
        if (access.storm)
          storm_responses++;
        else
          read_responses.push_back(response);
      end
    end

    // addresses
    if (write_taken && read_taken)
      fail("a read and a write were taken at one AXI edge");
    if ((write_taken || read_taken) && axi_pending.size() != 0)
      fail("an address was taken while another access was unanswered");
    if ((write_taken || read_taken) && core_reset_seen && edge_number > core_reset_axi_edge &&
        (core_reset_active || edge_number <= core_release_edge + 1))
      fail($sformatf("an AXI address was taken %0d edges into the core reset", edge_number - core_reset_edge));
    if (write_taken || read_taken) begin
      access.write = write_taken;
      access.address = write_taken ? s_axi_awaddr : s_axi_araddr;
      access.accept_edge = edge_number;
      access.storm = storm_active;
      access.storm_data = storm_read_data;
      axi_pending.push_back(access);
      if (first_accept_after_reset < 0)
        first_accept_after_reset = edge_number;
    end
    if (write_taken) begin
      write_accepts++;
      last_write_accept_edge = edge_number;
    end
    if (read_taken)
      read_accepts++;
  endfunction

  // RESERVE MONITOR
  // hdr_ready after every edge against the free credits and the reserve in force. The ports
  // do not show the free FIFO entries, so with no header in flight that can go round again
  // hdr_ready must be high while F is above the reserve, and low while even seven entries
  // more than F would leave none above it. With a reserve of 0 that is exact. A free credit is
  // needed at every edge. CTRL reads and quiet STATUS reads are checked against the same count.
  typedef struct {
    bit offered;
    bit taken;
    bit result;
    bit returned;
    int free;
    int reserve;
    bit ready;                        // hdr_ready after the edge
    bit response;                     // a CTRL write took effect at the edge
  } edge_record_t;

  npe_credit_model credits;
  bit reserve_watch = 1'b0;
  bit recording = 1'b0;
  edge_record_t edge_records [longint];
  bit last_header_taken = 1'b0;
  bit ready_before = 1'b0;
  bit bvalid_before = 1'b0;
  bit rvalid_before = 1'b0;
  bit read_open = 1'b0;
  logic [15:0] read_address = '0;
  longint read_accept_edge = 0;
  longint free_change_edge = 0;
  longint response_edge = -1;         // W of the last CTRL write
  int arm_offer = -1;                 // from the next write taken: headers offered this many edges on
  int arm_results [$];                // and results taken at these edges on
  int max_in_flight = 0;
  longint in_use_edges = 0;
  longint exact_edges = 0;            // edges at which hdr_ready was checked in full
  longint chained_results_in_use = 0;
  longint slave_reset_ready_changes = 0;
  int rises_at_response = 0;
  int falls_at_response = 0;
  int takes_at_response = 0;
  int returns_at_response = 0;
  int strobes_ignored = 0;

  function automatic logic [31:0] ctrl_expected(logic [31:0] holds);
    return eco_revision ? holds | {20'h0, credits.reserve, 8'h0} : holds;
  endfunction

  function automatic bit chained_moving();
    foreach (expected[meta])
      if (!expected[meta].parked && (expected[meta].first.desc[26:25] > 2'd1 ||
                                     (expected[meta].candidates == 2 && expected[meta].second.desc[26:25] > 2'd1)))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit core_reset_covers(longint at);
    return core_reset_seen && at >= core_reset_edge && (core_reset_active || at <= core_release_edge + 2);
  endfunction

  // ready_after is hdr_ready after W, and changed says whether it differs from the edge before.
  function automatic void apply_ctrl_write(bit taken, bit returned, bit changed, bit ready_after);
    logic [3:0] reserve_before = credits.reserve;
    if (!credits.write_strobe[1] && credits.write_data[11:8] != credits.reserve)
      strobes_ignored++;
    credits.write_answered();
    if (changed && credits.reserve != reserve_before) begin
      falls_at_response += int'(!ready_after);
      rises_at_response += int'(ready_after);
    end
    if (credits.reserve != reserve_before && taken)
      takes_at_response++;
    if (credits.reserve != reserve_before && returned)
      returns_at_response++;
    if (credits.holds != 2'b11) begin
      held_clean = 1'b0;
      foreach (expected[meta])
        expected[meta].parked = 1'b0;
    end else if (!held_clean) begin
      held_clean = !chained_moving();
    end
  endfunction

  function automatic void monitor_reserve();
    bit header_taken = hdr_valid && hdr_ready;
    bit result_taken = res_valid && res_ready;
    bit write_taken = s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready;
    bit read_taken = s_axi_arvalid && s_axi_arready;
    bit in_use = credits.reserve_in_use();
    bit response_now = 1'b0;
    longint previous = edge_number - 1;
    edge_record_t record;

    if (!reserve_watch || !core_reset_seen)
      return;

    // responses at the previous edge
    if (s_axi_bvalid && !bvalid_before) begin
      if (s_axi_bresp == 2'd0 && credits.write_pending && !core_reset_covers(previous)) begin
        response_edge = previous;
        apply_ctrl_write(last_header_taken, credits.returned, hdr_ready !== ready_before, hdr_ready === 1'b1);
        if (recording && edge_records.exists(previous))
          edge_records[previous].response = 1'b1;
      end else begin
        credits.write_cancelled();
      end
    end
    bvalid_before = s_axi_bvalid;

    if (s_axi_rvalid && !rvalid_before && read_open) begin
      read_open = 1'b0;
      if (s_axi_rresp == 2'd0 && read_address[15:2] == 14'h0 && s_axi_rdata !== credits.ctrl())
        fail($sformatf("CTRL read taken at edge %0d returned %h, expected %h", read_accept_edge, s_axi_rdata, credits.ctrl()));
      if (s_axi_rresp == 2'd0 && read_address[15:2] == 14'h1 && free_change_edge < read_accept_edge - 2 &&
          s_axi_rdata[14:8] != 7'(credits.free))
        fail($sformatf("STATUS read taken at edge %0d shows %0d free credits, expected %0d", read_accept_edge,
                       s_axi_rdata[14:8], credits.free));
    end
    rvalid_before = s_axi_rvalid;

    // hdr_ready after the previous edge
    if (!core_reset_covers(edge_number)) begin
      if (!credits.credit_left()) begin
        exact_edges++;
        if (hdr_ready !== 1'b0)
          fail($sformatf("hdr_ready %b after edge %0d with no credit free", hdr_ready, previous));
      end else if (!chained_moving() && credits.entries_left()) begin
        exact_edges++;
        if (hdr_ready !== 1'b1)
          fail($sformatf("hdr_ready %b after edge %0d with %0d credits free above a reserve of %0d, nothing to recirculate",
                         hdr_ready, previous, credits.free, credits.reserve));
      end else if (!chained_moving() && credits.entries_spent()) begin
        exact_edges++;
        if (hdr_ready !== 1'b0)
          fail($sformatf("hdr_ready %b after edge %0d with %0d credits free, so at most %0d entries, and a reserve of %0d",
                         hdr_ready, previous, credits.free, credits.free + 7 + int'(credits.credit_due), credits.reserve));
      end
      if (in_use)
        in_use_edges++;
      if (axi_reset_active && hdr_ready !== ready_before)
        slave_reset_ready_changes++;
    end
    if (recording && edge_records.exists(previous)) begin
      edge_records[previous].ready = hdr_ready;
      edge_records[previous].reserve = credits.reserve;
    end

    // addresses taken at this edge
    if (axi_clk_en && !axi_reset_active) begin
      if (write_taken) begin
        credits.write_accepted(s_axi_awaddr, s_axi_wdata, s_axi_wstrb);
        if (arm_offer >= 0)
          offer_from_edge = edge_number + arm_offer;
        foreach (arm_results[k])
          res_ready_plan[edge_number + arm_results[k]] = 1'b1;
        arm_offer = -1;
        arm_results.delete();
      end
      if (read_taken) begin
        read_open = 1'b1;
        read_address = s_axi_araddr;
        read_accept_edge = edge_number;
      end
    end

    // credits at this edge
    if (core_reset_edge == edge_number) begin
      credits.core_reset();
      held_clean = 1'b0;
      free_change_edge = edge_number + 2;
    end else if (!core_reset_covers(edge_number)) begin
      credits.clock(header_taken, result_taken);
      if (header_taken != credits.returned)
        free_change_edge = edge_number;
      if (result_taken && in_use && res_desc[26:25] > 2'd1)
        chained_results_in_use++;
    end
    if (expected.size() > max_in_flight)
      max_in_flight = expected.size();

    // A CTRL write whose response the slave reset withdraws takes effect at the reset edge.
    if (axi_clk_en && axi_reset_edge == edge_number) begin
      read_open = 1'b0;
      if (credits.write_pending) begin
        response_edge = edge_number;
        response_now = 1'b1;
        apply_ctrl_write(header_taken, credits.returned, 1'b0, 1'b0);
      end
    end

    if (recording) begin
      record.offered = hdr_valid;
      record.taken = header_taken;
      record.result = result_taken;
      record.returned = credits.returned;
      record.free = credits.free;
      record.reserve = credits.reserve;
      record.ready = 1'b0;
      record.response = response_now;
      edge_records[edge_number] = record;
    end
    last_header_taken = header_taken;
    ready_before = hdr_ready;
  endfunction

  // PORT DIGEST
  // A fold of every output but rdata, edge by edge, to compare a run between revisions.
  bit digest_on = 1'b0;
  logic [63:0] port_digest = 64'hcbf2_9ce4_8422_2325;

  function automatic void fold_ports();
    logic [767:0] value = '0;
    logic [63:0] folded = '0;
    value[714:0] = {hdr_ready, res_valid, res_valid ? {res_window, res_desc, res_fwd, res_meta} : 704'h0,
                    s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_bvalid ? s_axi_bresp : 2'h0,
                    s_axi_rvalid, s_axi_rvalid ? s_axi_rresp : 2'h0};
    if ($isunknown(value))
      value = '1;
    for (int k = 0; k < 12; k++)
      folded = {folded[62:0], folded[63]} ^ value[64 * k +: 64];
    port_digest = (port_digest ^ folded) * 64'h0000_0100_0000_01b3;
  endfunction

  always @(posedge clk) begin
    edge_number = edge_number + 1;
    monitor_core();
    monitor_axi();
    monitor_reserve();
    if (digest_on)
      fold_ports();
  end

  // AXI MASTER
  // One process serves each channel from a queue, so the tasks that tests call stay small.
  typedef struct {
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int lag;                          // AXI cycles by which wvalid follows awvalid, or leads it when negative
    longint ticket;
  } request_t;

  request_t write_requests [$];
  request_t read_requests [$];
  longint write_tickets = 0;
  longint read_tickets = 0;
  longint writes_served = 0;
  longint reads_served = 0;
  int write_result [longint];
  int read_result [longint];
  logic [31:0] read_result_data [longint];
  bit write_busy = 1'b0;
  bit read_busy = 1'b0;
  bit storm_requested = 1'b0;
  int axi_ready_percent = 100;

  always @(negedge clk)
    if (chip_axi_clk && !storm_active) begin
      s_axi_bready = chance(axi_ready_percent);
      s_axi_rready = chance(axi_ready_percent);
    end

  initial begin
    request_t request;
    longint start;
    longint epoch;
    int waited;
    response_t answer;
    forever begin
      next_axi_cycle();
      if (write_requests.size() != 0 && !storm_requested) begin
        write_busy = 1'b1;
        request = write_requests.pop_front();
        start = write_accepts;
        epoch = axi_epoch;
        s_axi_awaddr = request.address;
        s_axi_wdata = request.data;
        s_axi_wstrb = request.strobe;
        s_axi_awvalid = request.lag >= 0;
        s_axi_wvalid = request.lag <= 0;
        waited = 0;
        while (write_accepts == start && epoch == axi_epoch && waited < 10000) begin
          next_axi_cycle();
          waited++;
          if (waited >= request.lag && waited >= -request.lag) begin
            s_axi_awvalid = 1'b1;
            s_axi_wvalid = 1'b1;
          end
        end
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_awaddr = 16'(random64());
        s_axi_wdata = 32'(random64());
        while (write_responses.size() == 0 && epoch == axi_epoch && waited < 10000) begin
          next_axi_cycle();
          waited++;
        end
        if (waited >= 10000)
          fail($sformatf("AXI write to %h not answered", request.address));
        if (write_responses.size() > 0 && epoch == axi_epoch) begin
          answer = write_responses.pop_front();
          write_result[request.ticket] = answer.response;
        end else begin
          write_result[request.ticket] = RESP_LOST;
        end
        writes_served++;
        write_busy = 1'b0;
      end
    end
  end

  initial begin
    request_t request;
    longint start;
    longint epoch;
    int waited;
    response_t answer;
    forever begin
      next_axi_cycle();
      if (read_requests.size() != 0 && !storm_requested) begin
        read_busy = 1'b1;
        request = read_requests.pop_front();
        start = read_accepts;
        epoch = axi_epoch;
        s_axi_araddr = request.address;
        s_axi_arvalid = 1'b1;
        waited = 0;
        while (read_accepts == start && epoch == axi_epoch && waited < 20000) begin
          next_cycle();
          waited++;
        end
        s_axi_arvalid = 1'b0;
        s_axi_araddr = 16'(random64());
        while (read_responses.size() == 0 && epoch == axi_epoch && waited < 20000) begin
          next_cycle();
          waited++;
        end
        if (waited >= 20000)
          fail($sformatf("AXI read of %h not answered", request.address));
        if (read_responses.size() > 0 && epoch == axi_epoch) begin
          answer = read_responses.pop_front();
          read_result[request.ticket] = answer.response;
          read_result_data[request.ticket] = answer.data;
        end else begin
          read_result[request.ticket] = RESP_LOST;
          read_result_data[request.ticket] = '0;
        end
        reads_served++;
        read_busy = 1'b0;
      end
    end
  end

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe, output int response,
                           input int lag = 0);
    request_t request;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.lag = lag;
    request.ticket = write_tickets++;
    write_requests.push_back(request);
    while (writes_served <= request.ticket)
      next_cycle();
    response = write_result[request.ticket];
    write_result.delete(request.ticket);
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output int response);
    request_t request;
    request.address = address;
    request.data = '0;
    request.strobe = '0;
    request.lag = 0;
    request.ticket = read_tickets++;
    read_requests.push_back(request);
    while (reads_served <= request.ticket)
      next_cycle();
    response = read_result[request.ticket];
    data = read_result_data[request.ticket];
    read_result.delete(request.ticket);
    read_result_data.delete(request.ticket);
  endtask

  task automatic write_expect(logic [15:0] address, logic [31:0] data, int expected_response = RESP_OKAY, logic [3:0] strobe = 4'hf);
    int response;
    axi_write(address, data, strobe, response);
    if (response != expected_response)
      fail($sformatf("write of %h to %h answered %0d, expected %0d", data, address, response, expected_response));
  endtask

  task automatic read_expect(logic [15:0] address, logic [31:0] data, int expected_response = RESP_OKAY);
    int response;
    logic [31:0] seen;
    axi_read(address, seen, response);
    if (response != expected_response)
      fail($sformatf("read of %h answered %0d, expected %0d", address, response, expected_response));
    else if (response == RESP_OKAY && seen !== data)
      fail($sformatf("read of %h returned %h, expected %h", address, seen, data));
    else if (response == RESP_DECERR && seen !== '0)
      fail($sformatf("read of unmapped %h returned %h, not zero", address, seen));
  endtask

  task automatic read_value(logic [15:0] address, output logic [31:0] data);
    int response;
    axi_read(address, data, response);
    if (response != RESP_OKAY)
      fail($sformatf("read of %h answered %0d", address, response));
  endtask

  // TABLE WRITES
  // The model takes each entry when its highest word has been answered.
  function automatic logic [15:0] locator_address(int n, int word);
    return ADDRESS_LOCATOR + 16'(16 * n + 4 * word);
  endfunction

  function automatic logic [15:0] function_address(int index, int word);
    return ADDRESS_FUNCTION + 16'(8 * index + 4 * word);
  endfunction

  function automatic logic [15:0] adjacency_address(int index, int word);
    return ADDRESS_ADJACENCY + 16'(8 * index + 4 * word);
  endfunction

  function automatic logic [15:0] policy_address(int index, int word);
    return ADDRESS_POLICY + 16'(32 * index + 4 * word);
  endfunction

  function automatic logic [15:0] ucode_address(int lane, int index, int word);
    return ADDRESS_UCODE + 16'(2048 * lane + 8 * index + 4 * word);
  endfunction

  function automatic logic [31:0] locator_word2(int length, int fbits, int base, bit valid);
    return {valid, 4'b0, 11'(base), 4'b0, 4'(fbits), 1'b0, 7'(length)};
  endfunction

  task automatic write_locator(int n, logic [63:0] prefix, int length, int fbits, int base, bit valid);
    logic [31:0] word2 = locator_word2(length, fbits, base, valid);
    write_expect(locator_address(n, 0), prefix[31:0]);
    write_expect(locator_address(n, 1), prefix[63:32]);
    write_expect(locator_address(n, 2), word2);
    model.set_locator_words(n, prefix[31:0], prefix[63:32], word2);
    if (variant != null)
      variant.set_locator_words(n, prefix[31:0], prefix[63:32], word2);
  endtask

  task automatic write_function(int index, logic [38:0] entry);
    write_expect(function_address(index, 0), entry[31:0]);
    write_expect(function_address(index, 1), {25'h0, entry[38:32]});
    model.set_function(index, entry);
    if (variant != null)
      variant.set_function(index, entry);
  endtask

  task automatic write_adjacency(int index, logic [63:0] entry);
    write_expect(adjacency_address(index, 0), entry[31:0]);
    write_expect(adjacency_address(index, 1), entry[63:32]);
    model.set_adjacency(index, entry);
    if (variant != null)
      variant.set_adjacency(index, entry);
  endtask

  task automatic write_policy(int index, logic [255:0] entry);
    for (int k = 0; k < 8; k++)
      write_expect(policy_address(index, k), entry[32 * k +: 32]);
    model.set_policy(index, entry);
    if (variant != null)
      variant.set_policy(index, entry);
  endtask

  task automatic write_source_address(logic [127:0] address);
    for (int k = 0; k < 4; k++)
      write_expect(ADDRESS_SRCADDR + 16'(4 * k), address[32 * k +: 32]);
    model.source_address = address;
    if (variant != null)
      variant.source_address = address;
  endtask

  // TABLE READ-BACK
  task automatic check_locator(int n);
    for (int k = 0; k < 4; k++)
      read_expect(locator_address(n, k), model.locator_word(n, k));
  endtask

  task automatic check_function(int index);
    read_expect(function_address(index, 0), model.function_table[index][31:0]);
    read_expect(function_address(index, 1), {25'h0, model.function_table[index][38:32]});
  endtask

  task automatic check_adjacency(int index);
    read_expect(adjacency_address(index, 0), model.adjacency_table[index][31:0]);
    read_expect(adjacency_address(index, 1), model.adjacency_table[index][63:32]);
  endtask

  task automatic check_policy(int index);
    for (int k = 0; k < 8; k++)
      read_expect(policy_address(index, k), model.policy_table[index][32 * k +: 32]);
  endtask

  task automatic check_source_address();
    for (int k = 0; k < 4; k++)
      read_expect(ADDRESS_SRCADDR + 16'(4 * k), model.source_address[32 * k +: 32]);
  endtask

  task automatic check_ucode(int lane, int index, logic [63:0] word);
    read_expect(ucode_address(lane, index, 0), word[31:0]);
    read_expect(ucode_address(lane, index, 1), word[63:32]);
  endtask

  // LANE CONTROL
  task automatic wait_lanes_idle(logic [1:0] lanes);
    logic [31:0] status;
    int polls = 0;
    do begin
      read_value(ADDRESS_STATUS, status);
      polls++;
    end while ((status[1:0] & lanes) != lanes && polls < 200);
    if (polls >= 200)
      fail($sformatf("lanes %b never showed idle", lanes));
  endtask

  task automatic load_ucode();
    write_expect(ADDRESS_CTRL, 32'h3);
    wait_lanes_idle(2'b11);
    for (int lane = 0; lane < 2; lane++)
      for (int i = 0; i < 256; i++) begin
        write_expect(ucode_address(lane, i, 0), ucode_image[i][31:0]);
        write_expect(ucode_address(lane, i, 1), ucode_image[i][63:32]);
      end
    write_expect(ADDRESS_CTRL, 32'h0);
  endtask

  // FUNCTION ENTRIES
  function automatic logic [38:0] entry(logic [3:0] behavior, logic [31:0] argument, bit flavor = 1'b0, bit valid = 1'b1);
    return {valid, behavior, flavor, 1'b0, argument};
  endfunction

  function automatic logic [255:0] policy(logic [127:0] sid1, logic [127:0] sid2);
    return {sid1, sid2};
  endfunction

  // STANDARD CONFIGURATION
  // Locators by number: prefix, then length, fbits, base and valid.
  logic [63:0] locator_prefixes [12] = '{
    {MAIN_BLOCK, 16'h0}, {CSID_BLOCK, 16'h0011}, {CSID_BLOCK, 16'h0012}, {CSID_BLOCK, 16'h0013},
    {CSID_BLOCK, 16'h0014}, {CSID_BLOCK, 16'h0015}, 64'h2001_0db8_00b0_0000, 64'h2001_0db8_00b0_0000,
    64'h2001_0db8_00d0_0000, 64'h2001_0db8_00e0_0001, 64'h2001_0db8_0000_0000, 64'h8000_0000_0000_0000
  };
  int locator_plan [12][4] = '{
    '{48, 8, 'h100, 1}, '{64, 0, 'h010, 1}, '{64, 0, 'h011, 1}, '{64, 0, 'h012, 1},
    '{64, 0, 'h013, 1}, '{64, 0, 'h014, 1}, '{48, 4, 'h200, 0}, '{48, 4, 'h210, 1},
    '{48, 2, 'h401, 1}, '{64, 11, 'h000, 1}, '{32, 11, 'h000, 1}, '{1, 3, 'h300, 1}
  };
  int adjacency_list [11] = '{3, 7, 8, 9, 10, 11, 12, 20, 30, 'h33, 255};

  task automatic configure_tables();
    write_source_address(128'h2001_0db8_0fff_0000_0000_0000_0000_0001);

    stimulus.plan_high_locators(locator_count, 0);
    for (int n = 0; n < locator_count; n++)
      if (n < 12 && n != spare_locator)
        write_locator(n, locator_prefixes[n], locator_plan[n][0], locator_plan[n][1], locator_plan[n][2], locator_plan[n][3] != 0);
      else if (n >= stimulus.high_first)
        write_locator(n, stimulus.high_prefix[n], stimulus.high_length[n], 0, stimulus.high_base[n], 1'b1);
      else
        write_locator(n, random64(), 1 + random_below(64), random_below(12), random_below(2048), 1'b0);
    for (int n = stimulus.high_first; n <= stimulus.high_last; n++) begin
      write_function('h7ff - n, n % 2 == 1 ? entry(BEHAVIOR_END, 32'h0) : entry(BEHAVIOR_END_X, 32'h80 + n));
      write_function('h040 + n, n % 2 == 1 ? entry(BEHAVIOR_END_X, 32'h80 + n) : entry(BEHAVIOR_END, 32'h0));
      write_adjacency('h80 + n, random64());
    end

    // main locator, function byte after 2001:db8:a0::/48
    write_function('h101, entry(BEHAVIOR_END, 32'h0));
    write_function('h102, entry(BEHAVIOR_END_X, 32'h3));
    write_function('h103, entry(BEHAVIOR_END_T, 32'h0000_1234));
    write_function('h104, entry(BEHAVIOR_END_DT4, 32'ha5a5_0004));
    write_function('h105, entry(BEHAVIOR_END_DT6, 32'h0000_0006));
    write_function('h106, entry(BEHAVIOR_END_DX4, 32'h7));
    write_function('h107, entry(BEHAVIOR_END_DX6, 32'h8));
    write_function('h108, entry(BEHAVIOR_END_B6_ENCAPS_RED, 32'h2));
    write_function('h109, entry(BEHAVIOR_END_B6_ENCAPS_RED, 32'h5));
    write_function('h10a, entry(BEHAVIOR_END_B6_ENCAPS_RED, 32'h6));
    write_function('h10b, entry(BEHAVIOR_END_B6_ENCAPS_RED, 32'h7));
    write_function('h10c, entry(BEHAVIOR_END_B6_ENCAPS_RED, 32'h8));
    write_function('h10d, entry(BEHAVIOR_END_B6_ENCAPS_RED, 32'h9));
    write_function('h110, entry(BEHAVIOR_END_X, 32'h3, 1'b0, 1'b0));
    write_function('h111, entry(4'd0, 32'h0));
    write_function('h112, entry(4'd9, 32'h1));
    write_function('h113, entry(4'd15, 32'hffff_ffff, 1'b1));
    write_function('h114, entry(BEHAVIOR_END, 32'h0, 1'b1));
    write_function('h115, entry(BEHAVIOR_END_X, 32'ha, 1'b1));
    write_function('h116, entry(BEHAVIOR_END_T, 32'h116, 1'b1));
    write_function('h117, entry(BEHAVIOR_END_DT4, 32'h117, 1'b1));
    write_function('h118, entry(BEHAVIOR_END_B6_ENCAPS_RED, 32'h2, 1'b0, 1'b0));
    write_function('h119, entry(BEHAVIOR_END_X, 32'hffff_ff33));
    write_function('h11a, entry(BEHAVIOR_END_T, 32'hffff_ffff));
    write_function('h11b, entry(BEHAVIOR_END_DX6, 32'hff));
    for (int i = 0; i < 16; i++)
      write_function('h120 + i, entry(BEHAVIOR_END_X, 32'h40 + i));
    for (int i = 0; i < 8; i++)
      write_function('h130 + i, entry(BEHAVIOR_END_T, 32'(random64())));
    for (int i = 0; i < 4; i++)
      write_function('h138 + i, entry(BEHAVIOR_END_B6_ENCAPS_RED, 32'(10 + i)));

    // compressed SIDs under fc00:1:2::/48
    write_function('h010, entry(BEHAVIOR_END, 32'h0, 1'b1));
    write_function('h011, entry(BEHAVIOR_END_X, 32'h9, 1'b1));
    write_function('h012, entry(BEHAVIOR_END_T, 32'h77, 1'b1));
    write_function('h013, entry(BEHAVIOR_END, 32'h0, 1'b1));
    write_function('h014, entry(BEHAVIOR_END_DT6, 32'h66));

    // other locators
    write_function('h210, entry(BEHAVIOR_END, 32'h0));
    write_function('h211, entry(BEHAVIOR_END_X, 32'hb));
    write_function('h400, entry(BEHAVIOR_END_T, 32'h400));
    write_function('h401, entry(BEHAVIOR_END_T, 32'h401));
    write_function('h402, entry(BEHAVIOR_END_T, 32'h402));
    write_function('h403, entry(BEHAVIOR_END_T, 32'h403));
    write_function('h55e, entry(BEHAVIOR_END_DX4, 32'h1e));
    write_function('h600, entry(BEHAVIOR_END_X, 32'hc));
    write_function('h0a0, entry(BEHAVIOR_END_T, 32'ha0));
    write_function('h005, entry(BEHAVIOR_END_T, 32'h5));
    write_function('h300, entry(BEHAVIOR_END_T, 32'h300));
    write_function('h301, entry(BEHAVIOR_END, 32'h0));
    write_function('h302, entry(BEHAVIOR_END_DT4, 32'h302));
    write_function('h303, entry(BEHAVIOR_END_B6_ENCAPS_RED, 32'h2));
    write_function('h304, entry(BEHAVIOR_END_X, 32'h14, 1'b0, 1'b0));
    write_function('h305, entry(4'd11, 32'h0));
    write_function('h306, entry(BEHAVIOR_END_DX6, 32'h14));
    write_function('h307, entry(BEHAVIOR_END_X, 32'h14));

    foreach (adjacency_list[i])
      write_adjacency(adjacency_list[i], random64());
    for (int i = 0; i < 16; i++)
      write_adjacency('h40 + i, random64());

    write_policy(2, policy(stimulus.transit_address(), random128()));
    write_policy(5, policy(stimulus.main_sid_exact(8'h02), stimulus.transit_address()));
    write_policy(6, policy(stimulus.main_sid_exact(8'h01), stimulus.main_sid_exact(8'h02)));
    write_policy(7, policy(stimulus.csid(16'h0011, 16'h0014, 16'h0013), random128()));
    write_policy(8, policy(stimulus.main_sid_exact(8'h05), random128()));
    write_policy(9, policy(stimulus.main_sid_exact(8'h08), random128()));
    for (int i = 10; i < 14; i++)
      write_policy(i, policy(stimulus.transit_address(), random128()));
  endtask

  // WAITS
  task automatic wait_drained(int limit = 40000);
    int waited = 0;
    while ((header_queue.size() != 0 || expected.size() != 0) && waited < limit) begin
      next_cycle();
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("block did not drain: %0d queued, %0d in flight", header_queue.size(), expected.size()));
  endtask

  task automatic wait_results(longint count, int limit = 40000);
    int waited = 0;
    while (results_delivered < count && waited < limit) begin
      next_cycle();
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("only %0d of %0d results arrived", results_delivered, count));
  endtask

  task automatic set_ready(int percent, bit toggle = 1'b0);
    ready_toggle = toggle;
    ready_percent = percent;
  endtask

  // RESETS
  task automatic core_reset(int cycles_low);
    rst_n = 1'b0;
    cycles(cycles_low);
    rst_n = 1'b1;
  endtask

  task automatic start_run();
    logic [31:0] value;
    int ucode_words = 0;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    cycles(12);
    next_axi_cycle();
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    cycles(8);

    $readmemh("ucode/npe_ucode.hex", ucode_image);
    foreach (ucode_image[i])
      if (ucode_image[i] != '0)
        ucode_words++;
    if (ucode_words == 0)
      fail("ucode/npe_ucode.hex is missing or empty");

    read_expect(ADDRESS_VERSION, version_value);
    read_value(ADDRESS_LOCATORS, value);
    locator_count = int'(value);
    if (locator_count < 8 || locator_count > MAX_LOCATORS)
      fail($sformatf("LOCATORS reads %0d, outside 8 to %0d", locator_count, MAX_LOCATORS));
    spare_locator = locator_count > 12 ? 12 : locator_count - 1;
    model.locator_count = locator_count;
    load_ucode();
    configure_tables();
  endtask

  task automatic finish_run();
    wait_drained();
    $display("results %0d, headers lost to resets %0d, cycles %0d", results_delivered, headers_lost, edge_number);
    $display("actions DROP %0d FIB6 %0d ADJ %0d FIB4_INNER %0d FIB6_INNER %0d REPARSE %0d",
             action_count[0], action_count[1], action_count[2], action_count[3], action_count[4], action_count[5]);
    $display("passes 1: %0d, 2: %0d, 3: %0d", pass_count[1], pass_count[2], pass_count[3]);
    $display("drop codes 1 to 8: %0d %0d %0d %0d %0d %0d %0d %0d, reparse codes 16 and 17: %0d %0d",
             drop_code_count[1], drop_code_count[2], drop_code_count[3], drop_code_count[4], drop_code_count[5],
             drop_code_count[6], drop_code_count[7], drop_code_count[8], drop_code_count[16], drop_code_count[17]);
    if (reserve_watch)
      $display("hdr_ready checked in full at %0d edges; reserve in use at %0d, %0d chained results taken meanwhile, at most %0d headers in flight",
               exact_edges, in_use_edges, chained_results_in_use, max_in_flight);
    if (digest_on)
      $display("port digest %h", port_digest);
    $display("FIGURE cycles %0d", edge_number);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d failures", failures);
    $finish;
  endtask

  // RUNS
  task automatic run_workload();
    longint first;
    longint last;
    int count = 2400;
    int skip = 200;
    int base = int'(results_delivered);
    real throughput;

    for (int i = 0; i < count; i++)
      queue_header(stimulus.workload_window());
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    wait_results(results_delivered + count);
    $display("FIGURE workload_end_ns %0.1f", $realtime);

    first = delivery_edges[base + skip];
    last = delivery_edges[base + count - 1];
    throughput = real'(count - 1 - skip) / (real'(last - first) * period_ns) * 1000.0;
    $display("steady rate: %0d results in %0d cycles", count - 1 - skip, last - first);
    $display("FIGURE throughput_mpps %0.1f", throughput);

    // idle stretch for the idle-power ratio: clock running, no headers, AXI quiet
    cycles(20);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    cycles(900);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
  endtask

  task automatic measure_latency(logic [511:0] value, string name, output int latency);
    wait_drained();
    cycles(30);
    queue_header(value);
    wait_drained();
    latency = int'(last_result_rise_edge - last_accept_edge + 1);
    $display("latency of %s: %0d edges", name, latency);
  endtask

  task automatic run_latency();
    int latency;
    int latency_end_x;
    measure_latency(stimulus.behavior_window(3), "End.X", latency_end_x);
    measure_latency(stimulus.behavior_window(0), "End", latency);
    measure_latency(stimulus.behavior_window(4), "End.T", latency);
    measure_latency(stimulus.behavior_window(20), "End.B6.Encaps.Red", latency);
    measure_latency(stimulus.behavior_window(15), "End.DT6", latency);
    measure_latency(stimulus.behavior_window(39), "transit", latency);
    measure_latency(stimulus.behavior_window(24), "End.B6.Encaps.Red then End.X", latency);
    $display("FIGURE latency_cycles %0d", latency_end_x);
  endtask

  int spot_checks [24][4] = '{
    '{0, ACTION_FIB6, 0, 1}, '{1, ACTION_REPARSE, 16, 2}, '{2, ACTION_REPARSE, 16, 3}, '{5, ACTION_DROP, 2, 1},
    '{6, ACTION_DROP, 4, 1}, '{11, ACTION_FIB4_INNER, 0, 1}, '{24, ACTION_ADJ, 0, 2}, '{25, ACTION_DROP, 3, 2},
    '{26, ACTION_REPARSE, 16, 3}, '{27, ACTION_DROP, 6, 3}, '{28, ACTION_DROP, 5, 2}, '{29, ACTION_REPARSE, 17, 2},
    '{30, ACTION_DROP, 6, 3}, '{31, ACTION_FIB6_INNER, 0, 2}, '{34, ACTION_FIB6, 0, 1}, '{39, ACTION_FIB6, 0, 1},
    '{40, ACTION_DROP, 1, 1}, '{44, ACTION_DROP, 7, 1}, '{55, ACTION_FIB6_INNER, 0, 2}, '{56, ACTION_REPARSE, 17, 2},
    '{60, ACTION_FIB6, 0, 1}, '{71, ACTION_DROP, 8, 1}, '{72, ACTION_DROP, 8, 1}, '{74, ACTION_DROP, 8, 1}
  };

  task automatic run_behaviors();
    // model spot checks against hand-worked outcomes: kind, action, code, passes
    foreach (spot_checks[i])
      spot_check(spot_checks[i][0], 4'(spot_checks[i][1]), spot_checks[i][2], spot_checks[i][3]);

    directed.srh_checks();

    // one at a time
    for (int kind = 0; kind < KINDS; kind++) begin
      queue_header(stimulus.behavior_window(kind));
      wait_drained();
    end

    // chained header with every metadata bit set
    queue_header(stimulus.behavior_window(24), '1);
    queue_header(stimulus.behavior_window(27), '0);
    wait_drained();

    // every kind streamed, twice, with stalls on both sides
    offer_percent = 70;
    set_ready(60);
    for (int round = 0; round < 2; round++)
      for (int kind = 0; kind < KINDS; kind++)
        queue_header(stimulus.behavior_window(kind));
    wait_drained();
    offer_percent = 100;
    set_ready(100);
    for (int kind = 0; kind < KINDS; kind++)
      queue_header(stimulus.behavior_window(kind));
    wait_drained();

    // high locators at both plans of length and base
    for (int plan = 1; plan >= 0; plan--) begin
      replan_high_locators(plan);
      for (int i = 0; i < 240; i++)
        queue_header(stimulus.behavior_window(69 + i % 2));
      wait_drained();
    end
  endtask

  task automatic replan_high_locators(int plan);
    stimulus.plan_high_locators(locator_count, plan);
    for (int n = stimulus.high_first; n <= stimulus.high_last; n++)
      write_locator(n, stimulus.high_prefix[n], stimulus.high_length[n], 0, stimulus.high_base[n], 1'b1);
  endtask

  task automatic spot_check(int kind, logic [3:0] action, int code, int passes);
    npe_result_t result = model.run(stimulus.behavior_window(kind), '0);
    if (result.fwd[95:92] != action || result.fwd[91:84] != 8'(code) || result.desc[26:25] != 2'(passes))
      fail($sformatf("test setup: model gives %s for kind %0d", describe_result(result), kind));
  endtask

  task automatic run_lane();
    longint first;
    for (int lane = 0; lane < 2; lane++) begin
      write_expect(ADDRESS_CTRL, lane == 0 ? 32'h2 : 32'h1);
      check_order = 1'b1;
      for (int pair = 0; pair < 6; pair++) begin
        first = results_delivered;
        queue_header(stimulus.workload_window());
        queue_header(stimulus.workload_window());
        wait_drained();
        $display("lane %0d pair %0d: results %0d edges apart", lane, pair,
                 delivery_edges[first + 1] - delivery_edges[first]);
      end
      for (int i = 0; i < 40; i++)
        queue_header(stimulus.workload_window());
      wait_drained();
      check_order = 1'b0;
      for (int i = 0; i < 40; i++)
        queue_header(stimulus.behavior_window(random_below(KINDS)));
      wait_drained();
    end

    // headers wait behind both holds and leave together
    for (int round = 0; round < 3; round++) begin
      write_expect(ADDRESS_CTRL, 32'h3);
      set_ready(round == 2 ? 0 : 100);
      for (int i = 0; i < 24; i++)
        queue_header(round == 0 ? stimulus.workload_window() : stimulus.behavior_window(random_below(KINDS)));
      cycles(150);
      write_expect(ADDRESS_CTRL, 32'h0);
      cycles(50);
      set_ready(100);
      wait_drained();
    end

    held_transit();
    directed.queue_fill();
  endtask

  // Transit headers taken one every other edge behind both holds, so that each look-ahead read
  // finds the one before it finished. The lookup then books five results ahead of dispatch, and
  // once the holds clear the lanes take those five without a look-ahead read between them. Their
  // results leave within six edges, and the sixth header needs a read after the burst.
  task automatic held_transit();
    longint first = results_delivered;
    longint spread;

    write_expect(ADDRESS_CTRL, 32'h3);
    wait_lanes_idle(2'b11);
    for (int i = 0; i < 8; i++) begin
      queue_header(stimulus.behavior_window(39));
      while (header_queue.size() != 0)
        next_cycle();
      next_cycle();
    end
    cycles(30);
    write_expect(ADDRESS_CTRL, 32'h0);
    wait_drained();

    spread = delivery_edges[first + 4] - delivery_edges[first];
    $display("held transit headers: fifth result %0d edges after the first", spread);
    if (spread > 6)
      fail($sformatf("fifth of eight held transit headers left %0d edges after the first, expected at most 6", spread));
  endtask

  task automatic run_ready();
    set_ready(0, 1'b1);
    for (int i = 0; i < 300; i++)
      queue_header(stimulus.behavior_window(random_below(KINDS)));
    wait_drained();

    set_ready(50);
    for (int i = 0; i < 300; i++)
      queue_header(stimulus.behavior_window(random_below(KINDS)));
    wait_drained();

    set_ready(15);
    for (int i = 0; i < 200; i++)
      queue_header(stimulus.workload_window());
    wait_drained();

    // one lane, results in order
    write_expect(ADDRESS_CTRL, 32'h2);
    check_order = 1'b1;
    set_ready(0, 1'b1);
    for (int i = 0; i < 150; i++)
      queue_header(stimulus.workload_window());
    wait_drained();
    set_ready(40);
    for (int i = 0; i < 150; i++)
      queue_header(stimulus.workload_window());
    wait_drained();
    check_order = 1'b0;
    write_expect(ADDRESS_CTRL, 32'h0);
    set_ready(100);
  endtask

  task automatic run_credits();
    logic [31:0] status;

    // fill every credit with res_ready low
    set_ready(0);
    offer_percent = 100;
    for (int i = 0; i < 90; i++)
      queue_header(stimulus.behavior_window(random_below(KINDS)));
    cycles(600);
    if (expected.size() != 64)
      fail($sformatf("block holds %0d headers with res_ready low, expected 64", expected.size()));
    if (hdr_ready)
      fail("hdr_ready high with every credit taken");
    read_value(ADDRESS_STATUS, status);
    if (status[14:8] != 7'd0)
      fail($sformatf("STATUS shows %0d free credits with the block full", status[14:8]));

    // stalls while chained headers keep arriving
    for (int phase = 0; phase < 12; phase++) begin
      for (int i = 0; i < 60; i++)
        queue_header(stimulus.behavior_window(random_below(KINDS)));
      set_ready(phase % 3 == 0 ? 5 : 35);
      cycles(150 + random_below(150));
      set_ready(0);
      cycles(random_below(80));
    end
    set_ready(70);
    wait_drained();

    // credit count seen in STATUS
    set_ready(0);
    for (int i = 0; i < 10; i++)
      queue_header(stimulus.workload_window());
    cycles(100);
    read_value(ADDRESS_STATUS, status);
    if (status[14:8] != 7'(64 - expected.size()))
      fail($sformatf("STATUS shows %0d free credits with %0d headers held", status[14:8], expected.size()));
    set_ready(100);
    wait_drained();
    read_value(ADDRESS_STATUS, status);
    if (status[14:8] != 7'd64 || status[1:0] != 2'b11)
      fail($sformatf("STATUS reads %h when empty", status));
  endtask

  // TABLE RUN
  task automatic reload_fewer_ones();
    // each table: all ones, read back, then a word with fewer ones, read back
    write_locator(spare_locator, '1, 64, 11, 'h7ff, 1'b0);
    check_locator(spare_locator);
    write_locator(spare_locator, 64'h0000_0100_0000_0001, 3, 1, 'h001, 1'b0);
    check_locator(spare_locator);
    write_function(SPARE_FUNCTION, '1);
    check_function(SPARE_FUNCTION);
    write_function(SPARE_FUNCTION, 39'h00_0000_0100);
    check_function(SPARE_FUNCTION);
    write_adjacency(SPARE_ADJACENCY, '1);
    check_adjacency(SPARE_ADJACENCY);
    write_adjacency(SPARE_ADJACENCY, 64'h8000_0000_0000_0001);
    check_adjacency(SPARE_ADJACENCY);
    write_policy(SPARE_POLICY, '1);
    check_policy(SPARE_POLICY);
    write_policy(SPARE_POLICY, {32'h1, 192'h0, 32'h8000_0000});
    check_policy(SPARE_POLICY);
  endtask

  task automatic run_tables();
    logic [31:0] value;
    int response;
    logic [127:0] source;
    logic [255:0] first_policy;
    logic [255:0] merged_policy;
    logic [31:0] word;
    logic [3:0] strobe;

    // microcode read-back with both lanes held
    write_expect(ADDRESS_CTRL, 32'h3);
    read_expect(ADDRESS_CTRL, ctrl_expected(32'h3));
    wait_lanes_idle(2'b11);
    for (int lane = 0; lane < 2; lane++)
      for (int i = 0; i < 256; i++)
        check_ucode(lane, i, ucode_image[i]);
    for (int lane = 0; lane < 2; lane++) begin
      write_expect(ucode_address(lane, 255, 0), '1);
      write_expect(ucode_address(lane, 255, 1), '1);
      check_ucode(lane, 255, '1);
      write_expect(ucode_address(lane, 255, 0), ucode_image[255][31:0]);
      write_expect(ucode_address(lane, 255, 1), ucode_image[255][63:32]);
      check_ucode(lane, 255, ucode_image[255]);
    end
    write_expect(ADDRESS_CTRL, 32'h0);

    // a store answers SLVERR unless its lane is held
    write_expect(ucode_address(0, 3, 0), ucode_image[3][31:0], RESP_SLVERR);
    read_expect(ucode_address(1, 3, 0), '0, RESP_SLVERR);

    // every locator, the source address and the configured tables, no traffic
    for (int n = 0; n < locator_count; n++)
      check_locator(n);
    check_source_address();
    for (int i = 0; i < 2048; i++)
      if (model.function_known[i])
        check_function(i);
    for (int i = 0; i < 256; i++)
      if (model.adjacency_known[i])
        check_adjacency(i);
    for (int i = 0; i < 256; i++)
      if (model.policy_known[i])
        check_policy(i);
    reload_fewer_ones();

    // registers, unmapped addresses and strobes
    read_expect(ADDRESS_VERSION, version_value);
    read_expect(ADDRESS_LOCATORS, 32'(locator_count));
    read_expect(ADDRESS_STATUS, 32'h0000_4003);
    write_expect(ADDRESS_CTRL, 32'hffff_ffff);
    read_expect(ADDRESS_CTRL, ctrl_expected(32'h3));
    write_expect(ADDRESS_CTRL, 32'h0, RESP_OKAY, 4'h0);
    read_expect(ADDRESS_CTRL, ctrl_expected(32'h3));
    write_expect(ADDRESS_CTRL, 32'h0, RESP_OKAY, 4'he);
    read_expect(ADDRESS_CTRL, ctrl_expected(32'h3));
    write_expect(ADDRESS_CTRL, 32'h0, RESP_OKAY, 4'h1);
    read_expect(ADDRESS_CTRL, ctrl_expected(32'h0));
    read_expect(ADDRESS_CTRL + 16'h2, ctrl_expected(32'h0));
    read_expect(16'h0020, '0, RESP_DECERR);
    read_expect(16'h00fc, '0, RESP_DECERR);
    read_expect(locator_address(locator_count, 0), '0, RESP_DECERR);
    write_expect(locator_address(locator_count, 2), '1, RESP_DECERR);
    read_expect(16'h9800, '0, RESP_DECERR);
    read_expect(16'hc000, '0, RESP_DECERR);
    write_expect(16'hfffc, '1, RESP_DECERR);

    // holding register collects the strobed bytes of every word below the highest
    write_expect(adjacency_address(SPARE_ADJACENCY, 0), 32'h1122_3344);
    write_expect(adjacency_address(SPARE_ADJACENCY + 1, 0), 32'haabb_ccdd, RESP_OKAY, 4'b0101);
    write_expect(adjacency_address(SPARE_ADJACENCY + 1, 1), 32'h5566_7788);
    model.set_adjacency(SPARE_ADJACENCY + 1, 64'h5566_7788_11bb_33dd);
    check_adjacency(SPARE_ADJACENCY + 1);
    source = random128();
    write_source_address(source);
    check_source_address();

    // the same for every word below the highest of a policy
    first_policy = {random128(), random128()};
    write_policy(SPARE_POLICY, first_policy);
    merged_policy = first_policy;
    for (int k = 0; k < 7; k++) begin
      word = 32'(random64());
      strobe = 4'(random64());
      write_expect(policy_address(SPARE_POLICY + 1, k), word, RESP_OKAY, strobe);
      for (int b = 0; b < 4; b++)
        if (strobe[b])
          merged_policy[32 * k + 8 * b +: 8] = word[8 * b +: 8];
    end
    word = 32'(random64());
    write_expect(policy_address(SPARE_POLICY + 1, 7), word);
    merged_policy[255:224] = word;
    model.set_policy(SPARE_POLICY + 1, merged_policy);
    check_policy(SPARE_POLICY + 1);

    // unused bits read as zero
    write_expect(function_address(SPARE_FUNCTION, 0), 32'h0000_0000);
    write_expect(function_address(SPARE_FUNCTION, 1), 32'hffff_ffff);
    model.set_function(SPARE_FUNCTION, {7'h7f, 32'h0});
    check_function(SPARE_FUNCTION);
    write_expect(locator_address(spare_locator, 0), 32'hffff_ffff);
    write_expect(locator_address(spare_locator, 1), 32'hffff_ffff);
    write_expect(locator_address(spare_locator, 2), 32'h7fff_ffff);
    model.set_locator_words(spare_locator, '1, '1, 32'h7fff_ffff);
    check_locator(spare_locator);
    write_locator(spare_locator, '0, 1, 0, 0, 1'b0);

    // write address and data arriving apart
    axi_write(adjacency_address(SPARE_ADJACENCY, 0), 32'hc001_d00d, 4'hf, response, 3);
    if (response != RESP_OKAY)
      fail($sformatf("write with its data three AXI cycles late answered %0d", response));
    axi_write(adjacency_address(SPARE_ADJACENCY, 1), 32'h0000_beef, 4'hf, response, -3);
    if (response != RESP_OKAY)
      fail($sformatf("write with its address three AXI cycles late answered %0d", response));
    model.set_adjacency(SPARE_ADJACENCY, 64'h0000_beef_c001_d00d);
    check_adjacency(SPARE_ADJACENCY);

    // read and write of one entry waiting at the same edge: the write goes first
    write_expect(function_address(SPARE_FUNCTION, 0), 32'h0bad_f00d);
    fork
      write_expect(function_address(SPARE_FUNCTION, 1), 32'h0000_0055);
      axi_read(function_address(SPARE_FUNCTION, 0), value, response);
    join
    model.set_function(SPARE_FUNCTION, {7'h55, 32'h0bad_f00d});
    if (response != RESP_OKAY || value != 32'h0bad_f00d)
      fail($sformatf("read waiting beside a write returned %h with response %0d, not the new word", value, response));
    check_function(SPARE_FUNCTION);

    // read-back and loads with traffic
    offer_percent = 80;
    set_ready(80);
    fork
      begin
        for (int i = 0; i < 900; i++)
          queue_header(stimulus.behavior_window(random_below(KINDS)));
        wait_drained();
      end
      begin
        for (int i = 0; i < 2048; i++)
          if (model.function_known[i])
            check_function(i);
        foreach (adjacency_list[i])
          check_adjacency(adjacency_list[i]);
        for (int i = 2; i < 14; i++)
          if (model.policy_known[i])
            check_policy(i);
        for (int n = 0; n < locator_count; n++)
          check_locator(n);
        reload_fewer_ones();
      end
    join
    offer_percent = 100;
    set_ready(100);

    sustained_table_access();
    refused_store_access();
    atomic_updates();
    directed.partial_strobes();
    directed.unused_word_write();
    directed.back_to_back();
    directed.address_walk();
  endtask

  // At the sustained rate a table is read by headers in at most every other cycle, so an AXI
  // access waits at most one cycle for the port. That cycle can move its response by one AXI
  // edge, which is two clk edges, against the same access in an idle block.
  string table_access_names [6] = '{"function table read", "function table write", "adjacency read",
                                    "adjacency write", "policy read", "policy write"};

  task automatic table_access(int kind);
    case (kind)
      0: read_expect(function_address('h102, 0), model.function_table['h102][31:0]);
      1: write_function(SPARE_FUNCTION, entry(4'(random_below(16)), 32'(random64()), 1'(random_below(2)), 1'(random_below(2))));
      2: read_expect(adjacency_address(3, 0), model.adjacency_table[3][31:0]);
      3: write_adjacency(SPARE_ADJACENCY, random64());
      4: read_expect(policy_address(5, 0), model.policy_table[5][31:0]);
      default: write_policy(SPARE_POLICY, {random128(), random128()});
    endcase
  endtask

  task automatic sustained_table_access();
    longint idle_edges [6];
    longint worst [6];

    wait_drained();
    cycles(20);
    for (int kind = 0; kind < 6; kind++) begin
      table_access(kind);
      idle_edges[kind] = answer_edges;
      worst[kind] = 0;
    end

    for (int i = 0; i < 1600; i++)
      queue_header(stimulus.workload_window());
    cycles(300);
    for (int round = 0; round < 8; round++)
      for (int kind = 0; kind < 6; kind++) begin
        table_access(kind);
        if (answer_edges > idle_edges[kind] + 2)
          fail($sformatf("%s answered %0d edges after its address at the sustained rate, %0d in an idle block",
                         table_access_names[kind], answer_edges, idle_edges[kind]));
        else if (header_queue.size() == 0)
          fail("test setup: the headers ran out before the table accesses ended");
        if (answer_edges > worst[kind])
          worst[kind] = answer_edges;
        cycles(random_below(6));
      end
    for (int kind = 0; kind < 6; kind++)
      $display("%s: %0d edges from address to response idle, at most %0d at the sustained rate",
               table_access_names[kind], idle_edges[kind], worst[kind]);
    wait_drained();
    check_function(SPARE_FUNCTION);
    check_adjacency(SPARE_ADJACENCY);
    check_policy(SPARE_POLICY);

    for (int kind = 2; kind < 6; kind++)
      for (int offset = 0; offset < 12; offset++)
        released_table_access(kind, offset, idle_edges[kind]);
    check_adjacency(SPARE_ADJACENCY);
    check_policy(SPARE_POLICY);
  endtask

  // Headers held behind res_ready low leave once it rises, and the two lanes then take the
  // next two headers in consecutive cycles. Releasing them at twelve offsets from the access
  // puts those dispatches in every cycle of it. End, End.T and transit headers read neither
  // the adjacency nor the policy table, so the access must still take exactly its idle time.
  int port_free_kinds [3] = '{0, 4, 39};

  task automatic released_table_access(int kind, int offset, longint idle);
    logic [63:0] adjacency = random64();
    logic [255:0] policy_entry = {random128(), random128()};

    set_ready(0);
    for (int i = 0; i < 40; i++)
      queue_header(stimulus.behavior_window(port_free_kinds[random_below(3)]));
    cycles(150);

    // lower words into the holding register while the block is still held
    if (kind == 3)
      write_expect(adjacency_address(SPARE_ADJACENCY, 0), adjacency[31:0]);
    if (kind == 5)
      for (int k = 0; k < 7; k++)
        write_expect(policy_address(SPARE_POLICY, k), policy_entry[32 * k +: 32]);

    fork
      case (kind)
        2: read_expect(adjacency_address(3, 0), model.adjacency_table[3][31:0]);
        3: write_expect(adjacency_address(SPARE_ADJACENCY, 1), adjacency[63:32]);
        4: read_expect(policy_address(5, 0), model.policy_table[5][31:0]);
        default: write_expect(policy_address(SPARE_POLICY, 7), policy_entry[255:224]);
      endcase
      begin
        cycles(offset);
        set_ready(100);
      end
    join
    if (answer_edges != idle)
      fail($sformatf("%s answered %0d edges after its address, %0d in an idle block, with held headers released at offset %0d",
                     table_access_names[kind], answer_edges, idle, offset));

    if (kind == 3)
      model.set_adjacency(SPARE_ADJACENCY, adjacency);
    if (kind == 5)
      model.set_policy(SPARE_POLICY, policy_entry);
    wait_drained();
  endtask

  // Two four-instruction headers sit in lane 0 behind a full output buffer when the hold is
  // set, and the store write that follows at once must be refused without effect.
  task automatic refused_store_access();
    longint delivered_before;
    logic [31:0] status;
    int assigned;

    write_expect(ADDRESS_CTRL, 32'h2);
    set_ready(0);
    for (int i = 0; i < 7; i++)
      queue_header(stimulus.workload_window());
    cycles(120);
    write_expect(ADDRESS_CTRL, 32'h3);
    write_expect(ucode_address(0, 0, 0), '1, RESP_SLVERR);
    write_expect(ucode_address(0, 0, 1), '1, RESP_SLVERR);
    read_expect(ucode_address(0, 0, 0), '0, RESP_SLVERR);
    read_value(ADDRESS_STATUS, status);
    if (status[1:0] != 2'b10)
      fail($sformatf("STATUS reads %h with lane 0 stalled and lane 1 empty", status));
    check_ucode(1, 7, ucode_image[7]);

    progress_watch = 1'b0;
    delivered_before = results_delivered;
    set_ready(100);
    cycles(150);
    assigned = int'(results_delivered - delivered_before);
    if (assigned == 0 || assigned >= 7)
      fail($sformatf("%0d of 7 headers left while both lanes were held", assigned));
    wait_lanes_idle(2'b01);
    check_ucode(0, 0, ucode_image[0]);
    write_expect(ucode_address(0, 0, 0), ucode_image[0][31:0]);
    write_expect(ucode_address(0, 0, 1), ucode_image[0][63:32]);
    write_expect(ADDRESS_CTRL, 32'h0);
    progress_watch = 1'b1;
    wait_drained();
  endtask

  // Wide entries flip between two values under traffic, and every result must come from
  // one whole value or the other.
  task automatic atomic_updates();
    logic [255:0] policy_a = policy(stimulus.transit_address(), random128());
    logic [255:0] policy_b = policy(stimulus.transit_address(), random128());
    logic [63:0] adjacency_a = random64();
    logic [63:0] adjacency_b = ~adjacency_a;
    logic [38:0] function_a = entry(BEHAVIOR_END_T, 32'h1357_9bdf);
    logic [38:0] function_b = entry(BEHAVIOR_END_X, 32'h0000_0040);
    logic [63:0] prefix_a = 64'h2a00_0001_00f1_0000;
    logic [63:0] prefix_b = 64'h2b00_0002_00f2_0000;
    logic [31:0] word2_a = locator_word2(48, 0, 'h138, 1'b1);
    logic [31:0] word2_b = locator_word2(48, 0, 'h121, 1'b1);

    for (int target = 0; target < 4; target++) begin
      wait_drained();
      case (target)
        0: write_policy(10, policy_a);
        1: write_adjacency('h40, adjacency_a);
        2: write_function('h130, function_a);
        default: write_locator(spare_locator, prefix_a, 48, 0, 'h138, 1'b1);
      endcase
      variant = model.copy();
      case (target)
        0: variant.set_policy(10, policy_b);
        1: variant.set_adjacency('h40, adjacency_b);
        2: variant.set_function('h130, function_b);
        default: variant.set_locator_words(spare_locator, prefix_b[31:0], prefix_b[63:32], word2_b);
      endcase
      variant_hits[0] = 0;
      variant_hits[1] = 0;

      fork
        begin
          for (int i = 0; i < 500; i++)
            case (target)
              0: queue_header(stimulus.window(stimulus.main_sid(8'h38), stimulus.some_segments_left(), stimulus.some_hop_limit(), random128()));
              1: queue_header(stimulus.window(stimulus.main_sid(8'h20), stimulus.some_segments_left(), stimulus.some_hop_limit(), random128()));
              2: queue_header(stimulus.window(stimulus.main_sid(8'h30), stimulus.some_segments_left(), stimulus.some_hop_limit(), random128()));
              default: case (random_below(4))
                0: queue_header(stimulus.window({prefix_a[63:16], 80'(random128())}, stimulus.some_segments_left(), stimulus.some_hop_limit(), random128()));
                1: queue_header(stimulus.window({prefix_b[63:16], 80'(random128())}, stimulus.some_segments_left(), stimulus.some_hop_limit(), random128()));
                2: queue_header(stimulus.window({prefix_a[63:32], prefix_b[31:16], 80'(random128())}, stimulus.some_segments_left(), stimulus.some_hop_limit(), random128()));
                default: queue_header(stimulus.window({prefix_b[63:32], prefix_a[31:16], 80'(random128())}, stimulus.some_segments_left(), stimulus.some_hop_limit(), random128()));
              endcase
            endcase
          wait_drained();
        end
        begin
          for (int flip = 0; flip < 12; flip++) begin
            case (target)
              0: for (int k = 0; k < 8; k++)
                   write_expect(policy_address(10, k), flip[0] ? policy_a[32 * k +: 32] : policy_b[32 * k +: 32]);
              1: begin
                write_expect(adjacency_address('h40, 0), flip[0] ? adjacency_a[31:0] : adjacency_b[31:0]);
                write_expect(adjacency_address('h40, 1), flip[0] ? adjacency_a[63:32] : adjacency_b[63:32]);
              end
              2: begin
                write_expect(function_address('h130, 0), flip[0] ? function_a[31:0] : function_b[31:0]);
                write_expect(function_address('h130, 1), {25'h0, flip[0] ? function_a[38:32] : function_b[38:32]});
              end
              default: begin
                write_expect(locator_address(spare_locator, 0), flip[0] ? prefix_a[31:0] : prefix_b[31:0]);
                write_expect(locator_address(spare_locator, 1), flip[0] ? prefix_a[63:32] : prefix_b[63:32]);
                write_expect(locator_address(spare_locator, 2), flip[0] ? word2_a : word2_b);
              end
            endcase
            cycles(random_below(40));
          end
        end
      join

      // settle on the first value
      case (target)
        0: write_policy(10, policy_a);
        1: write_adjacency('h40, adjacency_a);
        2: write_function('h130, function_a);
        default: write_locator(spare_locator, prefix_a, 48, 0, 'h138, 1'b1);
      endcase
      $display("flipping entry %0d: %0d results from the first value, %0d from the second", target, variant_hits[0], variant_hits[1]);
      if (variant_hits[0] == 0 || variant_hits[1] == 0)
        fail($sformatf("flipping entry %0d: only one value was ever used", target));
      variant = null;
    end
    write_locator(spare_locator, '0, 1, 0, 0, 1'b0);
  endtask

  // RESET RUNS
  // Every input attempts a transfer at every edge while the storm runs, so a ready that
  // stays high into a reset takes something.
  task automatic axi_storm(bit with_writes, int axi_cycles);
    storm_requested = 1'b1;
    while (write_busy || read_busy)
      next_cycle();
    next_axi_cycle();
    storm_active = 1'b1;
    storm_read_data = version_value;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    s_axi_araddr = ADDRESS_VERSION;
    s_axi_arvalid = 1'b1;
    s_axi_awaddr = ADDRESS_CTRL;
    s_axi_wdata = 32'h0;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = with_writes;
    s_axi_wvalid = with_writes;
    repeat (axi_cycles)
      next_axi_cycle();
    s_axi_arvalid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    while (axi_pending.size() != 0)
      next_cycle();
    next_axi_cycle();
    next_axi_cycle();
    storm_active = 1'b0;
    storm_requested = 1'b0;
  endtask

  task automatic traffic(int count);
    for (int i = 0; i < count; i++)
      queue_header(chance(50) ? stimulus.workload_window() : stimulus.behavior_window(random_below(KINDS)));
  endtask

  task automatic check_after_core_reset();
    read_expect(ADDRESS_STATUS, 32'h0000_4003);
    read_expect(ADDRESS_CTRL, ctrl_expected(32'h0));
    for (int k = 0; k < 4; k++)
      read_expect(ADDRESS_SRCADDR + 16'(4 * k), 32'h0);
    check_locator(0);
    check_function('h102);
    check_adjacency(3);
    check_policy(5);
  endtask

  task automatic run_core_reset();
    int lengths [6] = '{3, 1, 2, 5, 1, 12};
    int response;
    logic [31:0] value;
    longint storm_start;

    for (int round = 0; round < 6; round++) begin
      traffic(300);
      cycles(150 + random_below(100));
      storm_start = storm_responses;
      fork
        axi_storm(round % 2 == 0, 60);
        begin
          cycles(30 + (round % 2));
          $display("core reset %0d: %0d cycles low at edge %0d", round, lengths[round], edge_number + 1);
          core_reset(lengths[round]);
        end
      join
      if (storm_responses == storm_start)
        fail("no AXI access was answered around the core reset");
      if (first_accept_after_reset < 0)
        fail("the slave took no address after the core reset");
      wait_drained();
      check_after_core_reset();
      write_source_address(random128());
    end

    // a table access taken and unanswered when the core reset starts
    for (int round = 0; round < 4; round++) begin
      traffic(200);
      cycles(100);
      fork
        begin
          case (round)
            0: axi_write(adjacency_address(SPARE_ADJACENCY, 1), 32'h1234_5678, 4'hf, response);
            1: axi_read(policy_address(5, 0), value, response);
            2: axi_write(function_address(SPARE_FUNCTION, 1), 32'h0000_0044, 4'hf, response);
            default: axi_read(adjacency_address(3, 0), value, response);
          endcase
        end
        begin
          longint accepts = write_accepts + read_accepts;
          while (write_accepts + read_accepts == accepts)
            next_cycle();
          cycles(round % 2);
          core_reset(1 + round);
        end
      join
      $display("table access with the core reset %0d cycles after it was taken: response %0d", round % 2 + 1, response);
      if (round % 2 == 0 && response != RESP_SLVERR)
        fail($sformatf("table access cut by the core reset answered %0d", response));
      wait_drained();
      check_after_core_reset();
      write_source_address(random128());
    end
    write_adjacency(SPARE_ADJACENCY, random64());
    write_function(SPARE_FUNCTION, '0);

    traffic(300);
    wait_drained();
  endtask

  task automatic run_axi_reset();
    int lengths [4] = '{3, 1, 2, 6};
    logic [31:0] low;
    logic [31:0] high;
    longint storm_start;
    longint accepts;
    int response;

    for (int round = 0; round < 4; round++) begin
      traffic(400);
      cycles(100);
      storm_start = storm_responses;
      fork
        axi_storm(round % 2 == 0, 50);
        begin
          repeat (15 + round)
            next_axi_cycle();
          $display("slave reset %0d: %0d AXI cycles low", round, lengths[round]);
          s_axi_aresetn = 1'b0;
          repeat (lengths[round])
            next_axi_cycle();
          s_axi_aresetn = 1'b1;
        end
      join
      if (storm_responses == storm_start)
        fail("no AXI access was answered around the slave reset");
      if (first_accept_after_reset < 0)
        fail("the slave took no address after its reset");
      if (first_accept_after_reset >= 0 && first_accept_after_reset < axi_release_edge + 4)
        fail("address taken before AXI edge R + 2");
      wait_drained();
      check_source_address();
      read_expect(ADDRESS_CTRL, ctrl_expected(32'h0));
    end

    // a table access passed to the core completes there without a response
    write_expect(adjacency_address(SPARE_ADJACENCY, 0), 32'h1357_2468);
    for (int i = 0; i < 200; i++)
      queue_header(stimulus.workload_window());
    cycles(40);
    fork
      axi_write(adjacency_address(SPARE_ADJACENCY, 1), 32'h5a5a_0001, 4'hf, response);
      begin
        accepts = write_accepts;
        while (write_accepts == accepts)
          next_cycle();
        s_axi_aresetn = 1'b0;
        next_axi_cycle();
        next_axi_cycle();
        s_axi_aresetn = 1'b1;
      end
    join
    if (response != RESP_LOST)
      fail($sformatf("write cut by the slave reset was answered %0d", response));
    wait_drained();
    read_value(adjacency_address(SPARE_ADJACENCY, 0), low);
    read_value(adjacency_address(SPARE_ADJACENCY, 1), high);
    $display("adjacency written across the slave reset reads %h_%h", high, low);
    if ({high, low} != 64'h5a5a_0001_1357_2468 && {high, low} != model.adjacency_table[SPARE_ADJACENCY])
      fail($sformatf("adjacency written across the slave reset reads %h_%h", high, low));
    model.set_adjacency(SPARE_ADJACENCY, {high, low});

    // the slave reset clears the write holding register
    write_expect(adjacency_address(SPARE_ADJACENCY, 0), 32'hdead_beef);
    next_axi_cycle();
    s_axi_aresetn = 1'b0;
    next_axi_cycle();
    next_axi_cycle();
    s_axi_aresetn = 1'b1;
    write_expect(adjacency_address(SPARE_ADJACENCY, 1), 32'h0000_00a5);
    model.set_adjacency(SPARE_ADJACENCY, 64'h0000_00a5_0000_0000);
    check_adjacency(SPARE_ADJACENCY);

    // CTRL keeps its hold through a slave reset
    write_expect(ADDRESS_CTRL, 32'h1);
    next_axi_cycle();
    s_axi_aresetn = 1'b0;
    next_axi_cycle();
    s_axi_aresetn = 1'b1;
    read_expect(ADDRESS_CTRL, ctrl_expected(32'h1));
    traffic(100);
    wait_drained();
    write_expect(ADDRESS_CTRL, 32'h0);
  endtask

  task automatic run_random();
    int adjacency;
    for (int round = 0; round < 10; round++) begin
      offer_percent = 30 + random_below(71);
      if (chance(30))
        set_ready(0, 1'b1);
      else
        set_ready(10 + random_below(91));
      axi_ready_percent = 30 + random_below(71);
      if (chance(30))
        write_expect(ADDRESS_CTRL, chance(50) ? 32'h1 : 32'h2);
      for (int i = 0; i < 150; i++)
        queue_header(chance(20) ? stimulus.workload_window() : stimulus.varied_window());
      wait_drained();
      write_expect(ADDRESS_CTRL, 32'h0);

      // quiet table changes, read back with AXI ready stalls
      case (random_below(7))
        6: replan_high_locators(random_below(2));
        0: begin
          adjacency = adjacency_list[random_below($size(adjacency_list))];
          write_adjacency(adjacency, random64());
          check_adjacency(adjacency);
        end
        1: begin
          write_function('h103, entry(BEHAVIOR_END_T, 32'(random64())));
          check_function('h103);
        end
        2: begin
          write_locator(7, 64'h2001_0db8_00b0_0000, 48, 4, 'h210, chance(50));
          check_locator(7);
        end
        3: begin
          write_source_address(random128());
          check_source_address();
        end
        4: begin
          write_function('h110, entry(BEHAVIOR_END_X, 32'h3, 1'b0, chance(50)));
          check_function('h110);
        end
        default: begin
          write_policy(5, policy(stimulus.main_sid_exact(8'h02), random128()));
          check_policy(5);
        end
      endcase
    end
    axi_ready_percent = 100;
    offer_percent = 100;
    set_ready(100);
  endtask

  // DIRECTED TESTS
  // These live in a class because Verilator inlines a module task at every call, and the
  // main initial block is large already. Each module task is called from one wrapper here.
  class npe_directed;

    localparam logic [47:0] ARGUMENT_BLOCK = 48'h4a00_00f0_0000;

    npe_lane_model lanes;
    logic [63:0] image [256];
    bit changed [256];
    bit must_vary [256];              // branch words that the headers must send both ways

    // WRAPPERS
    task write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf, int response = RESP_OKAY);
      write_expect(address, data, response, strobe);
    endtask

    task read(logic [15:0] address, logic [31:0] data, int response = RESP_OKAY);
      read_expect(address, data, response);
    endtask

    task set_locator(int n, logic [63:0] prefix, int length, int base, bit valid, int fbits = 0);
      write_locator(n, prefix, length, fbits, base, valid);
    endtask

    task set_function(int index, logic [38:0] value);
      write_function(index, value);
    endtask

    task set_source_address(logic [127:0] address);
      write_source_address(address);
    endtask

    task set_adjacency(int index, logic [63:0] value);
      write_adjacency(index, value);
    endtask

    task set_policy(int index, logic [255:0] value);
      write_policy(index, value);
    endtask

    task read_adjacency(int index);
      check_adjacency(index);
    endtask

    task read_policy(int index);
      check_policy(index);
    endtask

    task read_locator(int n);
      check_locator(n);
    endtask

    task read_function(int index);
      check_function(index);
    endtask

    task read_source_address();
      check_source_address();
    endtask

    task read_ucode(int lane, int index, logic [63:0] word);
      check_ucode(lane, index, word);
    endtask

    task hold(logic [1:0] held);
      write(ADDRESS_CTRL, {30'h0, held});
    endtask

    task wait_idle();
      wait_lanes_idle(2'b11);
    endtask

    task drain();
      wait_drained();
    endtask

    task pause(int count);
      cycles(count);
    endtask

    task wait_taken();
      while (header_queue.size() != 0)
        cycles(1);
    endtask

    task reset_core(int count);
      core_reset(count);
    endtask

    function void send(logic [511:0] window, npe_result_t result);
      if (lanes.problem != "") begin
        fail({"test setup: ", lanes.problem});
        lanes.problem = "";
      end
      own_results[result.meta] = result;
      queue_header(window, result.meta);
    endfunction

    function logic [3:0] partial_strobe();
      return 4'(1 + random_below(14));
    endfunction

    function logic [31:0] merge_bytes(logic [31:0] old, logic [31:0] data, logic [3:0] strobe);
      for (int b = 0; b < 4; b++)
        if (strobe[b])
          old[8 * b +: 8] = data[8 * b +: 8];
      return old;
    endfunction

    // TEST PROGRAMS
    function void put(int address, logic [63:0] word);
      if (address inside {[0:1], [8:9], [16:19], [72:79], [88:95], [128:131], [248:255]})
        fail($sformatf("test setup: word %0d holds shipped microcode that the test still runs", address));
      image[address] = word;
      changed[address] = 1'b1;
    endfunction

    function void put_branch(int address, logic [3:0] cond, bit invert, int target, bit vary);
      put(address, microinstruction(.cond(cond), .invert(invert), .target(8'(target))));
      must_vary[address] = vary;
    endfunction

    function logic [63:0] add(logic [3:0] field, int amount, logic [5:0] marks = 6'd0);
      return microinstruction(.dst(field), .src(field), .imm(amount), .marks(marks));
    endfunction

    function logic [63:0] jump(int target);
      return microinstruction(.invert(1'b1), .cond(COND_FALSE), .target(8'(target)));
    endfunction

    // Flag tests take four words: the instruction whose flags are tested, a filler, the branch,
    // and a count that the branch skips. Columns: tested dst, src and imm, filler dst, src and
    // imm, condition, invert, counted field, weight, must vary. Fields 0 and 11 to 15 read zero.
    int flag_tests [14][11] = '{
      '{0, FIELD_HL, -5,           11, 0, 16,   COND_ZERO,     0, FIELD_FLAGS, 1, 1},
      '{13, FIELD_PAYLOAD_LENGTH, 1, 12, 12, 3, COND_ZERO,     1, FIELD_FLAGS, 2, 1},
      '{14, FIELD_LAST_ENTRY, 1,   15, 13, -7,  COND_ZERO,     0, FIELD_FLAGS, 4, 0},
      '{0, FIELD_PAYLOAD_LENGTH, 0, 0, 14, 1,   COND_NEGATIVE, 0, FIELD_FLAGS, 8, 1},
      '{0, FIELD_TAG, -1,          11, 15, 2,   COND_NEGATIVE, 1, FIELD_FLAGS, 16, 1},
      '{0, FIELD_SL, -3,           12, 11, 4,   COND_NEGATIVE, 0, FIELD_FLAGS, 32, 1},
      '{0, 13, 0,                  13, 12, 5,   COND_ZERO,     1, FIELD_FLAGS, 64, 0},
      '{14, 15, -1,                14, 0, 6,    COND_NEGATIVE, 1, FIELD_ROUTING_TYPE, 1, 0},
      '{15, 0, 127,                15, 11, 7,   COND_ZERO,     0, FIELD_ROUTING_TYPE, 2, 0},
      '{11, 11, -128,              0, 15, 8,    COND_ZERO,     0, FIELD_ROUTING_TYPE, 4, 0},
      '{12, FIELD_EXTENSION_LENGTH, -2, 13, 14, 9, COND_ZERO,  1, FIELD_ROUTING_TYPE, 8, 1},
      '{0, FIELD_NEXT_HEADER, -43, 11, 12, 10,  COND_ZERO,     0, FIELD_ROUTING_TYPE, 16, 1},
      '{0, 12, -1,                 15, 13, 11,  COND_NEGATIVE, 0, FIELD_ROUTING_TYPE, 32, 0},
      '{13, 14, 0,                 12, 0, 12,   COND_ZERO,     0, FIELD_ROUTING_TYPE, 64, 0}
    };

    // Every field read once and written once, each from another.
    int field_chain [10][3] = '{
      '{FIELD_TAG, FIELD_SL, -3}, '{FIELD_PAYLOAD_LENGTH, FIELD_TAG, 5}, '{FIELD_SL, FIELD_PAYLOAD_LENGTH, 1},
      '{FIELD_LAST_ENTRY, FIELD_HL, 7}, '{FIELD_HL, FIELD_LAST_ENTRY, -1},
      '{FIELD_SRH_NEXT_HEADER, FIELD_NEXT_HEADER, 'h11}, '{FIELD_NEXT_HEADER, FIELD_SRH_NEXT_HEADER, -2},
      '{FIELD_EXTENSION_LENGTH, FIELD_ROUTING_TYPE, 3}, '{FIELD_ROUTING_TYPE, FIELD_FLAGS, 'h40},
      '{FIELD_FLAGS, FIELD_EXTENSION_LENGTH, -128}
    };

    function logic [5:0] condition_marks(int cond);
      case (cond)
        COND_SL_ZERO: return MARK_DECAP;
        COND_HL_LOW: return MARK_PUSH;
        COND_NH_IPV4: return MARK_OVERWRITE;
        COND_NH_IPV6: return MARK_ORIGINAL_END;
        COND_FIRST_PASS: return MARK_SEGUSED;
        default: return 6'd0;
      endcase
    endfunction

    // The flag probes sit in the End.T and End.DT4 slots, the timer in End.DT6 with its body
    // after End.X, and the long probe in End.X with its body in 96 to 127 and 132 to 240.
    function void build_programs();
      int address;
      int weight;
      foreach (image[i]) begin
        image[i] = ucode_image[i];
        changed[i] = 1'b0;
        must_vary[i] = 1'b0;
      end

      // Z probe: the second instruction sees the flags of the lane's previous header
      put(48, microinstruction(.dst(FIELD_LAST_ENTRY), .src(FIELD_LAST_ENTRY), .imm(1), .setfwd(1'b1), .code(8'h31)));
      put_branch(49, COND_ZERO, 1'b0, 51, 1'b1);
      put(50, add(FIELD_TAG, 1));
      put(51, microinstruction(.ends_next(1'b1)));
      put(52, microinstruction(.last(1'b1)));

      // N probe
      put(64, microinstruction(.dst(FIELD_LAST_ENTRY), .src(FIELD_LAST_ENTRY), .imm(2), .setfwd(1'b1), .code(8'h32)));
      put_branch(65, COND_NEGATIVE, 1'b0, 67, 1'b1);
      put(66, add(FIELD_TAG, 1));
      put(67, microinstruction(.ends_next(1'b1)));
      put(68, microinstruction(.last(1'b1), .imm(-1)));

      // timer: 6 instructions, one more unless SL is 0, one more unless NH is 4, three a loop
      put(80, microinstruction(.setfwd(1'b1), .code(8'h34)));
      put(81, jump(34));
      put_branch(34, COND_SL_ZERO, 1'b0, 36, 1'b1);
      put(35, add(FIELD_TAG, 1));
      put_branch(36, COND_NH_IPV4, 1'b0, 38, 1'b1);
      put(37, add(FIELD_TAG, 2));
      put(38, add(FIELD_FLAGS, -1));
      put(39, add(FIELD_LAST_ENTRY, 1));
      put_branch(40, COND_ZERO, 1'b1, 38, 1'b1);
      put(41, microinstruction(.ends_next(1'b1), .imm(3)));
      put(42, microinstruction(.last(1'b1)));

      // long probe
      put(32, microinstruction(.dst(FIELD_TAG), .src(FIELD_TAG), .imm('h11), .setfwd(1'b1), .code(8'h21), .argsel(2'd2)));
      put(33, microinstruction(.invert(1'b1), .target(8'd96), .dst(FIELD_LAST_ENTRY), .src(FIELD_LAST_ENTRY), .imm(1)));
      address = 96;
      foreach (flag_tests[g]) begin
        if (address == 124) begin
          put(address, jump(132));
          address = 132;
        end
        put(address, microinstruction(.dst(4'(flag_tests[g][0])), .src(4'(flag_tests[g][1])), .imm(flag_tests[g][2])));
        put(address + 1, microinstruction(.dst(4'(flag_tests[g][3])), .src(4'(flag_tests[g][4])), .imm(flag_tests[g][5])));
        put_branch(address + 2, 4'(flag_tests[g][6]), flag_tests[g][7] != 0, address + 4, flag_tests[g][10] != 0);
        put(address + 3, add(4'(flag_tests[g][8]), flag_tests[g][9]));
        address += 4;
      end
      foreach (field_chain[i]) begin
        put(address, microinstruction(.dst(4'(field_chain[i][0])), .src(4'(field_chain[i][1])), .imm(field_chain[i][2])));
        address++;
      end

      // every condition and its inverse, counted in four fields
      for (int cond = 0; cond < 16; cond++) begin
        weight = cond % 8 == 7 ? -128 : 1 << (cond % 8);
        put_branch(address, 4'(cond), 1'b0, address + 2, cond >= COND_SL_ZERO && cond <= COND_SRH_BAD);
        put(address + 1, add(cond < 8 ? FIELD_LAST_ENTRY : FIELD_SRH_NEXT_HEADER, weight));
        put_branch(address + 2, 4'(cond), 1'b1, address + 4, cond >= COND_SL_ZERO && cond <= COND_SRH_BAD);
        put(address + 3, add(cond < 8 ? FIELD_TAG : FIELD_PAYLOAD_LENGTH, weight, condition_marks(cond)));
        address += 4;
      end

      // every argument select in the final forwarding result
      put(address, microinstruction(.cond(COND_HL_LOW), .target(8'(address + 2)), .setfwd(1'b1),
                                    .action(ACTION_FIB4_INNER), .code(8'h23), .argsel(2'd1)));
      must_vary[address] = 1'b1;
      put(address + 1, microinstruction(.setfwd(1'b1), .action(ACTION_ADJ), .code(8'h24), .argsel(2'd3)));
      put_branch(address + 2, COND_ROUTING_BAD, 1'b0, address + 4, 1'b1);
      put(address + 3, microinstruction(.setfwd(1'b1), .action(ACTION_FIB6_INNER), .code(8'h25), .argsel(2'd2)));
      put(address + 4, microinstruction(.ends_next(1'b1), .cond(COND_SL_ZERO), .target(8'(address + 6))));
      must_vary[address + 4] = 1'b1;
      put(address + 5, microinstruction(.last(1'b1)));
      put(address + 6, microinstruction(.last(1'b1), .imm(-1), .setfwd(1'b1), .action(ACTION_REPARSE), .code(8'h26)));
      lanes.store = image;
    endfunction

    task load_image(bit shipped);
      for (int lane = 0; lane < 2; lane++)
        for (int i = 0; i < 256; i++)
          if (changed[i]) begin
            write(ucode_address(lane, i, 0), shipped ? ucode_image[i][31:0] : image[i][31:0]);
            write(ucode_address(lane, i, 1), shipped ? ucode_image[i][63:32] : image[i][63:32]);
          end
    endtask

    // HEADERS FOR THE PROBES
    function logic [511:0] probe_fields(logic [511:0] value);
      case (random_below(8))
        0: value[167:160] = 8'd0;
        1: value[167:160] = 8'd1;
        2: value[167:160] = 8'd3;
        3: value[167:160] = 8'd255;
        default: value[167:160] = 8'(random_below(8));
      endcase
      case (random_below(6))
        0: value[455:448] = 8'd0;
        1: value[455:448] = 8'd1;
        2: value[455:448] = 8'd5;
        3: value[455:448] = 8'd255;
        default: value[455:448] = 8'(2 + random_below(100));
      endcase
      case (random_below(4))
        0: value[191:184] = 8'd4;
        1: value[191:184] = 8'd41;
        2: value[191:184] = 8'd17;
        default: ;
      endcase
      if (chance(30))
        value[175:168] = 8'(random_below(4));
      case (random_below(4))
        0: value[479:464] = 16'hffff;
        1: value[479:464] = 16'h8000;
        2: value[479:464] = 16'h7fff;
        default: ;
      endcase
      case (random_below(4))
        0: value[143:128] = 16'hffef;
        1: value[143:128] = 16'h7ff0;
        default: ;
      endcase
      if (chance(25))
        value[159:152] = 8'hfe;
      if (chance(25))
        value[183:176] = 8'd2;
      if (chance(40))
        value[463:456] = 8'(random_below(64));
      return value;
    endfunction

    function logic [127:0] probe_destination();
      case (random_below(5))
        0: return stimulus.main_sid(8'h02);
        1: return stimulus.main_sid(8'(8'h20 + random_below(16)));
        2: return stimulus.main_sid(8'h19);
        3: return {64'h2001_0db8_00b0_1000, 64'(random64())};
        default: return {16'hf000 | 16'(random_below(4096)), 112'(random128())};
      endcase
    endfunction

    function void send_probe(int kind);
      logic [511:0] value;
      logic [63:0] meta = next_meta();
      npe_result_t result;
      case (kind)
        0: begin  // argument zero or not, on a locator with no function bits
          value = probe_fields(stimulus.window({ARGUMENT_BLOCK, chance(50) ? 80'h0 : 80'(random128())},
                                               stimulus.some_segments_left(), stimulus.some_hop_limit(), random128()));
          result = lanes.run(-1, value, meta);
        end
        1, 2, 3: begin  // End, a push, or a push and End before the probe
          value = stimulus.window(stimulus.main_sid(kind == 1 ? 8'h01 : kind == 2 ? 8'h09 : 8'h0a), 8'(1 + random_below(3)),
                                  8'(3 + random_below(200)), kind == 1 ? probe_destination() : random128(),
                                  chance(50) ? 8'd4 : 8'd41);
          value[479:464] = chance(30) ? 16'hffc0 : value[479:464];
          model.start_header(value);
          for (int pass = 0; pass < (kind == 3 ? 2 : 1); pass++)
            if (!model.run_pass())
              fail($sformatf("test setup: pass %0d does not recirculate towards the probe", pass + 1));
          result = lanes.run(-1, model.window, meta, model.passes, model.pushed, model.original_end,
                             model.segment_used, model.overwrite);
        end
        default: begin
          value = probe_fields(stimulus.window(probe_destination(), stimulus.some_segments_left(),
                                               stimulus.some_hop_limit(), random128()));
          result = lanes.run(-1, value, meta);
        end
      endcase
      send(value, result);
    endfunction

    function logic [511:0] flag_probe_window(bit negative);
      return stimulus.window(stimulus.main_sid(negative ? 8'h04 : 8'h03), stimulus.some_segments_left(),
                             stimulus.some_hop_limit(), random128());
    endfunction

    function void send_flag_probe(int lane, bit negative);
      logic [511:0] value = flag_probe_window(negative);
      logic [63:0] meta = next_meta();
      send(value, lanes.run(lane, value, meta));
    endfunction

    // FLAGS AFTER A CORE RESET
    // With one lane free at a time, each lane runs the Z and N probes in a known order, so
    // the second instruction of each probe sees the reset flags or the previous probe's.
    task flag_resets();
      hold(2'b10);
      send_flag_probe(0, 1'b0);
      send_flag_probe(0, 1'b0);
      send_flag_probe(0, 1'b1);
      send_flag_probe(0, 1'b1);
      drain();
      hold(2'b01);
      send_flag_probe(1, 1'b1);
      send_flag_probe(1, 1'b1);
      send_flag_probe(1, 1'b0);
      send_flag_probe(1, 1'b0);
      drain();

      // lane 0 last set N and lane 1 last set Z, and the reset must clear both
      reset_core(3);
      lanes.core_reset();
      pause(10);
      hold(2'b11);
      wait_idle();
      for (int lane = 0; lane < 2; lane++)
        foreach (changed[i])
          if (changed[i] && i % 8 == 0)
            read_ucode(lane, i, image[i]);
      hold(2'b10);
      send_flag_probe(0, 1'b1);
      send_flag_probe(0, 1'b0);
      drain();
      hold(2'b01);
      send_flag_probe(1, 1'b0);
      send_flag_probe(1, 1'b1);
      drain();
    endtask

    task probe_lanes();
      hold(2'b00);
      set_ready(70);
      for (int i = 0; i < 180; i++)
        send_probe(i % 9);
      drain();
      set_ready(100);
    endtask

    // BOTH LANES FINISHING IN ONE CYCLE
    function logic [511:0] timer_window(int length);
      int rest = (length - 6) % 3;
      logic [511:0] value;
      value = stimulus.window(stimulus.main_sid(8'h05), rest == 0 ? 8'd0 : 8'd1, stimulus.some_hop_limit(), random128(),
                              rest == 2 ? 8'd41 : 8'd4);
      value[151:144] = 8'((length - 6 - rest) / 3);
      return value;
    endfunction

    // Lane 0 takes the first header as soon as its hold is cleared, and lane 1 the second when
    // the holds swap one AXI write later.
    task timed_pair(int length_first, int length_second, output longint start, output longint first_edge,
                    output longint second_edge);
      logic [511:0] window_first;
      logic [511:0] window_second;
      logic [63:0] meta_first;
      logic [63:0] meta_second;
      npe_result_t result_first;
      npe_result_t result_second;
      int executed_first;

      window_first = timer_window(length_first);
      window_second = timer_window(length_second);
      meta_first = next_meta();
      meta_second = next_meta();
      result_first = lanes.run(-1, window_first, meta_first);
      executed_first = lanes.executed;
      result_second = lanes.run(-1, window_second, meta_second);
      if (executed_first != length_first || lanes.executed != length_second)
        fail($sformatf("test setup: timer headers run %0d and %0d instructions, not %0d and %0d",
                       executed_first, lanes.executed, length_first, length_second));

      hold(2'b11);
      send(window_first, result_first);
      send(window_second, result_second);
      wait_taken();
      pause(40);
      hold(2'b10);
      start = last_write_accept_edge;
      hold(2'b01);
      drain();
      first_edge = delivery_edge_of[meta_first];
      second_edge = delivery_edge_of[meta_second];
    endtask

    // The lane 1 header is swept across the length at which both would leave at one edge.
    // Lane 0's result must never wait, and lane 1's must wait one cycle at exactly one step.
    task same_cycle_finish();
      int length_first = 6 + 3 * 26;
      int collision;
      int waited_step = -1;
      longint start;
      longint first_edge;
      longint second_edge;
      longint first_delay [7];
      longint second_delay [7];
      longint second_edges [7];
      longint first_edges [7];

      set_ready(100);
      timed_pair(length_first, length_first, start, first_edge, second_edge);
      collision = length_first - int'(second_edge - first_edge);
      if (second_edge <= first_edge || collision < 12)
        fail($sformatf("test setup: lane 1 result %0d edges after lane 0's with equal programs", second_edge - first_edge));
      for (int step = 0; step < 7; step++) begin
        timed_pair(length_first, collision - 3 + step, start, first_edges[step], second_edges[step]);
        first_delay[step] = first_edges[step] - start;
        second_delay[step] = second_edges[step] - start - (collision - 3 + step);
        $display("lanes finishing %0d cycles apart: lane 0 result at +%0d, lane 1 result at +%0d",
                 step - 3, first_delay[step], second_edges[step] - start);
      end
      for (int step = 0; step < 7; step++) begin
        if (first_delay[step] != first_delay[0])
          fail($sformatf("lane 0's result waited with lane 1 finishing %0d cycles after it", step - 3));
        if (second_delay[step] == second_delay[0] + 1) begin
          if (waited_step >= 0 || second_edges[step] != first_edges[step] + 1)
            fail($sformatf("lane 1's result waited at step %0d, not once just behind lane 0's", step - 3));
          waited_step = step;
        end else if (second_delay[step] != second_delay[0]) begin
          fail($sformatf("lane 1's result moved by %0d at step %0d", second_delay[step] - second_delay[0], step - 3));
        end
      end
      if (waited_step < 0)
        fail("the sweep never had both lanes finish in one cycle");
    endtask

    task restore_image();
      hold(2'b11);
      wait_idle();
      load_image(1'b1);
      for (int lane = 0; lane < 2; lane++)
        for (int i = 0; i < 256; i++)
          read_ucode(lane, i, ucode_image[i]);
      hold(2'b00);
      lanes.forget_flags();
      for (int i = 0; i < 300; i++)
        queue_header(stimulus.behavior_window(random_below(KINDS)));
      drain();
    endtask

    // MICROCODE RUN
    // Test programs are loaded over the slots of behaviors that the test then reaches
    // through the standard tables, and the shipped image is put back at the end.
    task run_ucode();
      lanes = new(model);
      build_programs();
      set_locator(spare_locator, {ARGUMENT_BLOCK, 16'h0}, 48, 'h7a0, 1'b1);
      set_function('h7a0, entry(BEHAVIOR_END_X, 32'h41));
      hold(2'b11);
      wait_idle();
      load_image(1'b0);
      flag_resets();
      probe_lanes();
      same_cycle_finish();
      foreach (must_vary[i])
        if (must_vary[i] && (lanes.taken[i] == 0 || lanes.not_taken[i] == 0))
          fail($sformatf("test setup: the branch at word %0d went one way only (%0d taken, %0d not)",
                         i, lanes.taken[i], lanes.not_taken[i]));
      restore_image();
    endtask

    // RECIRCULATION DECISION
    function int locator_matches(logic [127:0] destination, output int first);
      int hits = 0;
      first = -1;
      for (int n = 0; n < model.locator_count; n++)
        if (model.locator_valid[n] &&
            ((destination ^ {model.locator_prefix[n], 64'h0}) & top_bits_mask(model.locator_length[n])) == '0) begin
          if (first < 0)
            first = n;
          hits++;
        end
      return hits;
    endfunction

    // End sends the header round again with the next segment as DA, flipped in the last bit
    // of locator n or in the first bit after it. The second pass is End.DT4.
    function void send_recirculation(int n, logic [63:0] prefix, int length, bit after);
      logic [127:0] destination = {prefix, 64'(random64())};
      int flipped = 128 - length - (after ? 1 : 0);
      int first;
      int hits;
      destination[flipped] = ~destination[flipped];
      hits = locator_matches(destination, first);
      if (after ? (hits != 1 || first != n) : hits != 0)
        fail($sformatf("test setup: DA %h for locator %0d of length %0d matches %0d locators", destination, n, length, hits));
      queue_header(stimulus.window(stimulus.main_sid(8'h01), 8'd1, stimulus.some_hop_limit(), destination, 8'd4));
    endfunction

    task restore_locators();
      for (int n = 0; n < locator_count; n++)
        if (n < 12 && n != spare_locator)
          set_locator(n, locator_prefixes[n], locator_plan[n][0], locator_plan[n][2], locator_plan[n][3] != 0, locator_plan[n][1]);
        else if (n >= stimulus.high_first)
          set_locator(n, stimulus.high_prefix[n], stimulus.high_length[n], stimulus.high_base[n], 1'b1);
        else
          set_locator(n, '0, 1, 0, 1'b0);
    endtask

    // The top seven bits of every prefix have even parity, so a single flipped bit never
    // turns one prefix into another. Locator 0 alone starts with a one, so it never matches
    // the End SID of the first pass.
    task run_recirc();
      logic [63:0] prefix [MAX_LOCATORS];
      int code = 0;
      int highest = locator_count - 1;

      prefix[0] = {7'h41, 57'(random64())};
      for (int n = 1; n <= highest; n++) begin
        do
          code++;
        while ($countones(7'(code)) % 2 != 0 || code == 'h41);
        prefix[n] = {7'(code), 57'(random64())};
      end
      for (int n = 0; n <= highest; n++)
        set_function('h5c0 + n, entry(BEHAVIOR_END_DT4, 32'h5c0 + n));

      // seven bits and longer, all locators but 0 at once
      for (int length = 7; length <= 64; length++) begin
        for (int n = 1; n <= highest; n++)
          set_locator(n, prefix[n], length, 'h5c0 + n, 1'b1);
        for (int n = 1; n <= highest; n++) begin
          send_recirculation(n, prefix[n], length, 1'b0);
          send_recirculation(n, prefix[n], length, 1'b1);
        end
        drain();
      end

      // shorter, one locator at a time
      for (int n = 1; n <= highest; n++)
        set_locator(n, prefix[n], 64, 'h5c0 + n, 1'b0);
      for (int n = 1; n <= highest; n++) begin
        for (int length = 1; length < 7; length++) begin
          set_locator(n, prefix[n], length, 'h5c0 + n, 1'b1);
          send_recirculation(n, prefix[n], length, 1'b0);
          send_recirculation(n, prefix[n], length, 1'b1);
          drain();
        end
        set_locator(n, prefix[n], 64, 'h5c0 + n, 1'b0);
      end

      // locator 0, with the main locator moved to the highest entry for the first pass
      set_locator(highest, {MAIN_BLOCK, 16'h0}, 48, 'h100, 1'b1, 8);
      for (int length = 1; length <= 64; length++) begin
        set_locator(0, prefix[0], length, 'h5c0, 1'b1);
        send_recirculation(0, prefix[0], length, 1'b0);
        send_recirculation(0, prefix[0], length, 1'b1);
        drain();
      end

      restore_locators();
      for (int i = 0; i < 300; i++)
        queue_header(stimulus.behavior_window(random_below(KINDS)));
      drain();
    endtask

    // LOOKUP RESULT QUEUE
    // Headers wait behind both holds until the lookup's result queue is full, then a
    // function table read moves the table's output before the lanes are released.
    task queue_fill();
      int counts [10] = '{1, 2, 3, 4, 5, 6, 7, 9, 14, 24};
      for (int round = 0; round < 10; round++) begin
        hold(2'b11);
        wait_idle();
        for (int i = 0; i < counts[round]; i++)
          queue_header(stimulus.workload_window());
        wait_taken();
        pause(40);
        read(function_address('h11a, 0), model.function_table['h11a][31:0]);
        case (round % 3)
          0: hold(2'b00);
          1: begin
            hold(2'b01);
            pause(20 + random_below(40));
            hold(2'b00);
          end
          default: begin
            hold(2'b10);
            pause(random_below(30));
            hold(2'b00);
          end
        endcase
        offer_percent = 60;
        for (int i = 0; i < 12; i++)
          queue_header(stimulus.workload_window());
        drain();
        offer_percent = 100;
      end
    endtask

    // STROBES
    // Words below an entry's highest collect their strobed bytes in the holding register
    // over what the previous entry left there.
    task partial_strobes();
      logic [63:0] prefix = random64();
      logic [63:0] fresh = random64();
      logic [63:0] merged;
      logic [127:0] source = random128();
      logic [127:0] fresh_source = random128();
      logic [127:0] merged_source;
      logic [63:0] word_a = random64();
      logic [63:0] word_b = random64();
      logic [31:0] low;
      logic [31:0] word2 = locator_word2(17, 2, 'h321, 1'b0);
      logic [3:0] strobe;

      set_locator(spare_locator, prefix, 40, 'h123, 1'b0, 3);
      merged = prefix;
      for (int k = 0; k < 2; k++) begin
        strobe = partial_strobe();
        write(locator_address(spare_locator, k), fresh[32 * k +: 32], strobe);
        merged[32 * k +: 32] = merge_bytes(merged[32 * k +: 32], fresh[32 * k +: 32], strobe);
      end
      write(locator_address(spare_locator, 2), word2);
      model.set_locator_words(spare_locator, merged[31:0], merged[63:32], word2);
      read_locator(spare_locator);
      set_locator(spare_locator, '0, 1, 0, 1'b0);

      set_function(SPARE_FUNCTION + 2, {7'h25, word_a[31:0]});
      strobe = partial_strobe();
      write(function_address(SPARE_FUNCTION + 3, 0), word_b[31:0], strobe);
      write(function_address(SPARE_FUNCTION + 3, 1), 32'h0000_0011);
      model.set_function(SPARE_FUNCTION + 3, {7'h11, merge_bytes(word_a[31:0], word_b[31:0], strobe)});
      read_function(SPARE_FUNCTION + 3);

      hold(2'b11);
      wait_idle();
      write(ucode_address(1, 250, 0), word_a[31:0]);
      write(ucode_address(1, 250, 1), word_a[63:32]);
      strobe = partial_strobe();
      write(ucode_address(1, 251, 0), word_b[31:0], strobe);
      write(ucode_address(1, 251, 1), word_b[63:32]);
      low = merge_bytes(word_a[31:0], word_b[31:0], strobe);
      read_ucode(1, 251, {word_b[63:32], low});
      read_ucode(1, 250, word_a);
      for (int i = 250; i < 252; i++) begin
        write(ucode_address(1, i, 0), ucode_image[i][31:0]);
        write(ucode_address(1, i, 1), ucode_image[i][63:32]);
      end
      hold(2'b00);

      set_source_address(source);
      merged_source = source;
      for (int k = 0; k < 3; k++) begin
        strobe = partial_strobe();
        write(ADDRESS_SRCADDR + 16'(4 * k), fresh_source[32 * k +: 32], strobe);
        merged_source[32 * k +: 32] = merge_bytes(merged_source[32 * k +: 32], fresh_source[32 * k +: 32], strobe);
      end
      write(ADDRESS_SRCADDR + 16'd12, fresh_source[127:96]);
      merged_source[127:96] = fresh_source[127:96];
      model.source_address = merged_source;
      read_source_address();

      // CTRL takes its holds from byte 0 alone
      write(ADDRESS_CTRL, 32'h0000_0003, 4'b0010);
      read(ADDRESS_CTRL, ctrl_expected(32'h0));
      write(ADDRESS_CTRL, 32'hffff_ff02, 4'b1001);
      read(ADDRESS_CTRL, ctrl_expected(32'h2));
      write(ADDRESS_CTRL, 32'h0000_0f00, 4'b0011);
      read(ADDRESS_CTRL, ctrl_expected(32'h0));
    endtask

    // BACK-TO-BACK ACCESSES
    task back_to_back();
      logic [63:0] words [2][256];
      logic [63:0] value;
      int index;
      int other;

      for (int i = 0; i < 4; i++)
        set_function(SPARE_FUNCTION + 4 + i, entry(4'(random_below(16)), 32'(random64()), 1'(random_below(2))));
      offer_percent = 90;
      for (int i = 0; i < 600; i++)
        queue_header(stimulus.behavior_window(random_below(KINDS)));
      for (int i = 0; i < 24; i++) begin
        index = SPARE_FUNCTION + 4 + i % 4;
        other = SPARE_FUNCTION + 4 + (i + 1 + random_below(3)) % 4;
        set_function(index, entry(4'(random_below(16)), 32'(random64()), 1'(random_below(2)), 1'(random_below(2))));
        read_function(other);
        read_function(index);
      end
      drain();
      offer_percent = 100;

      hold(2'b11);
      wait_idle();
      for (int lane = 0; lane < 2; lane++)
        for (int i = 0; i < 256; i++)
          words[lane][i] = ucode_image[i];
      for (int i = 0; i < 16; i++) begin
        index = 250 + i % 6;
        other = 250 + (i + 1 + random_below(5)) % 6;
        value = random64();
        write(ucode_address(i % 2, index, 0), value[31:0]);
        write(ucode_address(i % 2, index, 1), value[63:32]);
        words[i % 2][index] = value;
        read_ucode(i % 2, other, words[i % 2][other]);
        read_ucode(i % 2, index, value);
      end
      for (int lane = 0; lane < 2; lane++)
        for (int i = 250; i < 256; i++) begin
          write(ucode_address(lane, i, 0), ucode_image[i][31:0]);
          write(ucode_address(lane, i, 1), ucode_image[i][63:32]);
          read_ucode(lane, i, ucode_image[i]);
        end
      hold(2'b00);
    endtask

    // TABLE ADDRESSES
    // Entry 0, every index with one bit set or one bit clear, and the last entry, each with a
    // value of its own, so two indexes that reach one word show. Table contents are put back.
    function void walk_indexes(int bits, ref int indexes [$]);
      int mask = (1 << bits) - 1;
      indexes.delete();
      indexes.push_back(0);
      indexes.push_back(mask);
      for (int b = 0; b < bits; b++) begin
        indexes.push_back(1 << b);
        indexes.push_back(mask ^ (1 << b));
      end
    endfunction

    task address_walk();
      int indexes [$];
      logic [255:0] saved_policy [int];
      logic [63:0] saved_adjacency [int];
      logic [38:0] saved_function [int];
      logic [63:0] words [2][int];

      walk_indexes(8, indexes);
      foreach (indexes[i])
        if (model.policy_known[indexes[i]])
          saved_policy[indexes[i]] = model.policy_table[indexes[i]];
      foreach (indexes[i])
        set_policy(indexes[i], {random128(), random128()});
      foreach (indexes[i])
        read_policy(indexes[i]);
      foreach (saved_policy[i])
        set_policy(i, saved_policy[i]);

      foreach (indexes[i])
        if (model.adjacency_known[indexes[i]])
          saved_adjacency[indexes[i]] = model.adjacency_table[indexes[i]];
      foreach (indexes[i])
        set_adjacency(indexes[i], random64());
      foreach (indexes[i])
        read_adjacency(indexes[i]);
      foreach (saved_adjacency[i])
        set_adjacency(i, saved_adjacency[i]);

      hold(2'b11);
      wait_idle();
      foreach (indexes[i])
        for (int lane = 0; lane < 2; lane++) begin
          words[lane][indexes[i]] = random64();
          write(ucode_address(lane, indexes[i], 0), words[lane][indexes[i]][31:0]);
          write(ucode_address(lane, indexes[i], 1), words[lane][indexes[i]][63:32]);
        end
      foreach (indexes[i])
        for (int lane = 0; lane < 2; lane++)
          read_ucode(lane, indexes[i], words[lane][indexes[i]]);
      foreach (indexes[i])
        for (int lane = 0; lane < 2; lane++) begin
          write(ucode_address(lane, indexes[i], 0), ucode_image[indexes[i]][31:0]);
          write(ucode_address(lane, indexes[i], 1), ucode_image[indexes[i]][63:32]);
          read_ucode(lane, indexes[i], ucode_image[indexes[i]]);
        end
      hold(2'b00);

      walk_indexes(11, indexes);
      foreach (indexes[i])
        if (model.function_known[indexes[i]])
          saved_function[indexes[i]] = model.function_table[indexes[i]];
      foreach (indexes[i])
        set_function(indexes[i], 39'(random64()));
      foreach (indexes[i])
        read_function(indexes[i]);
      foreach (saved_function[i])
        set_function(i, saved_function[i]);

      for (int i = 0; i < 300; i++)
        queue_header(stimulus.behavior_window(random_below(KINDS)));
      drain();
    endtask

    // A write to locator word 3 goes nowhere, so it must leave the holding register alone.
    task unused_word_write();
      logic [255:0] first = {random128(), random128()};
      logic [255:0] second = {random128(), random128()};
      logic [3:0] strobe = partial_strobe();

      set_policy(SPARE_POLICY, first);
      write(locator_address(spare_locator, 3), 32'(random64()));
      read(locator_address(spare_locator, 3), 32'h0);
      for (int k = 0; k < 8; k++)
        write(policy_address(SPARE_POLICY + 1, k), second[32 * k +: 32], k == 3 ? strobe : 4'hf);
      second[96 +: 32] = merge_bytes(first[96 +: 32], second[96 +: 32], strobe);
      model.set_policy(SPARE_POLICY + 1, second);
      read_policy(SPARE_POLICY + 1);
    endtask

    // INCONSISTENT SRH
    // Each outcome is worked out here, and the model must give it as well. Targets 0 to 3 are
    // End, End.X, End.T and End.B6.Encaps.Red, and 4 to 6 End, End.X and End.T with the
    // NEXT-C-SID flavor. Shape columns: SL, last entry, extension length, HL, routing type, code.
    int srh_shapes [12][6] = '{
      '{5, 3, 8, 64, 4, 8}, '{3, 2, 4, 64, 4, 8}, '{4, 3, 8, 64, 4, 0}, '{1, 3, 9, 64, 4, 0},
      '{1, 4, 9, 64, 4, 8}, '{1, 0, 1, 64, 4, 8}, '{127, 126, 255, 64, 4, 0}, '{128, 127, 255, 64, 4, 8},
      '{0, 3, 4, 64, 4, 2}, '{5, 3, 8, 1, 4, 3}, '{3, 2, 4, 0, 4, 3}, '{5, 3, 8, 64, 3, 4}
    };

    function logic [127:0] srh_destination(int target, bit argument);
      logic [15:0] next = argument ? 16'h00ab : 16'h0000;
      case (target)
        0: return stimulus.main_sid(8'h01);
        1: return stimulus.main_sid(8'h02);
        2: return stimulus.main_sid(8'h03);
        3: return stimulus.main_sid(8'h38);
        4: return stimulus.csid(16'h0011, next);
        5: return stimulus.csid(16'h0012, next);
        default: return stimulus.csid(16'h0013, next);
      endcase
    endfunction

    // With a non-zero argument, End shifts DA and goes round to the /1 locator, whose End.X
    // entry drops the header with code 8 on the second pass.
    function npe_result_t srh_outcome(int target, bit argument, logic [511:0] received, logic [63:0] meta, int code);
      logic [3:0] behaviors [7] = '{BEHAVIOR_END, BEHAVIOR_END_X, BEHAVIOR_END_T, BEHAVIOR_END_B6_ENCAPS_RED,
                                    BEHAVIOR_END, BEHAVIOR_END_X, BEHAVIOR_END_T};
      logic [63:0] arguments [7] = '{64'h0, model.adjacency_table[3], 64'h1234, 64'h0, 64'h0, model.adjacency_table[9], 64'h77};
      logic [255:0] binding = model.policy_table[10];
      logic [3:0] behavior = behaviors[target];
      logic [511:0] edited = received;
      npe_result_t result;

      result.meta = meta;
      result.window = received;
      result.desc = {4'h0, 1'b0, 2'd1, behavior, 1'b0, 1'b0, 7'd0, 12'd0};
      result.fwd = {ACTION_DROP, 8'(code), 84'h0};
      if (code != 0 && !argument)
        return result;

      edited[455:448] = received[455:448] - 8'd1;
      if (argument) begin
        edited[319:192] = {received[319:272], received[255:192], 16'h0};
      end else if (target == 3) begin
        edited = '0;
        edited[511:480] = received[511:480];
        edited[479:464] = received[479:464] + 16'd64;
        edited[463:448] = {8'd43, received[455:448] - 8'd1};
        edited[447:320] = model.source_address;
        edited[319:192] = binding[255:128];
        edited[191:152] = {8'd41, 8'd2, 8'd4, 8'd1, 8'd0};
        edited[127:0] = binding[127:0];
      end else begin
        edited[319:192] = received[127:0];
        edited[167:160] = received[167:160] - 8'd1;
      end
      result.window = edited;

      if (argument && target == 4) begin
        result.desc = {4'h0, 1'b0, 2'd2, BEHAVIOR_END_X, 1'b0, 1'b1, 7'd0, 12'd0};
      end else if (target == 3) begin
        result.desc = {4'h0, 1'b0, 2'd1, behavior, 1'b1, 1'b0, 7'd64, 12'd0};
        result.fwd = {ACTION_FIB6, 8'd0, 84'h0};
      end else begin
        result.desc = {4'h0, 1'b0, 2'd1, behavior, 1'b0, 1'b1, 7'd0, 12'd0};
        result.fwd = {behavior == BEHAVIOR_END_X ? ACTION_ADJ : ACTION_FIB6, 8'd0, 20'h0, arguments[target]};
      end
      return result;
    endfunction

    task srh_checks();
      logic [511:0] value;
      logic [63:0] meta;
      npe_result_t result;
      npe_result_t modelled;
      string targets [7] = '{"End", "End.X", "End.T", "End.B6.Encaps.Red", "End NEXT-C-SID", "End.X NEXT-C-SID",
                             "End.T NEXT-C-SID"};
      string name;
      int headers = 0;
      int drops = 0;

      for (int target = 0; target < 7; target++)
        for (int argument = 0; argument < (target >= 4 ? 2 : 1); argument++)
          foreach (srh_shapes[k])
            if (argument == 0 || srh_shapes[k][5] == 8) begin
              value = stimulus.window(srh_destination(target, argument != 0), 8'(srh_shapes[k][0]), 8'(srh_shapes[k][3]),
                                      stimulus.transit_address());
              value = stimulus.with_srh(value, srh_shapes[k][0], srh_shapes[k][1], srh_shapes[k][2]);
              value[175:168] = 8'(srh_shapes[k][4]);
              meta = next_meta();
              name = targets[target];
              if (target >= 4)
                name = {name, argument != 0 ? " argument 00ab" : " argument 0"};
              name = $sformatf("%s, SL %0d, last entry %0d, extension length %0d, HL %0d, routing type %0d, code %0d", name,
                               srh_shapes[k][0], srh_shapes[k][1], srh_shapes[k][2], srh_shapes[k][3], srh_shapes[k][4],
                               srh_shapes[k][5]);
              result = srh_outcome(target, argument != 0, value, meta, srh_shapes[k][5]);
              modelled = model.run(value, meta);
              if (modelled != result)
                fail($sformatf("%s: the model gives %s, expected %s", name, describe_result(modelled), describe_result(result)));
              own_results[meta] = result;
              case_names[meta] = name;
              queue_header(value, meta);
              headers++;
              if (result.fwd[91:84] == CODE_SRH_INCONSISTENT)
                drops++;
            end
      drain();
      $display("SRH checks: %0d headers, %0d of them to be dropped with code 8", headers, drops);
    endtask

  endclass

  // RESERVE RUNS
  // The directed cases read their outcome edge by edge from the monitor's records. Without
  // +revision=eco the same stimulus runs, and the reserve must read zero and change nothing.
  class npe_reserve;

    localparam longint NEVER = 64'h4000_0000_0000_0000;

    // Two worked examples, a row for each run of edges: first and last edge, header taken,
    // result taken, F at the first edge and its step, reserve in force and hdr_ready after the
    // edge. Rows 0 to 6 fill an empty block against a reserve of 15 with hdr_valid high
    // throughout. Rows 7 to 24 raise the reserve from 0 to 15 over 57 held headers with the
    // write taken at edge 3, and rows 14, 17 and 20 hold the counts between the results, for
    // edges that the table leaves out.
    int example [25][8] = '{
      '{1, 55, 1, 0, 63, -1, 15, 1},
      '{56, 56, 1, 0, 8, 0, 15, 0},
      '{57, 105, 0, 0, 8, 0, 15, 0},
      '{106, 106, 0, 1, 8, 0, 15, 0},
      '{107, 107, 0, 0, 9, 0, 15, 0},
      '{108, 108, 0, 0, 9, 0, 15, 1},
      '{109, 109, 1, 0, 8, 0, 15, 0},
      '{3, 3, 0, 0, 7, 0, 0, 1},
      '{4, 4, 1, 0, 6, 0, 0, 1},
      '{5, 5, 1, 0, 5, 0, 15, 0},
      '{6, 9, 0, 0, 5, 0, 15, 0},
      '{10, 10, 0, 1, 5, 0, 15, 0},
      '{11, 11, 0, 0, 6, 0, 15, 0},
      '{12, 12, 0, 0, 6, 0, 15, 0},
      '{13, 19, 0, 0, 6, 0, 15, 0},
      '{20, 20, 0, 1, 6, 0, 15, 0},
      '{21, 22, 0, 0, 7, 0, 15, 0},
      '{23, 29, 0, 0, 7, 0, 15, 0},
      '{30, 30, 0, 1, 7, 0, 15, 0},
      '{31, 32, 0, 0, 8, 0, 15, 0},
      '{33, 39, 0, 0, 8, 0, 15, 0},
      '{40, 40, 0, 1, 8, 0, 15, 0},
      '{41, 41, 0, 0, 9, 0, 15, 0},
      '{42, 42, 0, 0, 9, 0, 15, 1},
      '{43, 43, 1, 0, 8, 0, 15, 0}
    };

    // WRAPPERS
    task write(logic [31:0] data, logic [3:0] strobe = 4'hf);
      write_expect(ADDRESS_CTRL, data, RESP_OKAY, strobe);
    endtask

    task write_answer(logic [31:0] data, output int response);
      axi_write(ADDRESS_CTRL, data, 4'hf, response);
    endtask

    task read(logic [15:0] address, logic [31:0] data);
      read_expect(address, data);
    endtask

    task read_word(logic [15:0] address, output logic [31:0] data);
      read_value(address, data);
    endtask

    task pause(int count);
      cycles(count);
    endtask

    task next_axi();
      next_axi_cycle();
    endtask

    task drain();
      wait_drained();
    endtask

    task reset_core(int count);
      core_reset(count);
    endtask

    // HELPERS
    function int effective(int reserve);
      return eco_revision ? reserve : 0;
    endfunction

    // headers that a block stood full with single-pass headers holds: the credits, or the FIFO
    // less the reserve and the seven headers beyond it
    function int limit(int reserve);
      return 71 - effective(reserve) < 64 ? 71 - effective(reserve) : 64;
    endfunction

    function logic [31:0] ctrl_value(int reserve, logic [1:0] holds = 2'b00);
      return {20'h0, 4'(effective(reserve)), 6'h0, holds};
    endfunction

    function void queue_single(int count);
      for (int i = 0; i < count; i++)
        queue_header(stimulus.workload_window());
    endfunction

    // compressed Ends to the pass limit; a push, then compressed Ends; End, compressed End,
    // then End.X on a used segment
    function void queue_chained(int count);
      int kinds [3] = '{30, 27, 2};
      logic [511:0] value;
      npe_result_t result;
      for (int i = 0; i < count; i++) begin
        value = stimulus.behavior_window(kinds[i % 3]);
        result = model.run(value, '0);
        if (result.desc[26:25] != 2'd3)
          fail($sformatf("test setup: kind %0d makes %0d passes, not 3", kinds[i % 3], result.desc[26:25]));
        queue_header(value);
      end
    endfunction

    function void queue_mixed(int count);
      for (int i = 0; i < count; i++)
        queue_header(chance(50) ? stimulus.workload_window() : stimulus.behavior_window(random_below(KINDS)));
    endfunction

    // one result taken at each of count edges in a row, from two edges on
    function void take_results(int count);
      for (int k = 0; k < count; k++)
        res_ready_plan[edge_number + 2 + k] = 1'b1;
    endfunction

    task wait_queue_empty();
      int waited = 0;
      while (header_queue.size() != 0 && waited < 8000) begin
        pause(1);
        waited++;
      end
      if (header_queue.size() != 0)
        fail($sformatf("test setup: %0d queued headers were never taken", header_queue.size()));
    endtask

    task wait_refused();
      int low = 0;
      int waited = 0;
      while (low < 40 && waited < 4000) begin
        pause(1);
        waited++;
        low = !hdr_ready && header_queue.size() != 0 ? low + 1 : 0;
      end
      if (low < 40)
        fail("test setup: hdr_ready never stayed low with headers waiting");
    endtask

    // single-pass headers left in the block behind res_ready low
    task hold_in_block(int count);
      set_ready(0);
      queue_single(count);
      wait_queue_empty();
      pause(150);
    endtask

    task check_free(int free, string name);
      logic [31:0] status;
      read_word(ADDRESS_STATUS, status);
      if (credits.free != free || status[14:8] != 7'(free))
        fail($sformatf("%s: %0d credits free by the count and %0d by STATUS, expected %0d", name, credits.free,
                       status[14:8], free));
    endtask

    // headers taken from an empty block
    task fill_check(int reserve, string name);
      longint taken_before = headers_accepted;
      set_ready(0);
      queue_single(70);
      wait_refused();
      if (headers_accepted - taken_before != limit(reserve))
        fail($sformatf("%s: %0d headers taken before hdr_ready stayed low, expected %0d", name,
                       headers_accepted - taken_before, limit(reserve)));
      check_free(64 - limit(reserve), name);
      set_ready(100);
      drain();
    endtask

    function bit record_at(longint at, output edge_record_t record);
      if (!edge_records.exists(at)) begin
        fail($sformatf("test setup: edge %0d was not recorded", at));
        return 1'b0;
      end
      record = edge_records[at];
      return 1'b1;
    endfunction

    function void check_example(string name, int first_row, int last_row, longint base);
      edge_record_t record;
      int free;
      for (int row = first_row; row <= last_row; row++)
        for (int step = example[row][0]; step <= example[row][1]; step++) begin
          free = example[row][4] + example[row][5] * (step - example[row][0]);
          if (!record_at(base + step, record))
            return;
          if (int'(record.taken) != example[row][2] || int'(record.result) != example[row][3] || record.free != free ||
              record.reserve != example[row][6] || int'(record.ready) != example[row][7]) begin
            fail($sformatf("%s, edge %0d (bench edge %0d): header %0d result %0d F %0d reserve %0d ready %0d, expected %0d %0d %0d %0d %0d",
                           name, step, base + step, record.taken, record.result, record.free, record.reserve, record.ready,
                           example[row][2], example[row][3], free, example[row][6], example[row][7]));
            return;
          end
        end
    endfunction

    task clean_up();
      recording = 1'b0;
      edge_records.delete();
      res_ready_plan.delete();
      offer_from_edge = 0;
      arm_offer = -1;
      arm_results.delete();
      offer_percent = 100;
      set_ready(100);
      drain();
    endtask

    // WORKED EXAMPLES
    task example_fill();
      longint base;
      write(32'h0000_0f00);
      set_ready(0);
      offer_from_edge = NEVER;
      queue_single(60);
      base = edge_number + 1;
      offer_from_edge = base + 1;
      res_ready_plan[base + 106] = 1'b1;
      recording = 1'b1;
      pause(112);
      if (eco_revision)
        check_example("example filling against a reserve of 15", 0, 6, base);
      clean_up();
    endtask

    task example_raise();
      longint base;
      write(32'h0000_0000);
      hold_in_block(57);
      if (credits.free != 7 || !res_valid)
        fail($sformatf("test setup: %0d credits free and res_valid %b before the example", credits.free, res_valid));
      offer_from_edge = NEVER;
      queue_single(6);
      arm_offer = 1;
      arm_results = '{7, 17, 27, 37};
      recording = 1'b1;
      write(32'h0000_0f00);
      while (edge_number < last_write_accept_edge + 42)
        pause(1);
      base = last_write_accept_edge - 3;
      if (eco_revision) begin
        check_example("example raising the reserve from 0 to 15", 7, 24, base);
        if (response_edge != base + 5)
          fail($sformatf("reserve write taken at edge %0d took effect at edge %0d, expected %0d", base + 3,
                         response_edge, base + 5));
      end
      clean_up();
      write(32'h0000_0000);
    endtask

    task run_table();
      example_fill();
      example_raise();
    endtask

    // EVERY RESERVE
    // Where the entries hold the block full, a single result taken at t lets the next header
    // in at t + 3, after a lane has taken one from the FIFO at t + 2. Where the credits hold
    // it, the returned credit lets one in at t + 2, as in the base.
    task single_result(int reserve);
      edge_record_t record;
      longint at = edge_number + 2;
      int lag = effective(reserve) >= 7 ? 3 : 2;
      res_ready_plan[at] = 1'b1;
      recording = 1'b1;
      pause(12);
      recording = 1'b0;
      for (int k = 0; k <= lag; k++)
        if (record_at(at + k, record) && (int'(record.result) != int'(k == 0) || int'(record.taken) != int'(k == lag) ||
                                          int'(record.ready) != int'(k == lag - 1))) begin
          fail($sformatf("reserve %0d, one result taken at edge %0d: at edge %0d result %b, header %b, hdr_ready %b after, expected a header at edge %0d",
                         reserve, at, at + k, record.result, record.taken, record.ready, at + lag));
          break;
        end
      edge_records.delete();
    endtask

    // Every locator entry not valid, so each header is a one-pass transit, and the reserve
    // written alone: hdr_ready stays high until the block is full, and low from then on.
    task transit_fill(int reserve);
      edge_record_t record;
      longint base;
      int full = limit(reserve);
      for (int n = 0; n < locator_count; n++)
        write_locator(n, model.locator_prefix[n], model.locator_length[n], model.locator_fbits[n], model.locator_base[n], 1'b0);
      write({20'h0, 4'(reserve), 8'h0}, 4'b0010);
      read(ADDRESS_CTRL, ctrl_value(reserve));
      set_ready(0);
      offer_from_edge = NEVER;
      queue_single(full + 20);
      base = edge_number + 1;
      offer_from_edge = base + 1;
      recording = 1'b1;
      pause(full + 603);
      recording = 1'b0;
      for (int k = 1; k <= full + 600; k++)
        if (record_at(base + k, record) && (int'(record.taken) != int'(k <= full) || int'(record.ready) != int'(k < full))) begin
          fail($sformatf("transit headers against a reserve of %0d: header %b and hdr_ready %b after edge %0d of the fill, expected %0d headers in a row and hdr_ready low for 600 edges after",
                         reserve, record.taken, record.ready, k, full));
          break;
        end
      clean_up();
      directed.restore_locators();
      write(32'h0000_0000);
    endtask

    task run_sweep();
      logic [3:0] strobes [3] = '{4'b0010, 4'b1111, 4'b0110};
      int reserve;
      longint taken_before;

      transit_fill(15);
      for (int step = 0; step < 16; step++) begin
        reserve = step * 7 % 16;
        write({20'h0, 4'(reserve), 8'h0}, strobes[step % 3]);
        read(ADDRESS_CTRL, ctrl_value(reserve));
        taken_before = headers_accepted;
        set_ready(0);
        queue_single(70);
        wait_refused();
        if (headers_accepted - taken_before != limit(reserve))
          fail($sformatf("reserve %0d: %0d headers taken before hdr_ready stayed low, expected %0d", reserve,
                         headers_accepted - taken_before, limit(reserve)));
        check_free(64 - limit(reserve), $sformatf("reserve %0d", reserve));

        // one, two and three results in a row, each letting in one header
        single_result(reserve);
        pause(20);
        take_results(2);
        pause(30);
        take_results(3);
        pause(30);
        if (headers_accepted - taken_before != limit(reserve) + 6)
          fail($sformatf("reserve %0d: %0d headers taken after six results, expected %0d", reserve,
                         headers_accepted - taken_before, limit(reserve) + 6));
        clean_up();
      end
      write(32'h0000_0000);
    endtask

    // RECIRCULATION UNDER THE RESERVE
    task run_recirc();
      longint taken_before;
      longint taken;
      int waited = 0;

      // Chained headers wait behind both holds until the reserve is reached. Once the holds
      // are cleared they make their passes, and new headers come in only as far as the entries
      // beyond the FIFO allow.
      write(32'h0000_0803, 4'b0011);
      read(ADDRESS_CTRL, ctrl_value(8, 2'b11));
      set_ready(0);
      taken_before = headers_accepted;
      queue_chained(56);
      queue_single(16);
      wait_refused();
      if (headers_accepted - taken_before != 64 - effective(8))
        fail($sformatf("%0d headers taken behind the holds, expected %0d", headers_accepted - taken_before, 64 - effective(8)));
      taken = headers_accepted;
      write(32'h0000_0000, 4'b0001);
      read(ADDRESS_CTRL, ctrl_value(8));
      while (!res_valid && waited < 3000) begin
        pause(1);
        waited++;
      end
      if (!res_valid)
        fail("no result came out after the holds were cleared");
      if (eco_revision && !credits.reserve_in_use())
        fail("test setup: the reserve is not in use when the first result comes out");
      max_in_flight = 0;
      pause(300);
      $display("reserve 8: %0d headers taken behind the holds, %0d after they were cleared, at most %0d in flight",
               taken - taken_before, headers_accepted - taken, max_in_flight);
      if (max_in_flight > limit(8))
        fail($sformatf("%0d headers in flight with a reserve of 8 after the holds were cleared, at most %0d allowed",
                       max_in_flight, limit(8)));
      set_ready(100);
      drain();

      // steady traffic against a reserve of 15
      write(32'h0000_0f00);
      max_in_flight = 0;
      chained_results_in_use = 0;
      set_ready(25);
      queue_mixed(400);
      drain();
      $display("reserve 15: at most %0d headers in flight, %0d chained results taken with the reserve in use",
               max_in_flight, chained_results_in_use);
      if (max_in_flight > limit(15))
        fail($sformatf("%0d headers were in flight with a reserve of 15, at most %0d allowed", max_in_flight, limit(15)));
      if (eco_revision && max_in_flight <= 64 - effective(15))
        fail($sformatf("test setup: at most %0d headers were in flight with a reserve of 15, so the headers beyond the FIFO went unused",
                       max_in_flight));
      if (eco_revision && chained_results_in_use == 0)
        fail("test setup: no chained result was taken with the reserve in use");
      set_ready(100);
      write(32'h0000_0000);
    endtask

    // WRITES UNDER TRAFFIC
    // One CTRL write with the block still: hdr_ready on both sides of its W, then a read.
    task write_case(logic [31:0] data, logic [3:0] strobe, logic [31:0] ctrl_after, bit ready_after);
      edge_record_t before_record;
      edge_record_t after_record;
      bit ready_now = hdr_ready;
      longint start = edge_number;
      recording = 1'b1;
      write(data, strobe);
      pause(2);
      recording = 1'b0;
      if (response_edge <= start)
        fail($sformatf("test setup: CTRL write %h took no effect that the monitor saw", data));
      else if (record_at(response_edge - 1, before_record) && record_at(response_edge, after_record) &&
               (before_record.ready != ready_now || after_record.ready != (eco_revision ? ready_after : ready_now)))
        fail($sformatf("CTRL write %h with strobe %b: hdr_ready %b after W - 1 and %b after W, expected %b and %b",
                       data, strobe, before_record.ready, after_record.ready, ready_now,
                       eco_revision ? ready_after : ready_now));
      read(ADDRESS_CTRL, eco_revision ? ctrl_after : ctrl_after & ~32'h0000_0f00);
      edge_records.delete();
    endtask

    // A CTRL write with headers offered from W on, or a result taken at W - 1.
    task write_at_edges(logic [31:0] data, int headers, bit credit, output edge_record_t at_response,
                        output edge_record_t after_response);
      if (headers > 0) begin
        offer_from_edge = NEVER;
        queue_single(headers);
        arm_offer = 2;
      end
      if (credit)
        arm_results = '{1};
      recording = 1'b1;
      write(data);
      pause(4);
      recording = 1'b0;
      if (record_at(response_edge, at_response))
        void'(record_at(response_edge + 1, after_response));
      edge_records.delete();
      offer_from_edge = 0;
    endtask

    task still_writes();
      edge_record_t at_response;
      edge_record_t after_response;

      // 61 headers held leave 3 credits and 10 entries free
      write(32'h0000_0000);
      hold_in_block(61);
      check_free(3, "still block");
      write_case(32'h0000_0a00, 4'b0010, 32'h0000_0a00, 1'b0);
      write_case(32'h0000_0900, 4'b1111, 32'h0000_0900, 1'b1);
      write_case(32'h0000_0e00, 4'b0110, 32'h0000_0e00, 1'b0);
      write_case(32'h0000_0500, 4'b0001, 32'h0000_0e00, 1'b0);
      write_case(32'h0000_0f03, 4'b0000, 32'h0000_0e00, 1'b0);
      write_case(32'h0000_0003, 4'b0010, 32'h0000_0000, 1'b1);
      write_case(32'hffff_fb03, 4'b1110, 32'h0000_0b00, 1'b0);
      write_case(32'hffff_f6fc, 4'b0011, 32'h0000_0600, 1'b1);
      write_case(32'h0000_0f00, 4'b1101, 32'h0000_0600, 1'b1);
      write_case(32'h0000_0a02, 4'b0011, 32'h0000_0a02, 1'b0);
      write_case(32'h0000_0000, 4'b0001, 32'h0000_0a00, 1'b0);

      // lowered with a header offered at W: refused at W, taken one edge later
      write_at_edges(32'h0000_0900, 1, 1'b0, at_response, after_response);
      if (eco_revision ? !at_response.offered || at_response.taken || !at_response.ready || !after_response.taken ||
                         after_response.ready || after_response.free != 2
                       : !at_response.offered || !at_response.taken)
        fail($sformatf("reserve lowered from 10 to 9 with E 10: header taken %b at W and %b after, hdr_ready %b and %b",
                       at_response.taken, after_response.taken, at_response.ready, after_response.ready));

      // raised with a header offered at W: taken at W, the next refused
      write(32'h0000_0500);
      write_at_edges(32'h0000_0900, 2, 1'b0, at_response, after_response);
      if (eco_revision ? !at_response.offered || !at_response.taken || at_response.ready || at_response.free != 1 ||
                         after_response.taken
                       : !at_response.taken || !after_response.taken)
        fail($sformatf("reserve raised from 5 to 9 with E 9: header taken %b at W and %b after, hdr_ready %b after W",
                       at_response.taken, after_response.taken, at_response.ready));

      // Raised from 8 to 9 with a result taken at W - 1: the dispatch at W + 1 brings E to 9,
      // which the old reserve would have let a header in on.
      write(32'h0000_0800);
      write_at_edges(32'h0000_0900, 0, 1'b1, at_response, after_response);
      if (eco_revision && (!at_response.returned || at_response.free != 2 || at_response.ready || after_response.ready ||
                           after_response.taken))
        fail($sformatf("reserve raised from 8 to 9 with a result taken at W - 1: F %0d, credit %b, hdr_ready %b after W and %b after W + 1",
                       at_response.free, at_response.returned, at_response.ready, after_response.ready));
      write(32'h0000_0000);
      clean_up();
    endtask

    task random_writes();
      logic [3:0] strobes [8] = '{4'b1111, 4'b0010, 4'b0011, 4'b0110, 4'b0001, 4'b0000, 4'b1101, 4'b1110};
      logic [31:0] ctrl_now = '0;
      logic [31:0] data;
      logic [3:0] strobe;
      int target;

      for (int round = 0; round < 6; round++) begin
        offer_percent = 60 + random_below(41);
        set_ready(5 + random_below(30));
        queue_single(300);
        for (int i = 0; i < 25; i++) begin
          pause(random_below(40));
          target = chance(15) ? (chance(50) ? 0 : 15) : credits.free + 5 + random_below(5);
          target = target < 0 ? 0 : target > 15 ? 15 : target;
          data = {16'(random64()), 4'(random64()), 4'(target), 6'(random64()), chance(10) ? 2'(1 + random_below(2)) : 2'b00};
          strobe = strobes[random_below(8)];
          if (strobe[0])
            ctrl_now[1:0] = data[1:0];
          if (strobe[1] && eco_revision)
            ctrl_now[11:8] = data[11:8];
          if (chance(30))
            fork
              write(data, strobe);
              read(ADDRESS_CTRL, ctrl_now);
            join
          else
            write(data, strobe);
        end
        write(32'h0000_0000);
        ctrl_now = '0;
        clean_up();
      end
      $display("reserve writes: %0d raised hdr_ready at W, %0d lowered it, %0d met a header and %0d a credit at W, %0d strobes left the reserve",
               rises_at_response, falls_at_response, takes_at_response, returns_at_response, strobes_ignored);
      if (eco_revision && (rises_at_response == 0 || falls_at_response == 0 || takes_at_response == 0 ||
                           returns_at_response == 0 || strobes_ignored == 0))
        fail("test setup: the random writes missed a case at W");
    endtask

    task run_write();
      still_writes();
      random_writes();
    endtask

    // RESERVE ABOVE THE FREE ENTRIES
    // With the block still and seven headers beyond the FIFO, E(W) is 71 less the headers
    // held. Each single result taken at t lets a lane take a header from the FIFO at t + 2, and
    // hdr_ready must rise at the (reserve - E(W) + 1)th of those edges, with no header taken
    // before it.
    task over_case(int fill, int reserve);
      edge_record_t record;
      longint answer;
      longint rise = NEVER;
      int entries = 71 - fill;
      int needed = reserve - entries + 1;
      int results = 0;
      bit risen = 1'b0;

      write(32'h0000_0000);
      hold_in_block(fill);
      recording = 1'b1;
      write({20'h0, 4'(reserve), 8'h0});
      answer = response_edge;
      queue_single(4);
      for (int k = 0; k <= needed; k++) begin
        take_results(1);
        pause(25);
      end
      recording = 1'b0;
      if (eco_revision) begin
        if (record_at(answer, record) && record.ready)
          fail($sformatf("reserve %0d over %0d free entries: hdr_ready high after W", reserve, entries));
        foreach (edge_records[at])
          if (at > answer && !risen) begin
            record = edge_records[at];
            if (record.result) begin
              results++;
              if (results == needed)
                rise = at + 2;
            end
            if (record.ready || record.taken) begin
              risen = 1'b1;
              if (!record.ready || record.taken || at != rise)
                fail($sformatf("reserve %0d over %0d free entries: hdr_ready %b and header taken %b at edge %0d after %0d results, expected to rise at edge %0d, two after the %0dth",
                               reserve, entries, record.ready, record.taken, at, results, rise, needed));
            end
          end
        if (!risen)
          fail($sformatf("reserve %0d over %0d free entries: hdr_ready never rose", reserve, entries));
      end
      clean_up();
      write(32'h0000_0000);
    endtask

    // Every header in the block when the reserve passes the free count still gives its result.
    task over_chained();
      write(32'h0000_0000);
      set_ready(0);
      queue_mixed(62);
      wait_queue_empty();
      pause(200);
      write(32'h0000_0f00);
      queue_mixed(30);
      set_ready(50);
      drain();
      write(32'h0000_0000);
      set_ready(100);
    endtask

    task run_over();
      over_case(61, 12);
      over_case(64, 15);
      over_case(60, 11);
      over_chained();
    endtask

    // RESETS
    // One access on the AXI ports, offered from inside a reset through its first cycle
    // after; the monitor checks the answer as it checks a storm access.
    task reset_with_access(bit core, int length, int kind, logic [31:0] data, logic [31:0] read_data);
      longint accepts;
      int waited = 0;
      storm_requested = 1'b1;
      while (write_busy || read_busy)
        pause(1);
      next_axi();
      accepts = write_accepts + read_accepts;
      storm_active = 1'b1;
      storm_read_data = read_data;
      s_axi_bready = 1'b1;
      s_axi_rready = 1'b1;
      if (kind != 2) begin
        s_axi_araddr = kind == 0 ? ADDRESS_CTRL : ADDRESS_VERSION;
        s_axi_arvalid = 1'b1;
      end
      if (core)
        rst_n = 1'b0;
      else
        s_axi_aresetn = 1'b0;
      for (int k = 0; k < length; k++)
        if (core)
          pause(1);
        else
          next_axi();
      if (core)
        rst_n = 1'b1;
      else
        s_axi_aresetn = 1'b1;
      if (kind == 2) begin
        s_axi_awaddr = ADDRESS_CTRL;
        s_axi_wdata = data;
        s_axi_wstrb = 4'hf;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
      end
      while (write_accepts + read_accepts == accepts && waited < 400) begin
        pause(1);
        waited++;
      end
      s_axi_arvalid = 1'b0;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      while (axi_pending.size() != 0 && waited < 800) begin
        pause(1);
        waited++;
      end
      if (waited >= 800)
        fail("the access offered across the reset was never answered");
      if (!core && first_accept_after_reset < axi_release_edge + 4)
        fail("address taken before AXI edge R + 2 of the slave reset");
      next_axi();
      next_axi();
      storm_active = 1'b0;
      storm_requested = 1'b0;
    endtask

    // A reserve write taken at the edge after a one-cycle core reset starts (lead 0), at the
    // edge it starts (1), or one edge before it (2): SLVERR, and the reserve stays zero.
    task write_into_reset(logic [31:0] data, int lead);
      longint accepts = write_accepts;
      int waited = 0;
      storm_requested = 1'b1;
      while (write_busy || read_busy)
        pause(1);
      next_axi();
      storm_active = 1'b1;
      s_axi_bready = 1'b1;
      s_axi_rready = 1'b1;
      s_axi_awaddr = ADDRESS_CTRL;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hf;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      while (!s_axi_awready)
        pause(1);
      pause(lead);
      rst_n = 1'b0;
      pause(1);
      rst_n = 1'b1;
      while (write_accepts == accepts && waited < 50) begin
        pause(1);
        waited++;
      end
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      while (axi_pending.size() != 0 && waited < 400) begin
        pause(1);
        waited++;
      end
      if (write_accepts == accepts || axi_pending.size() != 0)
        fail($sformatf("test setup: the CTRL write around the core reset with lead %0d was not taken or not answered", lead));
      next_axi();
      next_axi();
      storm_active = 1'b0;
      storm_requested = 1'b0;
    endtask

    task busy_block(int reserve);
      write({20'h0, 4'(reserve), 8'h0});
      set_ready(40);
      queue_mixed(150);
      pause(150 + random_below(50));
    endtask

    task after_core_reset(int reserve, string name);
      set_ready(100);
      drain();
      read(ADDRESS_VERSION, version_value);
      read(ADDRESS_CTRL, ctrl_value(reserve));
      fill_check(reserve, name);
    endtask

    task run_core_reset();
      longint accepts;
      int response;

      // a CTRL read offered through a one-cycle reset
      busy_block(9);
      reset_with_access(1'b1, 1, 0, '0, 32'h0);
      after_core_reset(0, "after a core reset with a reserve of 9");

      // a reserve write in progress when the reset starts
      busy_block(15);
      fork
        write_answer(32'h0000_0700, response);
        begin
          accepts = write_accepts;
          while (write_accepts == accepts)
            pause(1);
          reset_core(3);
        end
      join
      if (response != RESP_SLVERR)
        fail($sformatf("CTRL write cut by the core reset answered %0d, expected SLVERR", response));
      after_core_reset(0, "after a core reset that cut a reserve write");

      // a reserve write answered just before the reset
      busy_block(5);
      fork
        write_answer(32'h0000_0b00, response);
        begin
          accepts = write_accepts;
          while (write_accepts == accepts)
            pause(1);
          while (!s_axi_bvalid)
            pause(1);
          reset_core(2);
        end
      join
      if (response != RESP_OKAY)
        fail($sformatf("CTRL write answered before the core reset answered %0d", response));
      after_core_reset(0, "after a core reset just behind a reserve write");

      // a reserve write offered in the first cycle after the reset
      busy_block(12);
      reset_with_access(1'b1, 6, 2, 32'h0000_0c00, 32'h0);
      after_core_reset(12, "reserve written in the first cycle after a core reset");

      // reserve writes taken around the edge of a one-cycle reset
      for (int lead = 0; lead < 3; lead++) begin
        busy_block(7 + lead);
        write_into_reset(32'h0000_0d00, lead);
        after_core_reset(0, $sformatf("after a one-cycle core reset with lead %0d on a reserve write", lead));
      end

      // VERSION offered through the reset
      busy_block(3);
      reset_with_access(1'b1, 2, 1, '0, version_value);
      after_core_reset(0, "after a core reset with a reserve of 3");
      write(32'h0000_0000);
    endtask

    // A CTRL write taken at the slave reset's first edge is lost.
    task lost_write(logic [31:0] data);
      longint accepts = write_accepts;
      storm_requested = 1'b1;
      while (write_busy || read_busy)
        pause(1);
      next_axi();
      storm_active = 1'b1;
      s_axi_bready = 1'b1;
      s_axi_rready = 1'b1;
      s_axi_awaddr = ADDRESS_CTRL;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hf;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      while (!s_axi_awready)
        pause(1);
      s_axi_aresetn = 1'b0;
      next_axi();
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      next_axi();
      s_axi_aresetn = 1'b1;
      repeat (4)
        next_axi();
      if (write_accepts != accepts)
        fail("test setup: the CTRL write was taken outside the slave reset edge");
      storm_active = 1'b0;
      storm_requested = 1'b0;
    endtask

    // A CTRL write whose response would rise at the slave reset's first edge gets none, and
    // takes effect at that edge.
    task withdrawn_write(logic [31:0] data);
      longint accepts;
      longint responses = storm_responses;
      storm_requested = 1'b1;
      while (write_busy || read_busy)
        pause(1);
      next_axi();
      storm_active = 1'b1;
      s_axi_bready = 1'b1;
      s_axi_rready = 1'b1;
      accepts = write_accepts;
      s_axi_awaddr = ADDRESS_CTRL;
      s_axi_wdata = data;
      s_axi_wstrb = 4'b0010;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      while (write_accepts == accepts)
        pause(1);
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_aresetn = 1'b0;
      repeat (3)
        next_axi();
      s_axi_aresetn = 1'b1;
      repeat (4)
        next_axi();
      if (storm_responses != responses)
        fail("CTRL write cut at its response edge by the slave reset was answered");
      storm_active = 1'b0;
      storm_requested = 1'b0;
    endtask

    task run_axi_reset();
      write(32'h0000_0a00);
      set_ready(30);
      queue_single(1500);
      pause(300);
      reset_with_access(1'b0, 1, 0, '0, ctrl_value(10));
      pause(100);
      lost_write(32'h0000_0d00);
      read(ADDRESS_CTRL, ctrl_value(10));
      pause(100);
      withdrawn_write(32'h0000_0c00);
      read(ADDRESS_CTRL, ctrl_value(12));
      pause(100);
      reset_with_access(1'b0, 5, 1, '0, version_value);
      pause(100);
      reset_with_access(1'b0, 2, 0, '0, ctrl_value(12));
      read(ADDRESS_VERSION, version_value);

      // the block fills to the reserve that came through
      set_ready(0);
      wait_refused();
      check_free(64 - limit(12), "after the slave resets");
      $display("hdr_ready changed %0d times while the slave was in reset", slave_reset_ready_changes);
      if (eco_revision && slave_reset_ready_changes == 0)
        fail("test setup: hdr_ready never changed while the slave was in reset");
      clean_up();
      write(32'h0000_0000);
    endtask

  endclass

  // WATCHDOG
  initial begin
    cycles(150_000);
    fail("watchdog: the run took more than 150,000 cycles");
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // MAIN
  initial begin
    string revision = "base";
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    stimulus = new(seed);
    model = new();
    variant = null;
    directed = new();
    reserve_runs = new();
    $display("test %s, seed %0d", test_name, seed);

    // +revision=eco runs the bench on tuatara_npe_eco: VERSION reads 0x4E50_0101, CTRL[11:8]
    // reads back the reserve, and the reserve monitor watches every run. Without it the block
    // is the base, whose reserve reads zero and changes nothing, and only the reserve runs
    // are watched, against a reserve of 0. +credit_check watches every run in either.
    void'($value$plusargs("revision=%s", revision));
    if (revision == "eco") begin
      eco_revision = 1'b1;
      version_value = VERSION_ECO;
      $display("revision tuatara_npe_eco");
    end else if (revision != "base") begin
      fail({"unknown revision ", revision});
    end
    credits = new(eco_revision);
    reserve_watch = eco_revision || test_name.substr(0, 7) == "reserve_" || $test$plusargs("credit_check");
    digest_on = $test$plusargs("digest");

    start_run();
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "behaviors": run_behaviors();
      "lane": run_lane();
      "ready": run_ready();
      "tables": run_tables();
      "credits": run_credits();
      "core_reset": run_core_reset();
      "axi_reset": run_axi_reset();
      "random": run_random();
      "ucode": directed.run_ucode();
      "recirc": directed.run_recirc();
      "reserve_table": reserve_runs.run_table();
      "reserve_sweep": reserve_runs.run_sweep();
      "reserve_recirc": reserve_runs.run_recirc();
      "reserve_write": reserve_runs.run_write();
      "reserve_over": reserve_runs.run_over();
      "reserve_core_reset": reserve_runs.run_core_reset();
      "reserve_axi_reset": reserve_runs.run_axi_reset();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
