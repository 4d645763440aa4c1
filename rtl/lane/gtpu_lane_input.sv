// Lane input register and request FIFO, bypassed while the FIFO is empty
module gtpu_lane_input
  import gtpu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        li_valid,
  input  logic [1:0]  li_op,
  input  logic [87:0] li_data,
  input  logic        take,
  output logic        candidate_valid,
  output logic [1:0]  candidate_op,
  output logic [87:0] candidate_data,
  output logic        li_pop,
  output logic        occupied
);

  localparam int DEPTH = LANE_FIFO_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int FILL_BITS = POINTER_BITS + 1;

  logic                    input_valid;
  logic [1:0]              input_op;
  logic [87:0]             input_data;
  logic [89:0]             storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [FILL_BITS-1:0]    fill;
  logic                    fifo_empty;
  logic                    push;
  logic                    pop;

  // input register
  always_ff @(posedge clk) begin
    if (rst)
      input_valid <= 1'b0;
    else
      input_valid <= li_valid;
  end

  always_ff @(posedge clk) begin
    if (li_valid) begin
      input_op <= li_op;
      input_data <= li_data;
    end
  end

  // The top sends only against credits, so the FIFO has room for whatever is not bypassed.
  assign fifo_empty = fill == '0;
  assign candidate_valid = !fifo_empty || input_valid;
  assign {candidate_op, candidate_data} = fifo_empty ? {input_op, input_data} : storage[read_pointer];
  assign push = input_valid && !(fifo_empty && take);
  assign pop = take && !fifo_empty;

  always_ff @(posedge clk) begin
    if (push)
      storage[write_pointer] <= {input_op, input_data};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
      li_pop <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      fill <= fill + FILL_BITS'(push) - FILL_BITS'(pop);
      li_pop <= take;
    end
  end

  assign occupied = input_valid || !fifo_empty;

endmodule
