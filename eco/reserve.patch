--- rtl/npe_intake.sv
+++ rtl/npe_intake.sv
@@ -23,6 +23,12 @@
   output logic [575:0] fifo_wdata,
   output logic [5:0]   fifo_wtag,
 
+  input  logic         reserve_write,
+  input  logic [3:0]   reserve_wdata,
+  output logic [3:0]   reserve,
+  input  logic [6:0]   fifo_entries,             // FIFO entries held: write pointer less head pointer
+  input  logic         fifo_pop,                 // dispatch takes the FIFO head at this edge
+
   output logic [6:0]   free_credits
 );
 
@@ -31,6 +37,11 @@
   logic         input_full;
   logic         input_full_next;
   logic [575:0] input_header;             // {meta, window}
+  logic [6:0]   entries_total;            // entries held after this edge with the reserve, before accept and pop
+  logic         entries_spare;
+  logic         entries_spare_taken;
+  logic         entries_spare_popped;
+  logic         entries_left;
   logic         credit_left;
   logic         merge_free;
 
@@ -74,11 +85,41 @@
     end
   end
 
+  // RESERVE
+  // reserve_write lasts one AXI cycle, so the flops load at the clk edge before
+  // the response edge and again at the response edge.
+  always_ff @(posedge clk) begin
+    if (unit_rst) begin
+      reserve <= 4'd0;
+    end else if (reserve_write) begin
+      reserve <= reserve_wdata;
+    end
+  end
+
   // HDR_READY
-  // Ready is decided one cycle ahead. A credit must be left after this edge,
-  // and a full input register must not meet the recirculated header that
-  // recirc_early announces for the next cycle.
+  // Ready is decided one cycle ahead. A credit must be left after this edge, more
+  // FIFO entries than the reserve must be free after it, and a full input register
+  // must not meet the recirculated header that recirc_early announces for the next
+  // cycle. A header holds an entry from the edge at which it is taken, in the input
+  // register until its FIFO write, and a recirculated header from its write; each
+  // holds it until its dispatch pops the FIFO head.
   assign credit_left = free_credits > 7'd1 || credit_return || (free_credits == 7'd1 && !accept);
+
+  assign entries_total        = fifo_entries + 7'(input_full) + 7'(recirc_valid) + 7'(reserve);
+  assign entries_spare        = entries_total < 7'd64;
+  assign entries_spare_taken  = entries_total < 7'd63;
+  assign entries_spare_popped = entries_total < 7'd65;
+
+  // accept and fifo_pop only select among compares of earlier signals, so hdr_valid
+  // keeps its short path to the ready register.
+  always_comb begin
+    case ({accept, fifo_pop})
+      2'b10:   entries_left = entries_spare_taken;
+      2'b01:   entries_left = entries_spare_popped;
+      default: entries_left = entries_spare;
+    endcase
+  end
+
   assign merge_free  = !(input_full_next && recirc_early);
 
   // The raw port clears ready at the first low sample, and core_rst keeps it
@@ -87,7 +128,7 @@
     if (!rst_n || core_rst || unit_rst) begin
       hdr_ready <= 1'b0;
     end else begin
-      hdr_ready <= credit_left && merge_free;
+      hdr_ready <= credit_left && entries_left && merge_free;
     end
   end
 
--- rtl/npe_fifo.sv
+++ rtl/npe_fifo.sv
@@ -15,6 +15,7 @@
   input  logic         la_room,
   output logic         la_valid,
   output logic [127:0] la_data,          // destination address
+  output logic [6:0]   entries,          // entries held: write_ptr - head_ptr
   output logic         wake
 );
 
@@ -96,6 +97,27 @@
 
   assign la_data = head_data[319:192];
 
+  // ENTRIES
+  // The entries held, counted at the edges at which the pointers move, so that
+  // the count equals write_ptr - head_ptr after every edge without a subtracter
+  // in the intake's ready path. The count one up and one down come from the
+  // count alone, so that the pop, late in the cycle, only selects among them.
+  logic [6:0] entries_held;
+  logic [6:0] entries_up;
+  logic [6:0] entries_down;
+  assign entries_up = entries_held + 7'd1;
+  assign entries_down = entries_held - 7'd1;
+  always_ff @(posedge clk) begin
+    if (unit_rst) begin
+      entries_held <= 7'd0;
+    end else if (write && !disp_pop) begin
+      entries_held <= entries_up;
+    end else if (disp_pop && !write) begin
+      entries_held <= entries_down;
+    end
+  end
+  assign entries = entries_held;
+
   // WAKE
   assign wake = write || !empty;
 
--- rtl/npe_csr.sv
+++ rtl/npe_csr.sv
@@ -33,6 +33,9 @@
   input  logic [1:0]   lane_idle,
   input  logic [6:0]   free_credits,
   output logic [1:0]   ctrl_hold,
+  output logic         reserve_write,
+  output logic [3:0]   reserve_wdata,
+  input  logic [3:0]   reserve,            // clk register
   output logic [127:0] srcaddr,
 
   output logic [1:0]   uc_req,
@@ -59,7 +62,7 @@
   localparam logic [1:0]  OKAY    = 2'b00;
   localparam logic [1:0]  SLVERR  = 2'b10;
   localparam logic [1:0]  DECERR  = 2'b11;
-  localparam logic [31:0] VERSION = 32'h4E50_0100;
+  localparam logic [31:0] VERSION = 32'h4E50_0101;
 
   // targets of a core access, one bit each
   localparam int T_UC0 = 0;
@@ -193,7 +196,7 @@
 
   // REGISTER READ DATA
   assign read_hold_word = read_hold[32*hold_word +: 32];
-  assign register_rdata = dec_ctrl                     ? {30'd0, ctrl_hold} :
+  assign register_rdata = dec_ctrl                     ? {20'd0, reserve, 6'd0, ctrl_hold} :
                           dec_status                   ? {17'd0, free_credits, 6'd0, lane_idle} :
                           dec_version                  ? VERSION :
                           dec_locators                 ? 32'(LOCATORS) :
@@ -394,6 +397,10 @@
     end
   end
 
+  // The reserve flops sit in the intake on clk, so the write strobe repeats the hold write condition.
+  assign reserve_write = !slave_rst && !core_in_reset && state == EXECUTE && is_write && dec_ctrl && wstrb[1];
+  assign reserve_wdata = wdata[11:8];
+
   // CORE ACCESS ENGINE
   // Only the core reset clears the engine, so an access that was passed to
   // the core finishes there after a slave reset.
--- rtl/tuatara_npe.sv
+++ rtl/tuatara_npe.sv
@@ -140,6 +140,10 @@
 
   // register access
   logic [1:0]               ctrl_hold;
+  logic                     reserve_write;
+  logic [3:0]               reserve_wdata;
+  logic [3:0]               reserve;
+  logic [6:0]               fifo_entries;
   logic [127:0]             srcaddr;
   logic [1:0]               lane_idle;
   logic [1:0]               uc_req;
@@ -207,6 +211,11 @@
     .fifo_write    (fifo_write),
     .fifo_wdata    (fifo_wdata),
     .fifo_wtag     (fifo_wtag),
+    .reserve_write (reserve_write),
+    .reserve_wdata (reserve_wdata),
+    .reserve       (reserve),
+    .fifo_entries  (fifo_entries),
+    .fifo_pop      (disp_pop),
     .free_credits  (free_credits)
   );
 
@@ -224,6 +233,7 @@
     .la_room   (la_room),
     .la_valid  (la_valid),
     .la_data   (la_data),
+    .entries   (fifo_entries),
     .wake      (wake_fifo)
   );
 
@@ -459,6 +469,9 @@
     .lane_idle       (lane_idle),
     .free_credits    (free_credits),
     .ctrl_hold       (ctrl_hold),
+    .reserve_write   (reserve_write),
+    .reserve_wdata   (reserve_wdata),
+    .reserve         (reserve),
     .srcaddr         (srcaddr),
     .uc_req          (uc_req),
     .pol_req         (pol_req),
