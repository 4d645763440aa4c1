// Parser exception records: the two 64-bit halves are joined into a FIFO.
// The halves cross the die from the parser and land in two registers in the east strip,
// which pe_valid alone loads, so no logic sits behind the long wire. Once the second half
// has landed, the record is pushed into the FIFO.
module gtpu_exception #(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         pe_valid,
  input  logic [63:0]  pe_data,
  input  logic         pop,
  output logic         head_valid,
  output logic [127:0] head_data,
  output logic         pushed,
  output logic         popped
);

  logic        landed;
  logic        second_due;
  logic [63:0] upper_half;
  logic [63:0] lower_half;
  logic        push;

  // landing, bits 127:64 first
  always_ff @(posedge clk) begin
    if (rst) begin
      landed <= 1'b0;
      second_due <= 1'b0;
    end else begin
      landed <= pe_valid;
      if (pe_valid) begin
        second_due <= !second_due;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pe_valid) begin
      upper_half <= lower_half;
      lower_half <= pe_data;
    end
  end

  assign push = landed && !second_due;

  // record FIFO
  gtpu_fifo #(
    .WIDTH (128),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk        (clk),
    .rst        (rst),
    .push       (push),
    .push_data  ({upper_half, lower_half}),
    .push_flags (1'b0),
    .pop        (pop),
    .head       (head_data),
    .head_flags (),
    .not_empty  (head_valid),
    .count      ()
  );

  // events for the admission count and the EXCEPTIONS counter, registered for the trip west
  always_ff @(posedge clk) begin
    if (rst) begin
      pushed <= 1'b0;
      popped <= 1'b0;
    end else begin
      pushed <= push;
      popped <= pop;
    end
  end

endmodule
