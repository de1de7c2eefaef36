// Integrator's top: one tuatara_npe with every port on a top port of the same name.
module npe_top (
  axi_clk_en,
  clk,
  hdr_ready,
  hdr_valid,
  res_ready,
  res_valid,
  rst_n,
  s_axi_aresetn,
  s_axi_arready,
  s_axi_arvalid,
  s_axi_awready,
  s_axi_awvalid,
  s_axi_bready,
  s_axi_bvalid,
  s_axi_rready,
  s_axi_rvalid,
  s_axi_wready,
  s_axi_wvalid,
  scan_en,
  hdr_meta,
  hdr_window,
  res_desc,
  res_fwd,
  res_meta,
  res_window,
  s_axi_araddr,
  s_axi_awaddr,
  s_axi_bresp,
  s_axi_rdata,
  s_axi_rresp,
  s_axi_wdata,
  s_axi_wstrb,
  scan_in,
  scan_out
);
  input axi_clk_en;
  input clk;
  output hdr_ready;
  input hdr_valid;
  input res_ready;
  output res_valid;
  input rst_n;
  input s_axi_aresetn;
  output s_axi_arready;
  input s_axi_arvalid;
  output s_axi_awready;
  input s_axi_awvalid;
  input s_axi_bready;
  output s_axi_bvalid;
  input s_axi_rready;
  output s_axi_rvalid;
  output s_axi_wready;
  input s_axi_wvalid;
  input scan_en;
  input [63:0] hdr_meta;
  input [511:0] hdr_window;
  output [31:0] res_desc;
  output [95:0] res_fwd;
  output [63:0] res_meta;
  output [511:0] res_window;
  input [15:0] s_axi_araddr;
  input [15:0] s_axi_awaddr;
  output [1:0] s_axi_bresp;
  output [31:0] s_axi_rdata;
  output [1:0] s_axi_rresp;
  input [31:0] s_axi_wdata;
  input [3:0] s_axi_wstrb;
  input [7:0] scan_in;
  output [7:0] scan_out;

  tuatara_npe u_npe (
    .axi_clk_en(axi_clk_en),
    .clk(clk),
    .hdr_ready(hdr_ready),
    .hdr_valid(hdr_valid),
    .res_ready(res_ready),
    .res_valid(res_valid),
    .rst_n(rst_n),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_arready(s_axi_arready),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wvalid(s_axi_wvalid),
    .scan_en(scan_en),
    .hdr_meta(hdr_meta),
    .hdr_window(hdr_window),
    .res_desc(res_desc),
    .res_fwd(res_fwd),
    .res_meta(res_meta),
    .res_window(res_window),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
endmodule
