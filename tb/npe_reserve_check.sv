module npe_reserve_check (
  input logic clk,
  input logic rst_n,
  input logic axi_clk_en,
  input logic s_axi_aresetn,
  input logic reserve_write,
  input logic [6:0] fifo_entries,
  input logic [6:0] write_ptr,
  input logic [6:0] head_ptr
);

  logic core_reset_low = 1'b0;         // rst_n low at the last clk edge
  logic slave_reset_low = 1'b0;        // s_axi_aresetn low at the last AXI edge

  always @(posedge clk) begin
    if (core_reset_low && reserve_write)
      $error("reserve_write high in a cycle after rst_n was sampled low");
    if (slave_reset_low && reserve_write)
      $error("reserve_write high in an AXI cycle after s_axi_aresetn was sampled low");
    // The FIFO's entry count stands for write_ptr - head_ptr in the intake's ready rule.
    // Unknown until the unit reset has acted (a reduction XOR, since Icarus 13.0 misreads $isunknown).
    if ((^{fifo_entries, write_ptr, head_ptr}) !== 1'bx && fifo_entries !== 7'(write_ptr - head_ptr))
      $error("FIFO entry count %0d, but write_ptr - head_ptr is %0d", fifo_entries, 7'(write_ptr - head_ptr));
    core_reset_low <= !rst_n;
    if (axi_clk_en)
      slave_reset_low <= !s_axi_aresetn;
  end

endmodule

// Sign-off's bench may not reach inside dut, so only make eco-bench compiles this file. A
// strobe during a core reset loads flops that the intake's reset clears an edge later, which
// no port shows, and the entry count is checked against the pointers at every edge.
bind tuatara_npe npe_reserve_check u_reserve_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .axi_clk_en    (axi_clk_en),
  .s_axi_aresetn (s_axi_aresetn),
  .reserve_write (u_csr.reserve_write),
  .fifo_entries  (u_fifo.entries),
  .write_ptr     (u_fifo.write_ptr),
  .head_ptr      (u_fifo.head_ptr)
);
