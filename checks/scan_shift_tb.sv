// Scan shift through every chain of gtpu_top
`timescale 1ps/1ps

module scan_shift_tb;

  localparam int HALF_PERIOD = 5000;
  localparam int CHAINS = 12;
  localparam int EXTRA = 64;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         reg_rst_n = 1'b1;
  logic [511:0] hdr_tdata = '0;
  logic [31:0]  hdr_tuser = '0;
  logic         hdr_tlast = 1'b0;
  logic         hdr_tvalid = 1'b0;
  logic         desc_tready = 1'b1;
  logic         exc_tready = 1'b1;
  logic [11:0]  axil_awaddr = '0;
  logic         axil_awvalid = 1'b0;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_bready = 1'b1;
  logic [11:0]  axil_araddr = '0;
  logic         axil_arvalid = 1'b0;
  logic         axil_rready = 1'b1;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [11:0]  scan_in = '0;

  wire          hdr_tready;
  wire [127:0]  desc_tdata;
  wire          desc_tvalid;
  wire [127:0]  exc_tdata;
  wire          exc_tvalid;
  wire          axil_awready;
  wire          axil_wready;
  wire [1:0]    axil_bresp;
  wire          axil_bvalid;
  wire          axil_arready;
  wire [31:0]   axil_rdata;
  wire [1:0]    axil_rresp;
  wire          axil_rvalid;
  wire          reg_clk_phase;
  wire [11:0]   scan_out;

  gtpu_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .reg_rst_n     (reg_rst_n),
    .hdr_tdata     (hdr_tdata),
    .hdr_tuser     (hdr_tuser),
    .hdr_tlast     (hdr_tlast),
    .hdr_tvalid    (hdr_tvalid),
    .hdr_tready    (hdr_tready),
    .desc_tdata    (desc_tdata),
    .desc_tvalid   (desc_tvalid),
    .desc_tready   (desc_tready),
    .exc_tdata     (exc_tdata),
    .exc_tvalid    (exc_tvalid),
    .exc_tready    (exc_tready),
    .axil_awaddr   (axil_awaddr),
    .axil_awvalid  (axil_awvalid),
    .axil_awready  (axil_awready),
    .axil_wdata    (axil_wdata),
    .axil_wstrb    (axil_wstrb),
    .axil_wvalid   (axil_wvalid),
    .axil_wready   (axil_wready),
    .axil_bresp    (axil_bresp),
    .axil_bvalid   (axil_bvalid),
    .axil_bready   (axil_bready),
    .axil_araddr   (axil_araddr),
    .axil_arvalid  (axil_arvalid),
    .axil_arready  (axil_arready),
    .axil_rdata    (axil_rdata),
    .axil_rresp    (axil_rresp),
    .axil_rvalid   (axil_rvalid),
    .axil_rready   (axil_rready),
    .reg_clk_phase (reg_clk_phase),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #HALF_PERIOD core_clk = !core_clk;

  // chain lengths and inversions traced from the netlist
  int length [CHAINS];
  bit invert [CHAINS];
  int longest = 0;
  int seed = 1;
  bit pattern [];
  int errors [CHAINS];
  int compared [CHAINS];

  // Every SDFH flop passes the chain on from QN and so inverts. The bit that enters in cycle
  // c leaves in cycle c + length, inverted when the chain has an odd number of inverting
  // stages.
  initial begin
    void'($value$plusargs("seed=%d", seed));
    for (int i = 0; i < CHAINS; i++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", i), value)) begin
        $display("SCAN FAIL chain %0d: no length given", i);
        $finish;
      end
      length[i] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", i), value)) begin
        $display("SCAN FAIL chain %0d: no inversion given", i);
        $finish;
      end
      invert[i] = value[0];
      longest = length[i] > longest ? length[i] : longest;
      errors[i] = 0;
      compared[i] = 0;
    end

    pattern = new[(longest + EXTRA) * CHAINS];
    for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
      @(negedge core_clk);
      for (int i = 0; i < CHAINS; i++) begin
        bit value;
        value = $random(seed) & 1;
        pattern[cycle * CHAINS + i] = value;
        scan_in[i] = value;
      end
      #(HALF_PERIOD - 1);
      for (int i = 0; i < CHAINS; i++) begin
        if (cycle >= length[i] && length[i] > 0) begin
          logic expected;
          expected = pattern[(cycle - length[i]) * CHAINS + i] ^ invert[i];
          compared[i]++;
          if (scan_out[i] !== expected) begin
            if (errors[i] < 3) begin
              $display("  chain %0d cycle %0d: scan_out %b, expected %b", i, cycle, scan_out[i], expected);
            end
            errors[i]++;
          end
        end
      end
    end

    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] == 0) begin
        $display("SCAN FAIL chain %0d: no flops", i);
      end else if (errors[i] == 0) begin
        string polarity;
        if (invert[i]) begin
          polarity = "inverted";
        end else begin
          polarity = "true";
        end
        $display("SCAN PASS chain %0d: %0d flops, %0d bits out %s after %0d cycles", i, length[i], compared[i],
                 polarity, length[i]);
      end else begin
        $display("SCAN FAIL chain %0d: %0d flops, %0d of %0d bits wrong", i, length[i], errors[i], compared[i]);
      end
    end
    $finish;
  end

endmodule
