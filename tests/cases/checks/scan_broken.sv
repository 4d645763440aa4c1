// gtpu_top stand-in for the scan shift check, with one flop left out of shift
module gtpu_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_rst_n,
  input  logic [511:0] hdr_tdata,
  input  logic [31:0]  hdr_tuser,
  input  logic         hdr_tlast,
  input  logic         hdr_tvalid,
  output logic         hdr_tready,
  output logic [127:0] desc_tdata,
  output logic         desc_tvalid,
  input  logic         desc_tready,
  output logic [127:0] exc_tdata,
  output logic         exc_tvalid,
  input  logic         exc_tready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  output logic [1:0]   axil_bresp,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  input  logic [11:0]  axil_araddr,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic         reg_clk_phase,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  assign hdr_tready = 1'b0;
  assign desc_tdata = '0;
  assign desc_tvalid = 1'b0;
  assign exc_tdata = '0;
  assign exc_tvalid = 1'b0;
  assign axil_awready = 1'b0;
  assign axil_wready = 1'b0;
  assign axil_bresp = 2'd0;
  assign axil_bvalid = 1'b0;
  assign axil_arready = 1'b0;
  assign axil_rdata = '0;
  assign axil_rresp = 2'd0;
  assign axil_rvalid = 1'b0;
  assign reg_clk_phase = 1'b0;

  scan_core #(.BROKEN(1'b1)) u_core (
    .core_clk (core_clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .data     (hdr_tdata[11:0]),
    .scan_out (scan_out)
  );

endmodule
