// Clock gate enable of one partition from its busy flag and the requests sent to it
module gtpu_gate_control #(
  parameter int REQUEST_HOLD = 4,
  parameter int BUSY_HOLD = 2
) (
  input  logic clk,
  input  logic force_open,
  input  logic busy,
  input  logic request,
  output logic awake,
  output logic open
);

  logic       held;
  logic [2:0] linger;
  logic [2:0] linger_less;
  logic [2:0] linger_next;
  logic       lingering;

  // force_open landing register
  // force_open comes from the reset control across the die, so it ends in this register
  // and acts one cycle later. The reset control stretches the partitions' resets to match.
  // The five copies are kept apart in synthesis, so each can sit beside its gate.
  (* keep *)
  always_ff @(posedge clk) begin
    held <= force_open;
  end

  // hold after requests and busy
  // A request takes up to three edges to show in the partition's busy flag, so a request
  // keeps the gate open for REQUEST_HOLD cycles and busy for BUSY_HOLD cycles after it.
  assign linger_less = linger - 3'(linger != 3'd0);

  always_comb begin
    if (held || request) begin
      linger_next = 3'(REQUEST_HOLD);
    end else if (busy && linger_less < 3'(BUSY_HOLD)) begin
      linger_next = 3'(BUSY_HOLD);
    end else begin
      linger_next = linger_less;
    end
  end

  always_ff @(posedge clk) begin
    linger <= linger_next;
    lingering <= linger_next != 3'd0;
  end

  // awake leaves out the request, which may arrive late
  assign awake = busy || lingering;

  // gate enable register, behind a single OR
  always_ff @(posedge clk) begin
    open <= held || request || awake;
  end

endmodule
