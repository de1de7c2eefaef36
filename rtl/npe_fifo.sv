// Header FIFO in nine bank macros, with tag array and pointers.
module npe_fifo (
  input  logic         clk,              // clk_intake
  input  logic         core_rst,
  input  logic         scan_en,

  input  logic         write,
  input  logic [575:0] wdata,
  input  logic [5:0]   wtag,

  input  logic         disp_pop,
  output logic [575:0] head_data,
  output logic [5:0]   head_tag,

  input  logic         la_room,
  output logic         la_valid,
  output logic [127:0] la_data,          // destination address
  output logic         wake
);

  logic       unit_rst;
  logic [6:0] write_ptr;
  logic [6:0] head_ptr;
  logic [6:0] look_ptr;
  logic       empty;
  logic       la_read;
  logic [5:0] tags [64];

  always_ff @(posedge clk) begin
    unit_rst <= core_rst;
  end

  // POINTERS
  assign empty   = write_ptr == head_ptr;
  assign la_read = look_ptr != write_ptr && la_room && !disp_pop;

  always_ff @(posedge clk) begin
    if (unit_rst) begin
      write_ptr <= 7'd0;
      head_ptr  <= 7'd0;
      look_ptr  <= 7'd0;
      la_valid  <= 1'b0;
    end else begin
      if (write) begin
        write_ptr <= write_ptr + 7'd1;
      end
      if (disp_pop) begin
        head_ptr <= head_ptr + 7'd1;
      end
      if (la_read) begin
        look_ptr <= look_ptr + 7'd1;
      end
      la_valid <= la_read;
    end
  end

  // TAG ARRAY
  always_ff @(posedge clk) begin
    if (write) begin
      tags[write_ptr[5:0]] <= wtag;
    end
  end

  always_ff @(posedge clk) begin
    if (disp_pop) begin
      head_tag <= tags[head_ptr[5:0]];
    end
  end

  // BANKS
  // Banks 3 and 4 hold the destination address and also serve the look-ahead
  // read, which yields to a pop.
  for (genvar k = 0; k < 9; k++) begin : g_bank
    logic       bank_read;
    logic [5:0] bank_raddr;

    if (k == 3 || k == 4) begin : g_shared
      assign bank_read  = disp_pop || la_read;
      assign bank_raddr = disp_pop ? head_ptr[5:0] : look_ptr[5:0];
    end else begin : g_head
      assign bank_read  = disp_pop;
      assign bank_raddr = head_ptr[5:0];
    end

    npe_regfile_64x64 u_ram (
      .clk     (clk),
      .scan_en (scan_en),
      .read    (bank_read),
      .write   (write),
      .raddr   (bank_raddr),
      .waddr   (write_ptr[5:0]),
      .wdata   (wdata[64*k +: 64]),
      .rdata   (head_data[64*k +: 64])
    );
  end

  assign la_data = head_data[319:192];

  // WAKE
  assign wake = write || !empty;

endmodule
