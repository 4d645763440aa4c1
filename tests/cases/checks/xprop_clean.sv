// gtpu_top stand-in for the X check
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

  assign axil_bresp = 2'd0;
  assign axil_rresp = 2'd0;
  assign scan_out = '0;

  xprop_core #(.RESET_EXCEPTION(1'b1)) u_core (.*);

endmodule
