// Parser exception records: the two 64-bit halves are joined into a FIFO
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
  output logic         popped,
  output logic [31:0]  exception_count
);

  logic        second_half;
  logic [63:0] upper_half;
  logic        push;

  // halves, bits 127:64 first
  always_ff @(posedge clk) begin
    if (rst) begin
      second_half <= 1'b0;
    end else if (pe_valid) begin
      second_half <= !second_half;
    end
  end

  always_ff @(posedge clk) begin
    if (pe_valid && !second_half) begin
      upper_half <= pe_data;
    end
  end

  assign push = pe_valid && second_half;

  // record FIFO
  gtpu_fifo #(
    .WIDTH (128),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst       (rst),
    .push      (push),
    .push_data ({upper_half, pe_data}),
    .pop       (pop),
    .head      (head_data),
    .not_empty (head_valid),
    .count     ()
  );

  // events for the admission count, registered for the trip west
  always_ff @(posedge clk) begin
    if (rst) begin
      pushed <= 1'b0;
      popped <= 1'b0;
    end else begin
      pushed <= push;
      popped <= pop;
    end
  end

  // EXCEPTIONS counter
  gtpu_event_counter u_exception_counter (
    .clk         (clk),
    .rst         (rst),
    .event_pulse (push),
    .count       (exception_count)
  );

endmodule
