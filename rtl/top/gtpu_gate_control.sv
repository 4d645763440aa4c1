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

  logic [2:0] linger;
  logic [2:0] linger_less;

  // hold after requests and busy
  // A request takes up to three edges to show in the partition's busy flag, so a request
  // keeps the gate open for REQUEST_HOLD cycles and busy for BUSY_HOLD cycles after it.
  assign linger_less = linger - 3'(linger != 3'd0);

  always_ff @(posedge clk) begin
    if (force_open || request) begin
      linger <= 3'(REQUEST_HOLD);
    end else if (busy && linger_less < 3'(BUSY_HOLD)) begin
      linger <= 3'(BUSY_HOLD);
    end else begin
      linger <= linger_less;
    end
  end

  // awake leaves out the request, which may arrive late
  assign awake = busy || linger != 3'd0;

  // gate enable register
  always_ff @(posedge clk) begin
    open <= force_open || request || awake;
  end

endmodule
