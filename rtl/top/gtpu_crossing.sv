// Crossing stage of the shared record bus of lanes 0 and 2.
// Both lanes' record FIFOs sit at the central crossing. A round-robin choice between their
// heads loads the bus register, which drives the shared record bus east to the shared
// queue with a bit that names the lane, and a record leaves only while a credit for a
// queue entry is left. The queue returns one credit per record that it passes on,
// registered at both ends of the wire.
module gtpu_crossing #(
  parameter int DEPTH = 3,
  parameter int CREDITS = 5
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               lane0_valid,
  input  logic [127:0]       lane0_data,
  output logic               lane0_ready,
  input  logic               lane2_valid,
  input  logic [127:0]       lane2_data,
  output logic               lane2_ready,
  output logic               bus_valid,
  output logic [CREDITS-1:0] bus_write,
  output logic [127:0]       bus_data,
  output logic               bus_lane2,
  input  logic               credit_return
);

  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  logic                   lane0_head_valid;
  logic [127:0]           lane0_head;
  logic                   lane2_head_valid;
  logic [127:0]           lane2_head;
  logic                   credit_back;
  logic [CREDIT_BITS-1:0] credit;
  logic                   credit_left;
  logic                   send;
  logic                   pick_lane2;
  logic                   lane2_turn;
  logic [CREDITS-1:0]     write_pointer;

  // lane record FIFOs
  gtpu_record_buffer #(.DEPTH(DEPTH)) u_lane0_buffer (
    .clk        (clk),
    .rst        (rst),
    .le_valid   (lane0_valid),
    .le_data    (lane0_data),
    .le_ready   (lane0_ready),
    .pop        (send && !pick_lane2),
    .head_valid (lane0_head_valid),
    .head_data  (lane0_head),
    .head_miss  (),
    .next_valid ()
  );

  gtpu_record_buffer #(.DEPTH(DEPTH)) u_lane2_buffer (
    .clk        (clk),
    .rst        (rst),
    .le_valid   (lane2_valid),
    .le_data    (lane2_data),
    .le_ready   (lane2_ready),
    .pop        (send && pick_lane2),
    .head_valid (lane2_head_valid),
    .head_data  (lane2_head),
    .head_miss  (),
    .next_valid ()
  );

  // credits
  // A returned credit can be spent in the cycle it lands here, five cycles after it was
  // spent, so five credits keep one record per cycle moving.
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_back <= 1'b0;
    end else begin
      credit_back <= credit_return;
    end
  end

  assign credit_left = credit != '0 || credit_back;
  assign send = credit_left && (lane0_head_valid || lane2_head_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= CREDIT_BITS'(CREDITS);
    end else begin
      credit <= credit - CREDIT_BITS'(send) + CREDIT_BITS'(credit_back);
    end
  end

  // round-robin choice
  assign pick_lane2 = lane2_head_valid && (!lane0_head_valid || lane2_turn);

  always_ff @(posedge clk) begin
    if (rst) begin
      lane2_turn <= 1'b0;
    end else if (send) begin
      lane2_turn <= !pick_lane2;
    end
  end

  // bus register
  // The queue's write pointer is kept here, and each entry gets its own write strobe, so
  // the bus lands on the entries' load enables with no logic in front of them.
  always_ff @(posedge clk) begin
    if (rst) begin
      bus_valid <= 1'b0;
      bus_write <= '0;
      write_pointer <= CREDITS'(1);
    end else begin
      bus_valid <= send;
      bus_write <= write_pointer & {CREDITS{send}};
      if (send) begin
        write_pointer <= {write_pointer[CREDITS-2:0], write_pointer[CREDITS-1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      bus_data <= pick_lane2 ? lane2_head : lane0_head;
      bus_lane2 <= pick_lane2;
    end
  end

endmodule
