// Release queue and egress register.
// Each entry holds up to two finished records of one token, its own record and one release
// or drop record, already in the order the session update gave, so egress only picks the
// first or second record of the head entry. Egress loads its register only on an edge where
// le_ready is high, so le_valid is high exactly one cycle per record.
module gtpu_lane_release_queue #(
  parameter int DEPTH = 8
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   write,
  input  logic                   two_records,
  input  logic [127:0]           first_record,
  input  logic [127:0]           second_record,
  output logic [$clog2(DEPTH):0] fill,
  input  logic                   le_ready,
  output logic                   le_valid,
  output logic [127:0]           le_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int FILL_BITS = POINTER_BITS + 1;

  logic [DEPTH-1:0]        entry_two;
  logic [127:0]            entry_first [DEPTH];
  logic [127:0]            entry_second [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    second;
  logic                    send;
  logic                    pop;

  // storage
  always_ff @(posedge clk) begin
    if (write) begin
      entry_two[write_pointer] <= two_records;
      entry_first[write_pointer] <= first_record;
      entry_second[write_pointer] <= second_record;
    end
  end

  assign send = le_ready && fill != '0;
  assign pop = send && (second || !entry_two[read_pointer]);

  // pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
      second <= 1'b0;
      le_valid <= 1'b0;
    end else begin
      if (write)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      fill <= fill + FILL_BITS'(write) - FILL_BITS'(pop);
      if (send)
        second <= !pop;
      le_valid <= send;
    end
  end

  // egress register
  always_ff @(posedge clk) begin
    if (send)
      le_data <= second ? entry_second[read_pointer] : entry_first[read_pointer];
  end

endmodule
