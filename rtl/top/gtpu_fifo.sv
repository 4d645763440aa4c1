// Synchronous FIFO in flip-flops, no overflow check.
// Both pointers are one-hot, so each entry has its own write enable and the head is an
// AND-OR of the entries rather than a mux tree, which ASAP7 builds poorly. A few flag bits
// travel with each entry, and those of the head after each edge are kept in a register,
// so control logic can use them without waiting for the head multiplexer.
module gtpu_fifo #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 4,
  parameter int FLAG_BITS = 1
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic [FLAG_BITS-1:0]       push_flags,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head,
  output logic [FLAG_BITS-1:0]       head_flags,
  output logic                       not_empty,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int PUSHED_BITS = COUNT_BITS + 1;

  logic [WIDTH-1:0]       storage [DEPTH];
  logic [FLAG_BITS-1:0]   flags [DEPTH];
  logic [DEPTH-1:0]       write_select;
  logic [DEPTH-1:0]       read_select;
  logic [DEPTH-1:0]       read_select_next;
  logic [COUNT_BITS-1:0]  count_next;
  logic [PUSHED_BITS-1:0] count_pushed;
  logic [FLAG_BITS-1:0]   head_flags_next;

  // storage
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (push && write_select[entry]) begin
        storage[entry] <= push_data;
        flags[entry] <= push_flags;
      end
    end
  end

  // pointers and fill level
  // pop is the late input, so it only selects between two not_empty terms formed without it.
  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pop);
  assign count_pushed = PUSHED_BITS'(count) + PUSHED_BITS'(push);
  assign read_select_next = pop ? {read_select[DEPTH-2:0], read_select[DEPTH-1]} : read_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      count <= '0;
      not_empty <= 1'b0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= read_select_next;
      end
      count <= count_next;
      not_empty <= pop ? count_pushed > PUSHED_BITS'(1) : count_pushed != '0;
    end
  end

  // head
  always_comb begin
    head = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head = head | (storage[entry] & {WIDTH{read_select[entry]}});
    end
  end

  // flags of the head after this edge, the entry written on this edge included
  always_comb begin
    head_flags_next = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_flags_next = head_flags_next
                      | ((push && write_select[entry] ? push_flags : flags[entry]) & {FLAG_BITS{read_select_next[entry]}});
    end
  end

  always_ff @(posedge clk) begin
    head_flags <= head_flags_next;
  end

endmodule
