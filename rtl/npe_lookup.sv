// Locator match, function index and function table read for each header.
module npe_lookup #(
  parameter int LOCATORS = 16
) (
  input  logic                     clk,          // clk_lookup
  input  logic                     core_rst,
  input  logic                     scan_en,

  input  logic                     la_valid,
  input  logic [127:0]             la_data,
  output logic                     la_room,
  input  logic                     disp_pop,

  output logic                     lk_valid,
  output logic [7:0]               lk_entry,
  output logic [3:0]               lk_behavior,
  output logic                     lk_transit,
  output logic [31:0]              lk_arg,
  output logic [6:0]               lk_length,
  output logic                     lk_arg_zero,

  output logic [LOCATORS*64-1:0]   loc_prefix,
  output logic [LOCATORS*7-1:0]    loc_length,
  output logic [LOCATORS-1:0]      loc_valid,

  input  logic                     ft_req,
  input  logic                     loc_req,
  input  logic                     acc_we,
  input  logic [10:0]              acc_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0]              acc_wdata,    // reserved bits of locator word 2 unused
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                     ft_done,
  output logic [38:0]              ft_rdata,
  output logic                     loc_done,
  output logic [95:0]              loc_rdata,

  output logic                     wake
);

  localparam int DEPTH = 5;              // results booked, from compare to queue
  localparam int INDEX_BITS = $clog2(LOCATORS);

  typedef struct packed {
    logic [7:0]  entry;
    logic [3:0]  behavior;
    logic        transit;
    logic [31:0] arg;
    logic [6:0]  length;
    logic        arg_zero;
  } result_t;

  logic                unit_rst;

  // locator entries
  logic [63:0]         prefix [LOCATORS];
  logic [6:0]          length [LOCATORS];
  logic [3:0]          fbits  [LOCATORS];
  logic [10:0]         base   [LOCATORS];
  logic [LOCATORS-1:0] valid;
  logic [INDEX_BITS-1:0] loc_slot;

  // compare stage
  logic                compare_valid;
  logic [LOCATORS-1:0] match;
  logic [127:0]        compare_da;

  // index stage
  logic [LOCATORS-1:0] first;
  logic                lower_match;
  logic [6:0]          shift [LOCATORS];
  logic [6:0]          select_length;
  logic [3:0]          select_fbits;
  logic [10:0]         select_base;
  logic [6:0]          select_shift;
  logic [10:0]         function_bits;
  logic [10:0]         function_mask;
  logic [127:0]        arg_mask;
  logic                index_valid;
  logic                index_hit;
  logic [10:0]         index;
  logic [6:0]          index_length;
  logic                index_arg_zero;

  // table stage
  logic                table_valid;
  logic                table_hit;
  logic [6:0]          table_length;
  logic                table_arg_zero;
  logic                table_read;
  logic [38:0]         table_rdata;
  logic                table_write;
  logic                csr_table_access;
  logic                csr_table_wait;
  logic [3:0]          table_behavior;
  logic                table_flavor;
  result_t             table_result;

  // queue
  result_t             slot       [DEPTH];
  result_t             head;
  logic [DEPTH-1:0]    slot_valid;
  logic [DEPTH-1:0]    shifted_valid;
  logic [DEPTH-1:0]    load_slot;
  logic [2:0]          booked;

  always_ff @(posedge clk) begin
    unit_rst <= core_rst;
  end

  // LOCATOR ENTRIES
  // No reset, because the entries keep their contents through both resets.
  // A write waits for a cycle without a compare, so a header never sees
  // fields of two versions of one entry.
  always_ff @(posedge clk) begin
    if (loc_req && acc_we && !loc_done && !la_valid) begin
      prefix[loc_slot] <= acc_wdata[63:0];
      length[loc_slot] <= acc_wdata[70:64];
      fbits[loc_slot]  <= acc_wdata[75:72];
      base[loc_slot]   <= acc_wdata[90:80];
      valid[loc_slot]  <= acc_wdata[95];
    end
  end

  always_ff @(posedge clk) begin
    if (unit_rst || !loc_req) begin
      loc_done <= 1'b0;
    end else if (!la_valid) begin
      loc_done <= 1'b1;
    end
  end

  assign loc_slot  = acc_index[INDEX_BITS-1:0];
  assign loc_rdata = {valid[loc_slot], 4'd0, base[loc_slot], 4'd0, fbits[loc_slot], 1'b0, length[loc_slot], prefix[loc_slot]};

  for (genvar n = 0; n < LOCATORS; n++) begin : g_export
    assign loc_prefix[64*n +: 64] = prefix[n];
    assign loc_length[7*n +: 7]   = length[n];
  end

  assign loc_valid = valid;

  // COMPARE
  always_ff @(posedge clk) begin
    if (la_valid) begin
      for (int n = 0; n < LOCATORS; n++) begin
        match[n] <= valid[n] && ((la_data[127:64] ^ prefix[n]) & ~({64{1'b1}} >> length[n])) == 64'd0;
      end
      compare_da <= la_data;
    end
  end

  always_ff @(posedge clk) begin
    if (unit_rst) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= la_valid;
    end
  end

  // FIRST MATCH AND INDEX
  // The function lies right after the locator, so it is shifted down by
  // 128 - length - fbits, which is at least 53. The amount is formed per
  // entry from the static fields to keep the subtraction off the match path.
  for (genvar n = 0; n < LOCATORS; n++) begin : g_shift
    assign shift[n] = 7'd0 - length[n] - {3'd0, fbits[n]};
  end

  always_comb begin
    lower_match   = 1'b0;
    select_length = '0;
    select_fbits  = '0;
    select_base   = '0;
    select_shift  = '0;
    for (int n = 0; n < LOCATORS; n++) begin
      first[n]    = match[n] && !lower_match;
      lower_match = lower_match || match[n];
    end
    for (int n = 0; n < LOCATORS; n++) begin
      select_length |= {7{first[n]}} & length[n];
      select_fbits  |= {4{first[n]}} & fbits[n];
      select_base   |= {11{first[n]}} & base[n];
      select_shift  |= {7{first[n]}} & shift[n];
    end
  end

  assign function_mask  = ~({11{1'b1}} << select_fbits);
  assign function_bits  = 11'(compare_da >> select_shift) & function_mask;
  assign arg_mask       = {128{1'b1}} >> select_length;

  always_ff @(posedge clk) begin
    if (compare_valid) begin
      index          <= select_base | function_bits;
      index_length   <= select_length;
      index_arg_zero <= (compare_da & arg_mask) == 128'd0;
      index_hit      <= match != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (unit_rst) begin
      index_valid <= 1'b0;
    end else begin
      index_valid <= compare_valid;
    end
  end

  // FUNCTION TABLE
  // A header read wins the port, and a register access takes a free cycle.
  // Read data is captured one edge after the read and held for the handshake.
  assign table_read       = index_valid && index_hit;
  assign csr_table_access = ft_req && !ft_done && !csr_table_wait && !table_read;
  assign table_write      = csr_table_access && acc_we;

  npe_sram_2048x39 u_ftable (
    .clk     (clk),
    .scan_en (scan_en),
    .read    (table_read || (csr_table_access && !acc_we)),
    .write   (table_write),
    .addr    (table_read ? index : acc_index),
    .wdata   (acc_wdata[38:0]),
    .rdata   (table_rdata)
  );

  always_ff @(posedge clk) begin
    if (unit_rst) begin
      csr_table_wait <= 1'b0;
      ft_done        <= 1'b0;
    end else begin
      csr_table_wait <= csr_table_access;
      if (csr_table_wait) begin
        ft_done <= 1'b1;
      end else if (!ft_req) begin
        ft_done <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (csr_table_wait && !acc_we) begin
      ft_rdata <= table_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (index_valid) begin
      table_hit      <= index_hit;
      table_length   <= index_length;
      table_arg_zero <= index_arg_zero;
    end
  end

  always_ff @(posedge clk) begin
    if (unit_rst) begin
      table_valid <= 1'b0;
    end else begin
      table_valid <= index_valid;
    end
  end

  // ENTRY
  // No match starts at address 8 and an entry that is not valid at 248.
  assign table_behavior = table_rdata[37:34];
  assign table_flavor   = table_rdata[33] && table_behavior >= 4'd1 && table_behavior <= 4'd3;

  assign table_result.transit  = !table_hit;
  assign table_result.length   = table_length;
  assign table_result.arg_zero = table_arg_zero;
  assign table_result.behavior = table_hit ? table_behavior : 4'd0;
  assign table_result.arg      = table_hit ? table_rdata[31:0] : 32'd0;
  assign table_result.entry    = !table_hit       ? 8'd8 :
                                 !table_rdata[38] ? 8'd248 :
                                 {table_behavior, table_flavor, 3'b000};

  // RESULT QUEUE
  // Entry 0 is the head, and a pop shifts the queue down one place.
  assign shifted_valid = disp_pop ? slot_valid >> 1 : slot_valid;

  assign load_slot = {shifted_valid[DEPTH-2:0], 1'b1} & ~shifted_valid & {DEPTH{table_valid}};

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH - 1; i++) begin
      if (disp_pop && slot_valid[i+1]) begin
        slot[i] <= slot[i+1];
      end else if (load_slot[i]) begin
        slot[i] <= table_result;
      end
    end
    if (load_slot[DEPTH-1]) begin
      slot[DEPTH-1] <= table_result;
    end
  end

  always_ff @(posedge clk) begin
    if (unit_rst) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= shifted_valid | load_slot;
    end
  end

  assign head        = slot[0];
  assign lk_valid    = slot_valid[0];
  assign lk_entry    = head.entry;
  assign lk_behavior = head.behavior;
  assign lk_transit  = head.transit;
  assign lk_arg      = head.arg;
  assign lk_length   = head.length;
  assign lk_arg_zero = head.arg_zero;

  // BOOKING
  // A header is booked from its compare until its pop, and the look-ahead
  // read is allowed only while a place in the queue is left for it.
  always_ff @(posedge clk) begin
    if (unit_rst) begin
      booked <= 3'd0;
    end else if (la_valid && !disp_pop) begin
      booked <= booked + 3'd1;
    end else if (disp_pop && !la_valid) begin
      booked <= booked - 3'd1;
    end
  end

  assign la_room = booked < 3'(DEPTH - 1) || (booked == 3'(DEPTH - 1) && !la_valid);

  // WAKE
  assign wake = la_valid || compare_valid || index_valid || table_valid || slot_valid[0] ||
                ft_req || ft_done || csr_table_wait || loc_req || loc_done;

endmodule
