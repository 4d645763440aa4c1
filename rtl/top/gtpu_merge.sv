// Egress merge of the lanes' records into the descriptor and exception streams.
// Every lane has a small record FIFO. Lanes 0 and 2 keep theirs at the central crossing
// and share one record bus to the east edge, selected by the registered grant. The grant
// moves round-robin over the lanes with records. A MISS at the granted head goes to the
// exception stream when that can take it, else to the descriptor stream and is counted,
// so a stalled control-plane path never stops a lane.
module gtpu_merge
  import gtpu_pkg::*;
#(
  parameter int DEPTH = 3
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
  output logic [31:0]       miss_diverted_count
);

  logic [3:0]        head_valid;
  logic [3:0][127:0] head_data;
  logic [3:0]        head_miss;
  logic [3:0]        next_valid;
  logic [3:0]        pop;
  logic [3:0]        grant;
  logic [3:0]        lane_take;
  logic              miss_room;
  logic [127:0]      shared_data;
  logic              selected_valid;
  logic [127:0]      selected_data;
  logic              selected_miss;
  logic              desc_load;
  logic              exc_load;
  logic              miss_to_exc;
  logic              miss_to_desc;
  logic              record_to_desc;
  logic              take;
  logic              prefer_miss;
  logic              exception_to_exc;
  logic              desc_in_valid;
  logic              exc_in_valid;
  logic [127:0]      exc_in_data;

  // lane record FIFOs
  gtpu_record_buffer #(.DEPTH(DEPTH)) u_lane0_buffer (
    .clk        (clk),
    .rst        (rst),
    .le_valid   (le_valid[0]),
    .le_data    (le_data[0]),
    .le_ready   (le_ready[0]),
    .pop        (pop[0]),
    .head_valid (head_valid[0]),
    .head_data  (head_data[0]),
    .next_valid (next_valid[0])
  );

  gtpu_record_buffer #(.DEPTH(DEPTH)) u_lane1_buffer (
    .clk        (clk),
    .rst        (rst),
    .le_valid   (le_valid[1]),
    .le_data    (le_data[1]),
    .le_ready   (le_ready[1]),
    .pop        (pop[1]),
    .head_valid (head_valid[1]),
    .head_data  (head_data[1]),
    .next_valid (next_valid[1])
  );

  gtpu_record_buffer #(.DEPTH(DEPTH)) u_lane2_buffer (
    .clk        (clk),
    .rst        (rst),
    .le_valid   (le_valid[2]),
    .le_data    (le_data[2]),
    .le_ready   (le_ready[2]),
    .pop        (pop[2]),
    .head_valid (head_valid[2]),
    .head_data  (head_data[2]),
    .next_valid (next_valid[2])
  );

  gtpu_record_buffer #(.DEPTH(DEPTH)) u_lane3_buffer (
    .clk        (clk),
    .rst        (rst),
    .le_valid   (le_valid[3]),
    .le_data    (le_data[3]),
    .le_ready   (le_ready[3]),
    .pop        (pop[3]),
    .head_valid (head_valid[3]),
    .head_data  (head_data[3]),
    .next_valid (next_valid[3])
  );

  // granted head
  // The grant is one-hot and the selection an AND-OR. Lanes 0 and 2 are combined at the
  // crossing onto the shared bus, and lanes 1 and 3 join it at the east edge.
  assign shared_data = (head_data[0] & {128{grant[0]}}) | (head_data[2] & {128{grant[2]}});
  assign selected_data = shared_data
                       | (head_data[1] & {128{grant[1]}})
                       | (head_data[3] & {128{grant[3]}});
  assign selected_valid = |(head_valid & grant);

  assign head_miss[0] = head_data[0][127:125] == KIND_MISS;
  assign head_miss[1] = head_data[1][127:125] == KIND_MISS;
  assign head_miss[2] = head_data[2][127:125] == KIND_MISS;
  assign head_miss[3] = head_data[3][127:125] == KIND_MISS;

  assign selected_miss = |(head_miss & grant);

  // routing of the head
  // desc_load and exc_load are registers of the output stages, so the ports' tready
  // stay out of the routing and grant logic.
  assign miss_to_exc = selected_valid && selected_miss && exc_load
                    && (!exception_valid || prefer_miss);
  assign miss_to_desc = selected_valid && selected_miss && !exc_load && desc_load;
  assign record_to_desc = selected_valid && !selected_miss && desc_load;
  assign take = miss_to_exc || miss_to_desc || record_to_desc;

  // Each FIFO's pop is decided from its own head. The grant is one-hot, so this equals
  // grant & take, but it keeps the far FIFO's read pointer out of the near FIFO's state
  // across the crossing.
  assign miss_room = (exc_load && (!exception_valid || prefer_miss)) || (!exc_load && desc_load);
  assign lane_take = grant & head_valid & ((head_miss & {4{miss_room}}) | (~head_miss & {4{desc_load}}));
  assign pop = lane_take;

  // round-robin grant
  // The grant stays on a head that can't leave yet and moves on after a record leaves or
  // when its FIFO is empty, to the next lane after it that will hold a record.
  function automatic logic [3:0] next_grant(input logic [3:0] request, input logic [3:0] current);
    next_grant = current;
    for (int step = 4; step >= 1; step--) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (current[lane] && request[(lane + step) % 4]) begin
          next_grant = 4'b0001 << ((lane + step) % 4);
        end
      end
    end
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      grant <= 4'b0001;
    end else if (take || !selected_valid) begin
      grant <= next_grant(next_valid, grant);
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

  // MISS_DIVERTED counter
  gtpu_event_counter u_miss_diverted_counter (
    .clk         (clk),
    .rst         (rst),
    .event_pulse (miss_to_desc),
    .count       (miss_diverted_count)
  );

endmodule
