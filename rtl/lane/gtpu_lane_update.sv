// L3 session update, the one-cycle loop of the lane.
// The context is the L2 register or, when the token ahead was the same session, our own last
// result. L2 zeroes the source that is not wanted before it is registered, so the loop mux is
// an OR here and its select never waits on a buffer tree. Sequence compare, window test,
// bitmap update and the advance past held slots settle in this cycle. The advance is worked
// out in slot order for every possible expected slot at once and then picked by the expected
// slot, so the loop does not pass through a rotator.
module gtpu_lane_update
  import gtpu_pkg::*;
(
  input  logic                     is_packet,
  input  logic                     is_sweep,
  input  logic                     is_install,
  input  logic                     is_remove,
  input  logic                     is_read_context,
  input  logic                     is_read_counters,
  input  logic                     session_valid,
  input  logic                     found,
  input  logic                     set_full,
  input  request_t                 request,
  input  logic [15:0]              seq_next,
  input  context_t                 stage_context,
  input  context_t                 loop_context,
  input  logic [HOLD_TIME_BITS-1:0] tick,
  input  logic [11:0]              timeout,
  output context_t                 next_context,
  output logic                     own_valid,
  output kind_t                    own_kind,
  output logic                     release_valid,
  output logic                     release_first,
  output logic                     release_drop,
  output logic                     release_aged,
  output logic [REORDER_SLOTS-1:0] release_mask,
  output logic [SLOT_BITS-1:0]     release_base,
  output logic                     hold_write,
  output logic                     context_write,
  output logic                     teid_write,
  output logic                     respond,
  output status_t                  status
);

  localparam int SLOTS = REORDER_SLOTS;
  localparam int SB = SLOT_BITS;

  context_t          current;
  context_t          fresh;
  logic [15:0]       expected;
  logic [SLOTS-1:0]  held;
  logic [SLOTS-1:0]  expected_slot;
  logic [15:0]       distance;
  logic              in_order;
  logic              in_window;
  logic              behind;
  logic [SB-1:0]     slot;
  logic [SLOTS-1:0]  slot_onehot;
  logic              slot_taken;
  logic [SLOTS-1:0]  run;
  logic [SLOTS-1:0]  gap;
  logic              run_carry;
  logic [SLOTS-1:0]  last;
  logic [SLOTS-1:0]  after_last;
  logic              last_carry;
  logic              run_chain;
  logic              last_clear;
  logic [15-SB:0]    expected_high;
  logic [15-SB:0]    expected_high_next;
  logic [15:0]       run_expected;
  logic [15:0]       sweep_expected;
  logic [HOLD_TIME_BITS-1:0] held_age;
  logic              aged;
  logic [15:0]       count_next;

  function automatic logic [SB-1:0] encode(input logic [SLOTS-1:0] onehot);
    encode = '0;
    for (int k = 0; k < SLOTS; k++) begin
      if (onehot[k])
        encode = encode | SB'(k);
    end
  endfunction

  // loop mux, one source is zero
  assign current = stage_context | loop_context;
  assign expected = current.expected;
  assign held = current.held;
  assign expected_high = expected[15:SB];
  assign expected_high_next = expected_high + 1'b1;
  assign release_base = expected[SB-1:0];

  always_comb begin
    for (int k = 0; k < SLOTS; k++)
      expected_slot[k] = expected[SB-1:0] == SB'(k);
  end

  // sequence compare and window test
  assign distance = request.seq - expected;
  assign in_order = request.seq == expected;
  assign in_window = distance[15:SB] == '0;
  assign behind = distance[15];
  assign slot = request.seq[SB-1:0];
  assign slot_taken = held[slot];

  always_comb begin
    for (int k = 0; k < SLOTS; k++)
      slot_onehot[k] = slot == SB'(k);
  end

  // For expected slot b, slot k is in the run when every slot from b+1 to k is held, and
  // slot k is the last held one when it is held and no slot after it up to b-1 is.
  always_comb begin
    run = '0;
    last = '0;
    last_carry = 1'b0;
    for (int b = 0; b < SLOTS; b++) begin
      for (int k = 0; k < SLOTS; k++) begin
        run_chain = k != b;
        last_clear = (k != b) && held[k];
        for (int i = 1; i < SLOTS; i++) begin
          if (i <= (k - b + SLOTS) % SLOTS)
            run_chain = run_chain && held[(b + i) % SLOTS];
          else
            last_clear = last_clear && !held[(b + i) % SLOTS];
        end
        run[k] = run[k] || (expected_slot[b] && run_chain);
        last[k] = last[k] || (expected_slot[b] && last_clear);
        if (b + (k - b + SLOTS) % SLOTS + 1 >= SLOTS)
          last_carry = last_carry || (expected_slot[b] && last_clear);
      end
    end
  end

  // first free slot after the run, and the slot after the last held one
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      gap[k] = !run[k] && (expected_slot[(k + SLOTS - 1) % SLOTS] || run[(k + SLOTS - 1) % SLOTS]);
      after_last[k] = last[(k + SLOTS - 1) % SLOTS];
    end
  end

  // The run wraps past the top slot when it contains it, or when expected sits in it.
  assign run_carry = expected_slot[SLOTS-1] || run[SLOTS-1];
  assign run_expected = {run_carry ? expected_high_next : expected_high, encode(gap)};
  assign sweep_expected = {last_carry ? expected_high_next : expected_high, encode(after_last)};

  // aging and packet count. The age counts modulo 2^HOLD_TIME_BITS, twice the range of the
  // timeout, so a session that is due stays due for 2^HOLD_TIME_BITS - timeout ticks.
  assign held_age = tick - current.hold_time;
  assign aged = held_age >= HOLD_TIME_BITS'(timeout);
  assign count_next = current.count + 1'b1;

  always_comb begin
    fresh = '0;
    fresh.qfi = request.qfi;
    fresh.qos = request.offset[3:0];
  end

  // outcome
  always_comb begin
    next_context = current;
    own_valid = 1'b0;
    own_kind = KIND_FORWARD;
    release_valid = 1'b0;
    release_first = 1'b0;
    release_drop = 1'b0;
    release_aged = 1'b0;
    release_mask = held;
    hold_write = 1'b0;
    context_write = 1'b0;
    teid_write = 1'b0;
    respond = 1'b0;
    status = STATUS_READ;

    if (is_packet) begin
      own_valid = 1'b1;
      if (!session_valid) begin
        own_kind = KIND_MISS;
      end else begin
        context_write = 1'b1;
        next_context.count = count_next;
        if (!request.seq_valid) begin
          own_kind = KIND_FORWARD;
        end else if (!current.started) begin
          own_kind = KIND_FORWARD;
          next_context.started = 1'b1;
          next_context.held = '0;
          next_context.expected = seq_next;
        end else if (in_order) begin
          own_kind = KIND_FORWARD;
          release_valid = |run;
          release_mask = run;
          next_context.held = held & ~run;
          next_context.expected = run_expected;
          if ((|run) && (|(held & ~run)))
            next_context.hold_time = tick;
        end else if (in_window) begin
          if (slot_taken) begin
            own_kind = KIND_DUPLICATE;
          end else begin
            own_kind = KIND_HOLD;
            hold_write = 1'b1;
            next_context.held = held | slot_onehot;
            if (!(|held))
              next_context.hold_time = tick;
          end
        end else if (!behind) begin
          own_kind = KIND_FORWARD;
          release_valid = |held;
          release_first = 1'b1;
          next_context.held = '0;
          next_context.expected = seq_next;
        end else begin
          own_kind = KIND_LATE;
        end
      end
    end

    if (is_sweep && (|held) && aged) begin
      release_valid = 1'b1;
      release_aged = 1'b1;
      context_write = 1'b1;
      next_context.held = '0;
      next_context.expected = sweep_expected;
    end

    if (is_install) begin
      respond = 1'b1;
      if (set_full) begin
        status = STATUS_SET_FULL;
      end else begin
        if (found)
          status = STATUS_REPLACED;
        else
          status = STATUS_INSTALLED;
        context_write = 1'b1;
        teid_write = 1'b1;
        next_context = fresh;
        release_valid = found && (|held);
        release_drop = 1'b1;
      end
    end

    if (is_remove) begin
      respond = 1'b1;
      if (found) begin
        status = STATUS_REMOVED;
        context_write = 1'b1;
        teid_write = 1'b1;
        next_context = '0;
        release_valid = |held;
        release_drop = 1'b1;
      end else begin
        status = STATUS_NOT_FOUND;
      end
    end

    if (is_read_context) begin
      respond = 1'b1;
      if (!found)
        status = STATUS_NOT_FOUND;
    end

    if (is_read_counters)
      respond = 1'b1;
  end

endmodule
