// Session pipeline of the lane, L0 to L5.
// L0 admits a request or an aging sweep token, L1 reads both TEID ways and both context
// candidates, L2 finds the way and merges newer context, L3 updates the session, L4 writes
// the context and the handle store, and L5 gathers released handles into one release-queue
// entry. Nothing stalls after L0, so L0 admits a token only when the queue can take an entry
// from every token in flight, and an install or remove has the pipeline to itself up to L4.
module gtpu_lane_pipeline
  import gtpu_pkg::*;
#(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic [1:0]                     lane_id,
  input  logic                           enabled,
  input  logic                           aging_enable,
  input  logic [11:0]                    timeout,
  input  logic [HOLD_TIME_BITS-1:0]      tick,

  input  logic                           candidate_valid,
  input  logic [1:0]                     candidate_op,
  input  logic [87:0]                    candidate_data,
  output logic                           take,

  output logic                           teid_read,
  output logic [1:0]                     context_read,
  output logic [7:0]                     read_set,
  input  logic [63:0]                    teid_word0,
  input  logic [63:0]                    teid_word1,
  input  logic [63:0]                    context_word0,
  input  logic [63:0]                    context_word1,
  output logic                           write_way,
  output logic [7:0]                     write_set,
  output logic                           teid_write,
  output logic [63:0]                    teid_write_word,
  output logic                           context_write,
  output logic [63:0]                    context_write_word,

  output logic                           handle_read,
  output logic                           handle_write,
  output logic [6:0]                     handle_address,
  output logic [1:0]                     handle_field,
  output logic [SLOT_BITS-1:0]           handle_slot,
  output logic [15:0]                    handle_value,
  input  logic [REORDER_SLOTS-1:0][63:0] handle_words,

  input  logic [$clog2(QUEUE_DEPTH):0]   queue_fill,
  output logic                           queue_write,
  output logic                           two_records,
  output logic [127:0]                   first_record,
  output logic [127:0]                   second_record,

  output logic [7:0][2:0]                counter_increment,
  output logic [2:0]                     counter_pair,
  input  logic [63:0]                    counter_value,
  output logic                           response_load,
  output logic [31:0]                    response_status,
  output logic [63:0]                    response_result,

  output logic                           active,
  output logic                           holding
);

  typedef enum logic [2:0] {
    TOKEN_PACKET,
    TOKEN_INSTALL,
    TOKEN_REMOVE,
    TOKEN_READ_CONTEXT,
    TOKEN_READ_COUNTERS,
    TOKEN_SWEEP
  } token_t;

  localparam int FILL_BITS = $clog2(QUEUE_DEPTH) + 1;

  // L0
  request_t             candidate_request;
  token_t               candidate_token;
  logic                 candidate_drains;
  logic [2:0]           in_flight;
  logic                 queue_room;
  logic                 drain_ahead;
  logic                 pipeline_empty;
  logic                 admit;
  logic                 sweep;
  logic                 sweep_wanted;
  logic                 sweep_turn;
  logic [1:0]           takes_since_sweep;
  logic                 room_waited;
  logic [8:0]           sweep_session;
  logic [11:0]          held_count;

  // L1
  logic                 s1_valid;
  token_t               s1_token;
  logic                 s1_way;
  request_t             s1_request;

  // L2
  logic                 s2_valid;
  token_t               s2_token;
  logic                 s2_way;
  request_t             s2_request;
  logic [15:0]          s2_seq_next;
  logic                 s2_ahead_match;
  logic [1:0]           s2_newer_match;
  logic [1:0]           s2_landed_match;
  context_t             s2_landed_context;
  logic                 lookup_session_valid;
  logic                 lookup_found;
  logic                 lookup_set_full;
  logic                 lookup_way;
  context_t             lookup_context;
  logic                 lookup_loop_select;
  logic                 lookup_teid_valid;
  logic [31:0]          lookup_session_teid;
  request_t             session_request;

  // L3
  logic                 s3_valid;
  token_t               s3_token;
  request_t             s3_request;
  logic [15:0]          s3_seq_next;
  logic                 s3_session_valid;
  logic                 s3_found;
  logic                 s3_set_full;
  logic                 s3_way;
  logic                 s3_teid_valid;
  context_t             s3_context;
  context_t             s3_loop_context;
  context_t             update_context;
  logic                 update_own_valid;
  kind_t                update_own_kind;
  logic                 update_release_valid;
  logic                 update_release_first;
  logic                 update_release_drop;
  logic                 update_release_aged;
  logic [REORDER_SLOTS-1:0] update_release_mask;
  logic [SLOT_BITS-1:0] update_release_base;
  logic                 update_hold_write;
  logic                 update_context_write;
  logic                 update_teid_write;
  logic                 update_respond;
  status_t              update_status;

  // L4
  logic                 s4_valid;
  token_t               s4_token;
  request_t             s4_request;
  logic                 s4_session_valid;
  logic                 s4_way;
  context_t             s4_context;
  logic                 s4_own_valid;
  kind_t                s4_own_kind;
  logic                 s4_release_valid;
  logic                 s4_release_first;
  logic                 s4_release_drop;
  logic                 s4_release_aged;
  logic [REORDER_SLOTS-1:0] s4_release_mask;
  logic [SLOT_BITS-1:0] s4_release_base;
  logic                 s4_hold_write;
  logic                 s4_context_write;
  logic                 s4_teid_write;
  logic                 s4_respond;
  status_t              s4_status;
  logic [0:MAX_HANDLES-1][SLOT_BITS-1:0] order_select;
  logic [0:MAX_HANDLES-1] order_present;
  logic [2:0]           order_count;
  packet_record_t       own_next;
  teid_entry_t          teid_entry;
  logic [2:0]           released;
  logic [7:0][2:0]      increment;
  logic [63:0]          read_result;

  // L5
  logic                 s5_valid;
  logic                 s5_entry;
  logic [7:0][2:0]      s5_increment;
  logic                 s5_hold_write;
  logic [2:0]           s5_released;
  logic                 s5_respond;
  logic                 s5_read_counters;
  logic [31:0]          s5_status;
  logic [63:0]          s5_result;
  logic                 s5_own_valid;
  logic                 s5_release_valid;
  logic                 s5_release_first;
  logic                 s5_release_drop;
  logic                 s5_release_aged;
  packet_record_t       s5_own;
  logic [0:MAX_HANDLES-1][SLOT_BITS-1:0] s5_select;
  logic [0:MAX_HANDLES-1] s5_present;
  logic [1:0]           s5_field;
  logic [0:MAX_HANDLES-1][15:0] gathered;
  release_record_t      release_record;
  packet_record_t       own_record;
  logic [127:0]         release_word;

  // L0 admission
  assign candidate_request = request_t'(candidate_data);

  always_comb begin
    case (op_t'(candidate_op))
      OP_INSTALL:
        candidate_token = TOKEN_INSTALL;
      OP_REMOVE:
        candidate_token = TOKEN_REMOVE;
      OP_READ:
        if (candidate_request.offset[7])
          candidate_token = TOKEN_READ_COUNTERS;
        else
          candidate_token = TOKEN_READ_CONTEXT;
      default:
        candidate_token = TOKEN_PACKET;
    endcase
  end

  assign in_flight = 3'(s1_valid) + 3'(s2_valid) + 3'(s3_valid) + 3'(s4_valid) + 3'(s5_entry);
  assign queue_room = (queue_fill + FILL_BITS'(in_flight)) < FILL_BITS'(QUEUE_DEPTH);
  assign drain_ahead = (s1_valid && (s1_token == TOKEN_INSTALL || s1_token == TOKEN_REMOVE))
                    || (s2_valid && (s2_token == TOKEN_INSTALL || s2_token == TOKEN_REMOVE))
                    || (s3_valid && (s3_token == TOKEN_INSTALL || s3_token == TOKEN_REMOVE))
                    || (s4_valid && (s4_token == TOKEN_INSTALL || s4_token == TOKEN_REMOVE));
  assign pipeline_empty = !s1_valid && !s2_valid && !s3_valid && !s4_valid;
  assign candidate_drains = candidate_token == TOKEN_INSTALL || candidate_token == TOKEN_REMOVE;
  assign admit = enabled && queue_room && !drain_ahead;
  assign take = candidate_valid && admit && (!candidate_drains || pipeline_empty) && !sweep;

  // While a packet is held, a sweep token takes every admitted slot that no request wants.
  // Once a request has waited for release-queue room since the last sweep token, the sweep
  // also takes the slot after three more taken requests. So when the egress limits the lane
  // and a request always waits, the sweep gets one of every four tokens admitted after each
  // wait, and a lane that catches up after back-pressure gives the sweep one slot at most.
  // Only taken requests count towards the turn, so an install that waits for the pipeline
  // to drain still drains.
  assign sweep_wanted = aging_enable && held_count != '0;
  assign sweep_turn = takes_since_sweep == 2'd3;
  assign sweep = admit && sweep_wanted && (!candidate_valid || sweep_turn);

  always_ff @(posedge clk) begin
    if (rst)
      room_waited <= 1'b0;
    else if (sweep)
      room_waited <= 1'b0;
    else if (candidate_valid && enabled && !queue_room)
      room_waited <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      takes_since_sweep <= '0;
    else if (sweep)
      takes_since_sweep <= '0;
    else if (take && room_waited && !sweep_turn)
      takes_since_sweep <= takes_since_sweep + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      sweep_session <= '0;
    else if (sweep)
      sweep_session <= sweep_session + 1'b1;
  end

  // L0 to L1
  always_ff @(posedge clk) begin
    if (rst)
      s1_valid <= 1'b0;
    else
      s1_valid <= take || sweep;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      s1_token <= candidate_token;
      s1_way <= 1'b0;
      s1_request <= candidate_request;
    end else if (sweep) begin
      s1_token <= TOKEN_SWEEP;
      s1_way <= sweep_session[8];
      s1_request.set <= sweep_session[7:0];
    end
  end

  // L1 reads
  assign teid_read = s1_valid && s1_token != TOKEN_READ_COUNTERS;
  assign context_read[0] = s1_valid && s1_token != TOKEN_READ_COUNTERS && !(s1_token == TOKEN_SWEEP && s1_way);
  assign context_read[1] = s1_valid && s1_token != TOKEN_READ_COUNTERS && !(s1_token == TOKEN_SWEEP && !s1_way);
  assign read_set = s1_request.set;

  // L1 to L2: set matches against the tokens ahead, and the context written on our read edge
  always_ff @(posedge clk) begin
    if (rst)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_token <= s1_token;
      s2_way <= s1_way;
      s2_request <= s1_request;
      s2_seq_next <= s1_request.seq + 1'b1;
      s2_ahead_match <= s2_valid && s2_request.set == s1_request.set;
      for (int w = 0; w < 2; w++) begin
        s2_newer_match[w] <= s3_valid && s3_session_valid && s3_way == 1'(w) && s3_request.set == s1_request.set;
        s2_landed_match[w] <= s4_valid && s4_session_valid && s4_way == 1'(w) && s4_request.set == s1_request.set;
      end
      s2_landed_context <= s4_context;
    end
  end

  // L2 lookup
  gtpu_lane_lookup u_lookup (
    .is_sweep            (s2_token == TOKEN_SWEEP),
    .is_install          (s2_token == TOKEN_INSTALL),
    .is_read_counters    (s2_token == TOKEN_READ_COUNTERS),
    .sweep_way           (s2_way),
    .teid                (s2_request.teid),
    .teid_word0          (teid_word0),
    .teid_word1          (teid_word1),
    .context_word0       (context_word0),
    .context_word1       (context_word1),
    .newer_match         (s2_newer_match),
    .newer_context       (s4_context),
    .landed_match        (s2_landed_match),
    .landed_context      (s2_landed_context),
    .ahead_set_match     (s2_ahead_match),
    .ahead_session_valid (s3_valid && s3_session_valid),
    .ahead_way           (s3_way),
    .ahead_teid_valid    (s3_teid_valid),
    .ahead_teid          (s3_request.teid),
    .session_valid       (lookup_session_valid),
    .found               (lookup_found),
    .set_full            (lookup_set_full),
    .way                 (lookup_way),
    .context_out         (lookup_context),
    .teid_valid          (lookup_teid_valid),
    .session_teid        (lookup_session_teid),
    .loop_select         (lookup_loop_select)
  );

  // From here on a sweep carries the TEID of the session it visits.
  always_comb begin
    session_request = s2_request;
    session_request.teid = lookup_session_teid;
  end

  always_ff @(posedge clk) begin
    if (rst)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_token <= s2_token;
      s3_request <= session_request;
      s3_seq_next <= s2_seq_next;
      s3_session_valid <= lookup_session_valid;
      s3_found <= lookup_found;
      s3_set_full <= lookup_set_full;
      s3_way <= lookup_way;
      s3_teid_valid <= lookup_teid_valid;
      s3_context <= lookup_loop_select ? '0 : lookup_context;
      s3_loop_context <= lookup_loop_select ? update_context : '0;
    end
  end

  // L3 session update
  gtpu_lane_update u_update (
    .is_packet        (s3_token == TOKEN_PACKET),
    .is_sweep         (s3_token == TOKEN_SWEEP),
    .is_install       (s3_token == TOKEN_INSTALL),
    .is_remove        (s3_token == TOKEN_REMOVE),
    .is_read_context  (s3_token == TOKEN_READ_CONTEXT),
    .is_read_counters (s3_token == TOKEN_READ_COUNTERS),
    .session_valid    (s3_session_valid),
    .found            (s3_found),
    .set_full         (s3_set_full),
    .request          (s3_request),
    .seq_next         (s3_seq_next),
    .stage_context    (s3_context),
    .loop_context     (s3_loop_context),
    .tick             (tick),
    .timeout          (timeout),
    .next_context     (update_context),
    .own_valid        (update_own_valid),
    .own_kind         (update_own_kind),
    .release_valid    (update_release_valid),
    .release_first    (update_release_first),
    .release_drop     (update_release_drop),
    .release_aged     (update_release_aged),
    .release_mask     (update_release_mask),
    .release_base     (update_release_base),
    .hold_write       (update_hold_write),
    .context_write    (update_context_write),
    .teid_write       (update_teid_write),
    .respond          (update_respond),
    .status           (update_status)
  );

  always_ff @(posedge clk) begin
    if (rst)
      s4_valid <= 1'b0;
    else
      s4_valid <= s3_valid;
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      s4_token <= s3_token;
      s4_request <= s3_request;
      s4_session_valid <= s3_session_valid;
      s4_way <= s3_way;
      s4_context <= update_context;
      s4_own_valid <= update_own_valid;
      s4_own_kind <= update_own_kind;
      s4_release_valid <= update_release_valid;
      s4_release_first <= update_release_first;
      s4_release_drop <= update_release_drop;
      s4_release_aged <= update_release_aged;
      s4_release_mask <= update_release_mask;
      s4_release_base <= update_release_base;
      s4_hold_write <= update_hold_write;
      s4_context_write <= update_context_write;
      s4_teid_write <= update_teid_write;
      s4_respond <= update_respond;
      s4_status <= update_status;
    end
  end

  // L4 table writes
  always_comb begin
    teid_entry = '0;
    teid_entry.valid = s4_token == TOKEN_INSTALL;
    teid_entry.teid = s4_token == TOKEN_INSTALL ? s4_request.teid : 32'd0;
    context_write_word = '0;
    context_write_word[$bits(context_t)-1:0] = s4_context;
  end

  assign write_way = s4_way;
  assign write_set = s4_request.set;
  assign teid_write = s4_valid && s4_teid_write;
  assign teid_write_word = teid_entry;
  assign context_write = s4_valid && s4_context_write;

  // L4 handle store: park the handle of a held packet, or read all handles of the session
  assign handle_read = s4_valid && s4_release_valid;
  assign handle_write = s4_valid && s4_hold_write;
  assign handle_address = {s4_way, s4_request.set[7:2]};
  assign handle_field = s4_request.set[1:0];
  assign handle_slot = s4_request.seq[SLOT_BITS-1:0];
  assign handle_value = s4_request.handle;

  gtpu_lane_release_order u_order (
    .mask    (s4_release_mask),
    .base    (s4_release_base),
    .select  (order_select),
    .present (order_present),
    .count   (order_count)
  );

  // L4 own record
  always_comb begin
    own_next = '0;
    own_next.kind = s4_own_kind;
    own_next.session = {s4_session_valid && s4_way, s4_request.set};
    own_next.qfi_valid = s4_request.qfi_valid;
    own_next.seq_valid = s4_request.seq_valid;
    own_next.handle = s4_request.handle;
    own_next.teid = s4_request.teid;
    own_next.seq = s4_request.seq_valid ? s4_request.seq : 16'd0;
    own_next.offset = s4_request.offset;
    if (s4_request.qfi_valid)
      own_next.qfi = s4_request.qfi;
    else if (s4_session_valid)
      own_next.qfi = s4_context.qfi;
    if (s4_session_valid) begin
      own_next.qos = s4_context.qos;
      own_next.count = s4_context.count;
    end
  end

  // L4 counter increments, added at L5
  assign released = s4_release_valid ? order_count : 3'd0;

  always_comb begin
    increment = '0;
    increment[COUNT_FORWARD] = 3'(s4_own_valid && s4_own_kind == KIND_FORWARD);
    increment[COUNT_HOLD] = 3'(s4_own_valid && s4_own_kind == KIND_HOLD);
    increment[COUNT_RELEASE] = s4_release_drop ? 3'd0 : released;
    increment[COUNT_DROP] = s4_release_drop ? released : 3'd0;
    increment[COUNT_MISS] = 3'(s4_own_valid && s4_own_kind == KIND_MISS);
    increment[COUNT_LATE] = 3'(s4_own_valid && s4_own_kind == KIND_LATE);
    increment[COUNT_DUPLICATE] = 3'(s4_own_valid && s4_own_kind == KIND_DUPLICATE);
    increment[COUNT_AGED] = s4_release_aged ? released : 3'd0;
  end

  // L4 context read result
  always_comb begin
    read_result = '0;
    if (s4_token == TOKEN_READ_CONTEXT && s4_session_valid)
      read_result[$bits(context_t)-1:0] = s4_context;
  end

  // L4 to L5. The increments are cleared behind the last token, so the counters need no valid.
  always_ff @(posedge clk) begin
    if (rst)
      s5_increment <= '0;
    else if (s4_valid || s5_valid)
      s5_increment <= s4_valid ? increment : '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
      s5_entry <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
      s5_entry <= s4_valid && (s4_own_valid || s4_release_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      s5_own_valid <= s4_own_valid;
      s5_release_valid <= s4_release_valid;
      s5_release_first <= s4_release_first;
      s5_release_drop <= s4_release_drop;
      s5_release_aged <= s4_release_aged;
      s5_own <= own_next;
      s5_select <= order_select;
      s5_present <= order_present;
      s5_field <= s4_request.set[1:0];
      s5_hold_write <= s4_hold_write;
      s5_released <= released;
      s5_respond <= s4_respond;
      s5_read_counters <= s4_token == TOKEN_READ_COUNTERS;
      s5_status <= {17'd0, lane_id, s4_request.set, s4_way, s4_status};
      s5_result <= read_result;
    end
  end

  // L5 counters, held count and maintenance response. Counters are read here, after every
  // earlier token has added its own.
  assign counter_increment = s5_increment;

  always_ff @(posedge clk) begin
    if (rst)
      held_count <= '0;
    else if (s5_valid && (s5_hold_write || s5_released != '0))
      held_count <= held_count + 12'(s5_hold_write) - 12'(s5_released);
  end

  assign counter_pair = s5_own.offset[2:0];
  assign response_load = s5_valid && s5_respond;
  assign response_status = s5_status;
  assign response_result = s5_read_counters ? counter_value : s5_result;

  // L5 release-queue entry
  gtpu_lane_gather u_gather (
    .words   (handle_words),
    .field   (s5_field),
    .select  (s5_select),
    .present (s5_present),
    .handles (gathered)
  );

  always_comb begin
    release_record = '0;
    release_record.kind = KIND_RELEASE;
    if (s5_release_drop)
      release_record.kind = KIND_DROP;
    release_record.session = s5_own.session;
    release_record.count = s5_released;
    release_record.aged = s5_release_aged;
    release_record.handles = gathered;
  end

  always_comb begin
    own_record = s5_own;
    own_record.lane = lane_id;
    release_word = '0;
    release_word[127 -: $bits(release_record_t)] = release_record;
  end

  // The release record goes first when it comes before a far-ahead packet, or alone.
  assign queue_write = s5_entry;
  assign two_records = s5_own_valid && s5_release_valid;
  assign first_record = s5_release_valid && (s5_release_first || !s5_own_valid) ? release_word : own_record;
  assign second_record = s5_release_first ? own_record : release_word;

  assign active = s1_valid || s2_valid || s3_valid || s4_valid || s5_valid;
  assign holding = held_count != '0;

endmodule
