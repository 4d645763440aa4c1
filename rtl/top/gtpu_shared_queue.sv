// Queue at the east end of the shared record bus.
// The crossing's credits count its entries. The bus writes an entry directly through that
// entry's strobe, and the entry becomes the head only two cycles later, once the registered
// bus valid has been counted. The merge's registered grant then knows the lane of the next
// head a cycle ahead from stored lane bits alone, and the head's kind is registered from
// stored bits too. Every pop sends one credit back through a register.
module gtpu_shared_queue
  import gtpu_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             bus_valid,
  input  logic [DEPTH-1:0] bus_write,
  input  logic [127:0]     bus_data,
  input  logic             bus_lane2,
  input  logic             pop,
  output logic             head_valid,
  output logic [127:0]     head_data,
  output logic             head_lane2,
  output logic             head_miss,
  output logic             next_valid,
  output logic             next_lane2,
  output logic             credit_return
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [127:0]          storage [DEPTH];
  logic [DEPTH-1:0]      lane2;
  logic [DEPTH-1:0]      following;
  logic                  arrived;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic                  not_empty;
  logic [DEPTH-1:0]      read_select;
  logic [DEPTH-1:0]      read_select_next;
  logic [DEPTH-1:0]      stored_miss;

  // storage
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (bus_write[entry]) begin
        storage[entry] <= bus_data;
        lane2[entry] <= bus_lane2;
      end
    end
  end

  // fill level
  // count leaves out the entry written on the last edge, which arrived covers.
  assign count_next = count + COUNT_BITS'(arrived) - COUNT_BITS'(pop);
  assign head_valid = not_empty;
  assign next_valid = count_next != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      arrived <= 1'b0;
      count <= '0;
      not_empty <= 1'b0;
      read_select <= DEPTH'(1);
      credit_return <= 1'b0;
    end else begin
      arrived <= bus_valid;
      count <= count_next;
      not_empty <= count_next != '0;
      if (pop) begin
        read_select <= read_select_next;
      end
      credit_return <= pop;
    end
  end

  // head
  always_comb begin
    head_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_data = head_data | (storage[entry] & {128{read_select[entry]}});
    end
  end

  // lane of the head, now and after this edge
  assign following = {read_select[DEPTH-2:0], read_select[DEPTH-1]};
  assign read_select_next = pop ? following : read_select;
  assign head_lane2 = |(lane2 & read_select);
  assign next_lane2 = pop ? |(lane2 & following) : head_lane2;

  // kind of the head after this edge
  // An entry written on this edge is not counted until the next one, so stored bits suffice.
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      stored_miss[entry] = storage[entry][127:125] == KIND_MISS;
    end
  end

  always_ff @(posedge clk) begin
    head_miss <= |(stored_miss & read_select_next);
  end

endmodule
