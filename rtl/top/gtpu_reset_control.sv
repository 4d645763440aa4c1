// Reset synchronizers, registered resets and the reg_clk divider enable.
// Both reset pins are synchronized on core_clk. The port handshakes close on the
// synchronizer outputs, and every reset register here asserts one edge later, so a
// transfer on the closing edge completes on both sides. The reg_clk gate enable toggles
// every cycle and is held high only while both resets are asserted.
module gtpu_reset_control (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       reg_rst_n,
  input  logic       test_mode,
  input  logic [3:0] lane_ready,
  output logic       core_closing,
  output logic       core_open,
  output logic       top_rst,
  output logic       east_rst,
  output logic       parser_rst,
  output logic [3:0] lane_rst,
  output logic       reg_clk_enable,
  output logic       reg_closing,
  output logic       reg_rst
);

  logic       core_reset_synced;
  logic       reg_reset_synced;
  logic [2:0] core_tail;
  logic       lanes_ready;
  logic       core_reset_held;
  logic       partition_reset;
  logic       both_reset;
  logic       both_reset_held;
  logic       reg_reset_pending;

  // synchronizers
  gtpu_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_reset_synced)
  );

  gtpu_reset_sync u_reg_reset_sync (
    .clk       (core_clk),
    .rst_n     (reg_rst_n),
    .test_mode (test_mode),
    .rst       (reg_reset_synced)
  );

  // core reset window
  // A lane that was asleep takes its first clock edge on the third edge after the
  // synchronizer asserts, since its gate control registers force_open before it opens the
  // gate. The lane may register its reset once more, so its ready output can read high for
  // up to five edges. We count the core as closing until then, which also keeps the top's
  // own logic in reset while late lane outputs settle.
  always_ff @(posedge core_clk) begin
    if (core_reset_synced) begin
      core_tail <= 3'd5;
    end else if (core_tail != 3'd0) begin
      core_tail <= core_tail - 3'd1;
    end
  end

  assign core_closing = core_reset_synced || core_tail != 3'd0;

  always_ff @(posedge core_clk) begin
    lanes_ready <= &lane_ready;
  end

  assign core_open = !core_closing && lanes_ready;

  // registered core resets, one for the top's west side, one for the east strip
  (* keep *)
  always_ff @(posedge core_clk) begin
    top_rst <= core_closing;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    east_rst <= core_closing;
  end

  // registered core resets, one per partition
  // A partition's reset lasts one cycle longer than the synchronizer output. A one-cycle
  // reset would otherwise be over before the gate of a sleeping partition opens.
  always_ff @(posedge core_clk) begin
    core_reset_held <= core_reset_synced;
  end

  assign partition_reset = core_reset_synced || core_reset_held;

  // Each stage is a register of its own, kept apart in synthesis, so that it can be
  // placed beside its partition.
  (* keep *)
  always_ff @(posedge core_clk) begin
    parser_rst <= partition_reset;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    lane_rst[0] <= partition_reset;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    lane_rst[1] <= partition_reset;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    lane_rst[2] <= partition_reset;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    lane_rst[3] <= partition_reset;
  end

  // reg_clk divider
  // While both resets are asserted the gate passes every core_clk pulse, so the register
  // file's handshake registers are clocked and reset from power-on. Holding the divider
  // instead would leave them unknown until a reset is released.
  always_ff @(posedge core_clk) begin
    both_reset <= core_reset_synced && reg_reset_synced;
    both_reset_held <= both_reset;
    reg_clk_enable <= both_reset || !reg_clk_enable;
  end

  // reg domain reset
  // reg_rst changes only on reg_clk edges, one reg_clk edge after reg_closing closes the
  // AXI4-Lite handshakes. A reg reset shorter than a reg_clk period is held until a reg_clk
  // edge has seen it. While both resets are asserted reg_rst is forced high.
  always_ff @(posedge core_clk) begin
    reg_reset_pending <= reg_reset_synced || (reg_reset_pending && !reg_clk_enable);
  end

  assign reg_closing = reg_reset_synced || reg_reset_pending;

  always_ff @(posedge core_clk) begin
    if (both_reset_held) begin
      reg_rst <= 1'b1;
    end else if (reg_clk_enable) begin
      reg_rst <= reg_closing;
    end
  end

endmodule
