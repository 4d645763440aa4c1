// Record FIFO of one lane with its le_ready register
module gtpu_record_buffer
  import gtpu_pkg::*;
#(
  parameter int DEPTH = 3
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         le_valid,
  input  logic [127:0] le_data,
  output logic         le_ready,
  input  logic         pop,
  output logic         head_valid,
  output logic [127:0] head_data,
  output logic         head_miss,
  output logic         next_valid
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int ROOM_BITS = COUNT_BITS + 1;

  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;

  gtpu_fifo #(
    .WIDTH (128),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk        (clk),
    .rst        (rst),
    .push       (le_valid),
    .push_data  (le_data),
    .push_flags (le_data[127:125] == KIND_MISS),
    .pop        (pop),
    .head       (head_data),
    .head_flags (head_miss),
    .not_empty  (head_valid),
    .count      (count)
  );

  assign count_next = count + COUNT_BITS'(le_valid) - COUNT_BITS'(pop);
  assign next_valid = count_next != '0;

  // le_ready
  // A lane may send a record in the cycle after le_ready is high, so besides the entries
  // after this edge we keep room for the record that the present le_ready allows and for
  // one more if le_ready stays high. Three entries then pass one record per cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      le_ready <= 1'b0;
    end else begin
      le_ready <= ROOM_BITS'(count_next) + ROOM_BITS'(le_ready) < ROOM_BITS'(DEPTH);
    end
  end

endmodule
