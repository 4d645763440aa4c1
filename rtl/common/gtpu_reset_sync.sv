// Reset synchronizer: both edges of the pin are synchronized, so the logic behind it
// enters and leaves reset on clock edges and the ports can close a cycle ahead.
// test_mode hands reset straight to the pin for scan capture.
module gtpu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic rst_n_synced;

  gtpu_sync u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_synced)
  );

  assign rst = test_mode ? !rst_n : !rst_n_synced;

endmodule
