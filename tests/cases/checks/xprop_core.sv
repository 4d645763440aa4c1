// Small reset-domain stand-in with the ports of gtpu_top. RESET_EXCEPTION = 0 leaves the
// exception valid register without a reset, which an X check must catch.
module xprop_core #(
  parameter bit RESET_EXCEPTION = 1'b1
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_rst_n,
  input  logic [511:0] hdr_tdata,
  input  logic         hdr_tvalid,
  output logic         hdr_tready,
  output logic [127:0] desc_tdata,
  output logic         desc_tvalid,
  input  logic         desc_tready,
  output logic [127:0] exc_tdata,
  output logic         exc_tvalid,
  input  logic         exc_tready,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  output logic [31:0]  axil_rdata,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic         reg_clk_phase,
  input  logic         test_mode,
  input  logic         scan_en
);

  logic        core_rst;
  logic        reg_rst_synced;
  logic        reg_rst;
  logic        reg_clk;
  logic        reg_clk_enable;
  logic [5:0]  clear_count;
  logic        clear_done;
  logic [63:0] word;
  logic        accept;

  // resets and divider
  gtpu_reset_sync u_core_sync (.clk(core_clk), .rst_n(core_rst_n), .test_mode(test_mode), .rst(core_rst));
  gtpu_reset_sync u_reg_sync (.clk(core_clk), .rst_n(reg_rst_n), .test_mode(test_mode), .rst(reg_rst_synced));

  always_ff @(posedge core_clk) begin
    reg_clk_enable <= !(core_rst && reg_rst_synced) && !reg_clk_enable;
  end

  assign reg_rst = reg_rst_synced || core_rst;
  assign reg_clk_phase = reg_clk_enable;

  gtpu_clock_gate u_reg_gate (.clk(core_clk), .enable(reg_clk_enable), .test_enable(scan_en), .gated_clk(reg_clk));

  // memory clear after reset
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      clear_count <= '0;
    end else if (!clear_done) begin
      clear_count <= clear_count + 6'd1;
    end
  end

  assign clear_done = clear_count == 6'd63;

  gtpu_sram_256x64 u_table (
    .clk        (core_clk),
    .enable     (1'b1),
    .write      (!clear_done),
    .address    ({2'd0, clear_count}),
    .write_data (64'd0),
    .read_data  (word)
  );

  // stream ports
  assign accept = hdr_tvalid && hdr_tready;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      hdr_tready <= 1'b0;
      desc_tvalid <= 1'b0;
    end else begin
      hdr_tready <= clear_done;
      desc_tvalid <= accept || (desc_tvalid && !desc_tready);
    end
  end

  always_ff @(posedge core_clk) begin
    if (accept) begin
      desc_tdata <= {word, hdr_tdata[63:0]};
    end
  end

  if (RESET_EXCEPTION) begin : reset_exception
    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        exc_tvalid <= 1'b0;
      end else if (accept || exc_tready) begin
        exc_tvalid <= accept && hdr_tdata[0];
      end
    end
  end else begin : loose_exception
    always_ff @(posedge core_clk) begin
      if (accept) begin
        exc_tvalid <= hdr_tdata[0];
      end
    end
  end

  assign exc_tdata = '0;

  // register port
  // The handshake registers change only on reg_clk edges but take their reset on any
  // core_clk edge, because reg_clk stops while both resets are asserted.
  always_ff @(posedge core_clk) begin
    if (reg_rst) begin
      axil_awready <= 1'b0;
      axil_wready <= 1'b0;
      axil_arready <= 1'b0;
      axil_bvalid <= 1'b0;
      axil_rvalid <= 1'b0;
    end else if (reg_clk_enable) begin
      axil_awready <= clear_done && !axil_bvalid;
      axil_wready <= clear_done && !axil_bvalid;
      axil_arready <= clear_done && !axil_rvalid;
      axil_bvalid <= (axil_awvalid && axil_awready && axil_wvalid) || (axil_bvalid && !axil_bready);
      axil_rvalid <= (axil_arvalid && axil_arready) || (axil_rvalid && !axil_rready);
    end
  end

  // the divided clock for logic behind the register port
  logic reg_clk_count;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      reg_clk_count <= 1'b0;
    end else begin
      reg_clk_count <= !reg_clk_count;
    end
  end

  assign axil_rdata = '0;

endmodule
