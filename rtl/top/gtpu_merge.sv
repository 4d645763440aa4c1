// Egress merge of the lanes' records into the descriptor and exception streams.
// Records of lanes 0 and 2 pass the crossing stage, which sends them under credit along the
// mid channel to the shared queue in the east strip. One round-robin arbiter there takes a
// record per cycle over the four lanes, from the shared queue and the FIFOs of lanes 1 and
// 3, and the queue's head asks for the turn of the lane that sent it. A MISS goes to the
// exception stream when that can take it, else to the descriptor stream and is counted,
// so a stalled control-plane path never stops a lane.
module gtpu_merge
  import gtpu_pkg::*;
#(
  parameter int DEPTH = 3,
  parameter int CREDITS = 5
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              core_closing,
  input  logic [3:0]        le_valid,
  input  logic [3:0][127:0] le_data,
  output logic [3:0]        le_ready,
  input  logic              exception_valid,
  input  logic [127:0]      exception_data,
  output logic              exception_pop,
  output logic              desc_tvalid,
  output logic [127:0]      desc_tdata,
  input  logic              desc_tready,
  output logic              exc_tvalid,
  output logic [127:0]      exc_tdata,
  input  logic              exc_tready,
  output logic              miss_diverted
);

  logic               shared_valid;
  logic [CREDITS-1:0] shared_write;
  logic [127:0]       shared_data;
  logic               shared_lane2;
  logic               shared_credit;
  logic               queue_valid;
  logic               queue_lane2;
  logic               queue_next;
  logic               queue_next_lane2;
  logic [3:0]         turn_valid;
  logic [127:0]       queue_head;
  logic [127:0]       lane1_head;
  logic [127:0]       lane3_head;
  logic               queue_miss;
  logic               lane1_miss;
  logic               lane3_miss;
  logic [3:0]         turn_miss;
  logic [3:0]         turn_take;
  logic [3:0]         turn_next;
  logic [3:0]         grant;
  logic               miss_room;
  logic               selected_valid;
  logic [127:0]       selected_data;
  logic               selected_miss;
  logic               desc_load;
  logic               exc_load;
  logic               miss_to_exc;
  logic               miss_to_desc;
  logic               record_to_desc;
  logic               take;
  logic               prefer_miss;
  logic               exception_to_exc;
  logic               desc_in_valid;
  logic               exc_in_valid;
  logic [127:0]       exc_in_data;

  // crossing stage, lanes 0 and 2
  gtpu_crossing #(
    .DEPTH   (DEPTH),
    .CREDITS (CREDITS)
  ) u_crossing (
    .clk           (clk),
    .rst           (rst),
    .lane0_valid   (le_valid[0]),
    .lane0_data    (le_data[0]),
    .lane0_ready   (le_ready[0]),
    .lane2_valid   (le_valid[2]),
    .lane2_data    (le_data[2]),
    .lane2_ready   (le_ready[2]),
    .bus_valid     (shared_valid),
    .bus_write     (shared_write),
    .bus_data      (shared_data),
    .bus_lane2     (shared_lane2),
    .credit_return (shared_credit)
  );

  // east strip sources
  gtpu_shared_queue #(.DEPTH(CREDITS)) u_shared_queue (
    .clk           (clk),
    .rst           (rst),
    .bus_valid     (shared_valid),
    .bus_write     (shared_write),
    .bus_data      (shared_data),
    .bus_lane2     (shared_lane2),
    .pop           (turn_take[0] || turn_take[2]),
    .head_valid    (queue_valid),
    .head_data     (queue_head),
    .head_lane2    (queue_lane2),
    .head_miss     (queue_miss),
    .next_valid    (queue_next),
    .next_lane2    (queue_next_lane2),
    .credit_return (shared_credit)
  );

  assign turn_valid[0] = queue_valid && !queue_lane2;
  assign turn_valid[2] = queue_valid && queue_lane2;
  assign turn_next[0] = queue_next && !queue_next_lane2;
  assign turn_next[2] = queue_next && queue_next_lane2;

  gtpu_record_buffer #(.DEPTH(DEPTH)) u_lane1_buffer (
    .clk        (clk),
    .rst        (rst),
    .le_valid   (le_valid[1]),
    .le_data    (le_data[1]),
    .le_ready   (le_ready[1]),
    .pop        (turn_take[1]),
    .head_valid (turn_valid[1]),
    .head_data  (lane1_head),
    .head_miss  (lane1_miss),
    .next_valid (turn_next[1])
  );

  gtpu_record_buffer #(.DEPTH(DEPTH)) u_lane3_buffer (
    .clk        (clk),
    .rst        (rst),
    .le_valid   (le_valid[3]),
    .le_data    (le_data[3]),
    .le_ready   (le_ready[3]),
    .pop        (turn_take[3]),
    .head_valid (turn_valid[3]),
    .head_data  (lane3_head),
    .head_miss  (lane3_miss),
    .next_valid (turn_next[3])
  );

  // granted head
  // The grant is one-hot and the selection an AND-OR.
  assign selected_data = (queue_head & {128{grant[0] || grant[2]}})
                       | (lane1_head & {128{grant[1]}})
                       | (lane3_head & {128{grant[3]}});
  assign selected_valid = |(turn_valid & grant);

  // Each source keeps its head's kind in a register, so the routing and grant below
  // start from registers and not from the wide head multiplexers.
  assign turn_miss[0] = queue_miss;
  assign turn_miss[1] = lane1_miss;
  assign turn_miss[2] = queue_miss;
  assign turn_miss[3] = lane3_miss;

  assign selected_miss = |(turn_miss & grant);

  // routing of the head
  // desc_load and exc_load are registers of the output stages, so the ports' tready
  // stay out of the routing and grant logic.
  assign miss_to_exc = selected_valid && selected_miss && exc_load
                    && (!exception_valid || prefer_miss);
  assign miss_to_desc = selected_valid && selected_miss && !exc_load && desc_load;
  assign record_to_desc = selected_valid && !selected_miss && desc_load;
  assign take = miss_to_exc || miss_to_desc || record_to_desc;

  assign miss_room = (exc_load && (!exception_valid || prefer_miss)) || (!exc_load && desc_load);
  assign turn_take = grant & turn_valid & ((turn_miss & {4{miss_room}}) | (~turn_miss & {4{desc_load}}));

  // round-robin grant
  // The grant stays on a head that can't leave yet and moves on after a record leaves or
  // when its lane has no head, to the next lane after it that will have one.
  function automatic logic [3:0] next_grant(input logic [3:0] request, input logic [3:0] current);
    next_grant = current;
    for (int step = 4; step >= 1; step--) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (current[slot] && request[(slot + step) % 4]) begin
          next_grant = 4'b0001 << ((slot + step) % 4);
        end
      end
    end
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      grant <= 4'b0001;
    end else if (take || !selected_valid) begin
      grant <= next_grant(turn_next, grant);
    end
  end

  // exception stream arbitration
  // A miss and a parser exception that meet take turns.
  assign exception_to_exc = exception_valid && exc_load && !miss_to_exc;
  assign exception_pop = exception_to_exc;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_miss <= 1'b0;
    end else if (exception_valid && selected_valid && selected_miss && exc_load) begin
      prefer_miss <= !prefer_miss;
    end
  end

  // output stages
  // A core reset withdraws both valids on the first edge after the synchronizer asserts.
  assign desc_in_valid = record_to_desc || miss_to_desc;
  assign exc_in_valid = miss_to_exc || exception_to_exc;
  assign exc_in_data = (selected_data & {128{miss_to_exc}})
                     | (exception_data & {128{exception_to_exc}});

  gtpu_stream_register #(.WIDTH(128)) u_desc_register (
    .clk      (clk),
    .rst      (rst),
    .withdraw (core_closing),
    .in_valid (desc_in_valid),
    .in_data  (selected_data),
    .in_ready (desc_load),
    .tvalid   (desc_tvalid),
    .tdata    (desc_tdata),
    .tready   (desc_tready)
  );

  gtpu_stream_register #(.WIDTH(128)) u_exc_register (
    .clk      (clk),
    .rst      (rst),
    .withdraw (core_closing),
    .in_valid (exc_in_valid),
    .in_data  (exc_in_data),
    .in_ready (exc_load),
    .tvalid   (exc_tvalid),
    .tdata    (exc_tdata),
    .tready   (exc_tready)
  );

  // diverted miss, registered for the trip to the MISS_DIVERTED counter in the west
  always_ff @(posedge clk) begin
    if (rst) begin
      miss_diverted <= 1'b0;
    end else begin
      miss_diverted <= miss_to_desc;
    end
  end

endmodule
