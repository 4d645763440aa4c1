// Scan shift through every chain of one level
`timescale 1ps/1ps

module scan_shift_tb #(
  parameter int CHAINS = 12
);

  localparam int HALF_PERIOD = 5000;
  localparam int EXTRA = 64;

  logic              core_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // The wrapper holds scan_en, test_mode, the resets and the ready inputs high and every
  // other input low.
  scan_shift_dut dut (
    .core_clk (core_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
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
