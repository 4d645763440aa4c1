// Session lane testbench: release latency, same-session spacing, release chains and aging
`timescale 1ns / 1ps

module gtpu_lane_tb;
  import gtpu_pkg::*;

  localparam logic [1:0] LANE = 2'd2;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int CLEAR_CYCLES = 256;
  localparam int LATENCY_LIMIT = 10;

  // clock and reset
  real period_ns;
  logic core_clk = 1'b0;
  logic core_rst = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0417;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // lane ports
  logic         cfg_aging_en = 1'b0;
  logic [11:0]  cfg_timeout = 12'hFFF;
  logic         li_valid = 1'b0;
  op_t          li_op = OP_PACKET;
  request_t     li_data = '0;
  logic         li_pop;
  logic         le_valid;
  logic [127:0] le_data;
  logic         le_ready = 1'b0;
  logic         lr_valid;
  logic [31:0]  lr_data;
  logic         busy;
  logic         ready;
  logic [1:0]   scan_out;

  gtpu_lane dut (
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .lane_id      (LANE),
    .cfg_aging_en (cfg_aging_en),
    .cfg_timeout  (cfg_timeout),
    .li_valid     (li_valid),
    .li_op        (li_op),
    .li_data      (li_data),
    .li_pop       (li_pop),
    .le_valid     (le_valid),
    .le_data      (le_data),
    .le_ready     (le_ready),
    .lr_valid     (lr_valid),
    .lr_data      (lr_data),
    .busy         (busy),
    .ready        (ready),
    .scan_en      (1'b0),
    .scan_in      (2'b00),
    .scan_out     (scan_out)
  );

  // failure and cycle count, and +trace to print every request and record
  int cycle = 0;
  int records_checked = 0;
  bit trace = 1'b0;

  task automatic fail(input string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    $finish;
  endtask

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES)
      fail("watchdog");
  end

  // Reference lane. It follows the sequence rules of the interface in request order,
  // which is the order of the lane's records while no aging sweep can act.
  logic        session_valid [512];
  logic [31:0] session_teid [512];
  logic        started [512];
  logic [15:0] expected [512];
  logic [7:0]  held [512];
  logic [15:0] held_handle [512][8];
  logic [15:0] packet_count [512];
  logic [5:0]  default_qfi [512];
  logic [3:0]  qos_class [512];

  logic [127:0] expected_records [$];
  int           expected_tags [$];
  logic [31:0]  expected_status [$];
  logic [31:0]  status_masks [$];
  logic [63:0]  expected_results [$];
  logic [63:0]  result_masks [$];

  // Aged releases of different sessions, which may leave in any order while the pool is used
  logic [127:0] aged_pool [$];
  bit           pool_aged = 1'b0;

  // records of the packet whose latency is measured
  localparam int TAG_NONE = 0;
  localparam int TAG_PROBE_FORWARD = 1;
  localparam int TAG_PROBE_RELEASE = 2;
  bit probe = 1'b0;

  function automatic logic [8:0] session_number(input logic way, input logic [7:0] set);
    return {way, set};
  endfunction

  function automatic int find_session(input logic [31:0] teid, input logic [7:0] set);
    for (int way = 0; way < 2; way++)
      if (session_valid[session_number(way[0], set)] && session_teid[session_number(way[0], set)] == teid)
        return int'(session_number(way[0], set));
    return -1;
  endfunction

  task automatic expect_record(input logic [127:0] record, input int tag);
    expected_records.push_back(record);
    expected_tags.push_back(tag);
  endtask

  task automatic expect_packet(input kind_t kind, input int session, input request_t request);
    packet_record_t record;
    record = '0;
    record.kind = kind;
    record.lane = LANE;
    record.qfi_valid = request.qfi_valid;
    record.seq_valid = request.seq_valid;
    record.handle = request.handle;
    record.teid = request.teid;
    record.seq = request.seq_valid ? request.seq : 16'd0;
    record.offset = request.offset;
    if (kind == KIND_MISS) begin
      record.session = {1'b0, request.set};
      record.qfi = request.qfi_valid ? request.qfi : 6'd0;
    end else begin
      record.session = session[8:0];
      record.qfi = request.qfi_valid ? request.qfi : default_qfi[session];
      record.qos = qos_class[session];
      record.count = packet_count[session];
    end
    expect_record(record, probe && kind == KIND_FORWARD ? TAG_PROBE_FORWARD : TAG_NONE);
  endtask

  // held handles from the slot after expected, oldest first
  task automatic expect_handles(input kind_t kind, input int session, input logic aged,
                                input logic [15:0] first_seq, input logic [7:0] slots);
    release_record_t record;
    int count;
    logic [2:0] slot;
    record = '0;
    record.kind = kind;
    record.session = session[8:0];
    record.aged = aged;
    count = 0;
    for (int i = 0; i < REORDER_SLOTS; i++) begin
      slot = 3'(first_seq + 16'(i));
      if (slots[slot]) begin
        record.handles[count] = held_handle[session][slot];
        count++;
      end
    end
    record.count = 3'(count);
    if (count > 0 && aged && pool_aged)
      aged_pool.push_back(record);
    else if (count > 0)
      expect_record(record, probe && kind == KIND_RELEASE ? TAG_PROBE_RELEASE : TAG_NONE);
  endtask

  task automatic model_packet(input request_t request);
    int session;
    logic [15:0] distance;
    logic [7:0] run;
    logic [2:0] slot;

    session = find_session(request.teid, request.set);
    if (session < 0) begin
      expect_packet(KIND_MISS, 0, request);
      return;
    end
    packet_count[session]++;

    if (!request.seq_valid) begin
      expect_packet(KIND_FORWARD, session, request);
      return;
    end

    if (!started[session]) begin
      started[session] = 1'b1;
      expected[session] = request.seq + 16'd1;
      expect_packet(KIND_FORWARD, session, request);
      return;
    end

    distance = request.seq - expected[session];
    if (distance == 16'd0) begin
      expect_packet(KIND_FORWARD, session, request);
      expected[session] = request.seq + 16'd1;
      run = '0;
      while (held[session][3'(expected[session])]) begin
        run[3'(expected[session])] = 1'b1;
        held[session][3'(expected[session])] = 1'b0;
        expected[session]++;
      end
      expect_handles(KIND_RELEASE, session, 1'b0, request.seq + 16'd1, run);
    end else if (distance < 16'(REORDER_SLOTS)) begin
      slot = 3'(request.seq);
      if (held[session][slot]) begin
        expect_packet(KIND_DUPLICATE, session, request);
      end else begin
        held[session][slot] = 1'b1;
        held_handle[session][slot] = request.handle;
        expect_packet(KIND_HOLD, session, request);
      end
    end else if (distance < 16'd32768) begin
      expect_handles(KIND_RELEASE, session, 1'b0, expected[session] + 16'd1, held[session]);
      held[session] = '0;
      expect_packet(KIND_FORWARD, session, request);
      expected[session] = request.seq + 16'd1;
    end else begin
      expect_packet(KIND_LATE, session, request);
    end
  endtask

  // an aging sweep that finds the session aged
  task automatic model_aged_release(input int session);
    logic [15:0] last;
    last = expected[session];
    for (int i = 1; i < REORDER_SLOTS; i++)
      if (held[session][3'(expected[session] + 16'(i))])
        last = expected[session] + 16'(i);
    expect_handles(KIND_RELEASE, session, 1'b1, expected[session] + 16'd1, held[session]);
    held[session] = '0;
    expected[session] = last + 16'd1;
  endtask

  function automatic logic [31:0] status_beat(input status_t status, input int session);
    return {17'd0, LANE, session[7:0], session[8], status};
  endfunction

  task automatic expect_response(input logic [31:0] status, input logic [31:0] status_mask,
                                 input logic [63:0] result, input logic [63:0] result_mask);
    expected_status.push_back(status);
    status_masks.push_back(status_mask);
    expected_results.push_back(result);
    result_masks.push_back(result_mask);
  endtask

  task automatic restart_session(input int session, input request_t request);
    started[session] = 1'b0;
    held[session] = '0;
    packet_count[session] = '0;
    default_qfi[session] = request.qfi;
    qos_class[session] = request.offset[3:0];
  endtask

  task automatic model_install(input request_t request);
    int session;
    session = find_session(request.teid, request.set);
    if (session >= 0) begin
      expect_handles(KIND_DROP, session, 1'b0, expected[session] + 16'd1, held[session]);
      restart_session(session, request);
      expect_response(status_beat(STATUS_REPLACED, session), 32'h7FFF, '0, '0);
      return;
    end
    for (int way = 0; way < 2; way++) begin
      session = int'(session_number(way[0], request.set));
      if (!session_valid[session]) begin
        session_valid[session] = 1'b1;
        session_teid[session] = request.teid;
        restart_session(session, request);
        expect_response(status_beat(STATUS_INSTALLED, session), 32'h7FFF, '0, '0);
        return;
      end
    end
    expect_response(status_beat(STATUS_SET_FULL, int'(request.set)), 32'h7FEF, '0, '0);
  endtask

  task automatic model_remove(input request_t request);
    int session;
    session = find_session(request.teid, request.set);
    if (session < 0) begin
      expect_response(status_beat(STATUS_NOT_FOUND, int'(request.set)), 32'h7FEF, '0, '0);
      return;
    end
    expect_handles(KIND_DROP, session, 1'b0, expected[session] + 16'd1, held[session]);
    held[session] = '0;
    started[session] = 1'b0;
    session_valid[session] = 1'b0;
    expect_response(status_beat(STATUS_REMOVED, session), 32'h7FFF, '0, '0);
  endtask

  // Context read: the word as every earlier request left it. The tick count has no stated
  // origin, so the hold time is not compared, and expected means nothing before the first
  // packet.
  task automatic model_read(input request_t request);
    int session;
    context_t word;
    context_t mask;
    if (request.offset[7])
      fail("counter reads are not modelled");
    session = find_session(request.teid, request.set);
    if (session < 0) begin
      expect_response(status_beat(STATUS_NOT_FOUND, int'(request.set)), 32'h7FEF, '0, '1);
      return;
    end
    word = '0;
    word.count = packet_count[session];
    word.qfi = default_qfi[session];
    word.qos = qos_class[session];
    word.started = started[session];
    word.held = held[session];
    word.expected = expected[session];
    mask = '1;
    mask.hold_time = '0;
    if (!started[session])
      mask.expected = '0;
    expect_response(status_beat(STATUS_READ, session), 32'h7FFF, 64'(word), 64'(mask));
  endtask

  // egress and response monitor
  logic le_ready_before = 1'b0;
  int   popped = 0;
  int   sent = 0;
  int   response_beat = 0;
  int   forward_seen_cycle = -1;
  int   release_seen_cycle = -1;
  logic [63:0] result_now = '0;
  logic [63:0] result_mask_now = '0;

  function automatic int pool_index(input logic [127:0] record);
    foreach (aged_pool[i])
      if (aged_pool[i] === record)
        return i;
    return -1;
  endfunction

  always @(posedge core_clk) begin
    le_ready_before <= le_ready;
    if (core_rst) begin
      response_beat <= 0;
    end else begin
      if (li_pop)
        popped <= popped + 1;
      if (popped > sent)
        fail("li_pop without a request");

      if (le_valid) begin
        if (!le_ready_before)
          fail("record sent although le_ready was low in the cycle before");
        if (aged_pool.size() != 0 && kind_t'(le_data[127:125]) == KIND_RELEASE && le_data[112]) begin
          if (trace)
            $display("%0d aged record %h", cycle, le_data);
          if (pool_index(le_data) < 0)
            fail($sformatf("aged release %h not expected", le_data));
          aged_pool.delete(pool_index(le_data));
          records_checked++;
        end else if (expected_records.size() == 0) begin
          fail($sformatf("unexpected record %h", le_data));
        end else begin
          if (trace)
            $display("%0d record %h (le_ready before %0b)", cycle, le_data, le_ready_before);
          records_checked++;
          if (le_data !== expected_records[0])
            fail($sformatf("record %h, expected %h", le_data, expected_records[0]));
          if (expected_tags[0] == TAG_PROBE_FORWARD)
            forward_seen_cycle <= cycle;
          if (expected_tags[0] == TAG_PROBE_RELEASE)
            release_seen_cycle <= cycle;
          void'(expected_records.pop_front());
          void'(expected_tags.pop_front());
        end
      end

      if (lr_valid) begin
        if (response_beat == 0) begin
          if (expected_status.size() == 0)
            fail($sformatf("unexpected response %h", lr_data));
          else if ((lr_data & status_masks[0]) !== (expected_status[0] & status_masks[0]) || lr_data[31:15] !== '0)
            fail($sformatf("response status %h, expected %h", lr_data, expected_status[0]));
          else begin
            void'(expected_status.pop_front());
            void'(status_masks.pop_front());
            result_now = expected_results.pop_front();
            result_mask_now = result_masks.pop_front();
          end
        end else if (response_beat == 1) begin
          if ((lr_data & result_mask_now[31:0]) !== (result_now[31:0] & result_mask_now[31:0]))
            fail($sformatf("result low %h, expected %h under mask %h", lr_data, result_now[31:0], result_mask_now[31:0]));
        end else begin
          if ((lr_data & result_mask_now[63:32]) !== (result_now[63:32] & result_mask_now[63:32]))
            fail($sformatf("result high %h, expected %h under mask %h", lr_data, result_now[63:32], result_mask_now[63:32]));
        end
        if (trace)
          $display("%0d response beat %0d %h", cycle, response_beat, lr_data);
        response_beat <= response_beat == 2 ? 0 : response_beat + 1;
      end else begin
        if (lr_data !== '0)
          fail("lr_data not zero while lr_valid is low");
        if (response_beat != 0)
          fail("response beats not in consecutive cycles");
      end
    end
  end

  // Requests go through a schedule of one slot per cycle, so that patterns keep
  // their spacing. A slot with a request waits for a credit, and an empty slot is a
  // cycle without a request.
  typedef struct {
    bit       request;
    op_t      op;
    request_t data;
    bit       probe;
  } slot_t;

  slot_t       schedule [$];
  logic [15:0] next_handle = 16'h0100;
  int          request_cycle = 0;

  // inputs change at the falling edge, well away from the edge the lane samples on
  initial begin
    slot_t slot;
    forever begin
      @(negedge core_clk);
      li_valid <= 1'b0;
      if (schedule.size() != 0 && (!schedule[0].request || sent - popped < LANE_FIFO_DEPTH)) begin
        slot = schedule.pop_front();
        if (slot.request) begin
          li_valid <= 1'b1;
          li_op <= slot.op;
          li_data <= slot.data;
          sent++;
          request_cycle = cycle;
          if (trace)
            $display("%0d request %0d %h", cycle, slot.op, slot.data);
          probe = slot.probe;
          case (slot.op)
            OP_PACKET:  model_packet(slot.data);
            OP_INSTALL: model_install(slot.data);
            OP_REMOVE:  model_remove(slot.data);
            default:    model_read(slot.data);
          endcase
          probe = 1'b0;
        end
      end
    end
  end

  task automatic send(input op_t op, input request_t request, input bit probe_this = 1'b0);
    slot_t slot;
    slot.request = 1'b1;
    slot.op = op;
    slot.data = request;
    slot.probe = probe_this;
    schedule.push_back(slot);
  endtask

  task automatic empty_slot();
    slot_t slot;
    slot.request = 1'b0;
    slot.op = OP_PACKET;
    slot.data = '0;
    slot.probe = 1'b0;
    schedule.push_back(slot);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // wait until every expected record and response has come out
  task automatic drain();
    int quiet;
    quiet = 0;
    while (quiet < 16) begin
      @(posedge core_clk);
      if (schedule.size() == 0 && expected_records.size() == 0 && expected_status.size() == 0
          && aged_pool.size() == 0 && !le_valid && !lr_valid)
        quiet++;
      else
        quiet = 0;
    end
  endtask

  // a TEID that hashes to this lane and the given set, where the salt gives others of that set
  function automatic logic [31:0] make_teid(input logic [7:0] set, input logic [9:0] salt);
    logic [9:0] hash;
    hash = {set, LANE};
    return {12'd0, salt, hash ^ salt};
  endfunction

  function automatic logic [7:0] set_of(input logic [31:0] teid);
    logic [9:0] hash;
    hash = teid_hash(teid);
    return hash[9:2];
  endfunction

  function automatic request_t packet(input logic [31:0] teid, input logic [15:0] seq);
    request_t request;
    request = '0;
    request.set = set_of(teid);
    request.teid = teid;
    request.seq = seq;
    request.seq_valid = 1'b1;
    request.offset = 8'd44;
    request.handle = next_handle;
    next_handle++;
    return request;
  endfunction

  task automatic send_packet(input logic [31:0] teid, input logic [15:0] seq);
    send(OP_PACKET, packet(teid, seq));
  endtask

  // one command at a time, as the top sends them
  task automatic command(input op_t op, input logic [31:0] teid, input logic [5:0] qfi, input logic [3:0] qos);
    request_t request;
    request = '0;
    request.set = set_of(teid);
    request.teid = teid;
    request.qfi = qfi;
    request.offset = {4'd0, qos};
    send(op, request);
    do
      @(posedge core_clk);
    while (schedule.size() != 0 || expected_status.size() != 0);
  endtask

  // context read, queued behind whatever is in the schedule
  task automatic send_read(input logic [31:0] teid);
    request_t request;
    request = '0;
    request.set = set_of(teid);
    request.teid = teid;
    send(OP_READ, request);
  endtask

  task automatic read_context(input logic [31:0] teid);
    send_read(teid);
    do
      @(posedge core_clk);
    while (schedule.size() != 0 || expected_status.size() != 0);
  endtask

  task automatic empty_slots(input int cycles);
    repeat (cycles) empty_slot();
  endtask

  task automatic set_aging(input logic enable, input logic [11:0] timeout);
    @(negedge core_clk);
    cfg_aging_en <= enable;
    cfg_timeout <= timeout;
  endtask

  task automatic expect_idle();
    idle(8);
    if (busy)
      fail("busy with nothing held and nothing in flight");
  endtask

  // sessions: S and O1 share set 5 (ways 0 and 1), O2 is alone in set 9
  logic [31:0] teid_s;
  logic [31:0] teid_o1;
  logic [31:0] teid_o2;
  logic [15:0] next_s;
  logic [15:0] next_o1;
  logic [15:0] next_o2;

  task automatic install_sessions();
    teid_s = make_teid(8'd5, 10'd0);
    teid_o1 = make_teid(8'd5, 10'd1);
    teid_o2 = make_teid(8'd9, 10'd0);
    command(OP_INSTALL, teid_s, 6'd9, 4'd3);
    command(OP_INSTALL, teid_o1, 6'd10, 4'd4);
    command(OP_INSTALL, teid_o2, 6'd11, 4'd5);
    next_s = 16'd100;
    next_o1 = 16'd7;
    next_o2 = 16'd65534;
    send_packet(teid_s, next_s - 16'd1);
    send_packet(teid_o1, next_o1 - 16'd1);
    send_packet(teid_o2, next_o2 - 16'd1);
    drain();
  endtask

  // the gap between two requests of S: idle cycles, or packets of the other sessions
  task automatic gap(input int spacing, input bit others);
    for (int i = 1; i < spacing; i++) begin
      if (!others) begin
        empty_slot();
      end else if (i % 2 == 1) begin
        send_packet(teid_o1, next_o1);
        next_o1++;
      end else begin
        send_packet(teid_o2, next_o2);
        next_o2++;
      end
    end
  endtask

  // Same-session spacing of one to four tokens: the token at L3 must see the result
  // of the one, two or three ahead of it (loop, L4 merge, write captured at L1), or
  // the memory.
  task automatic run_spacing(input int spacing);
    logic [31:0] teid_fresh;

    // first packet after an install, then the next one
    teid_fresh = make_teid(8'd7, 10'd3);
    command(OP_INSTALL, teid_fresh, 6'd1, 4'd1);
    send_packet(teid_fresh, 16'd40);
    gap(spacing, 1'b0);
    send_packet(teid_fresh, 16'd41);
    drain();

    for (int others = 0; others < 2; others++) begin
      // in order, in order
      send_packet(teid_s, next_s);
      gap(spacing, others[0]);
      send_packet(teid_s, next_s + 16'd1);
      next_s += 16'd2;
      drain();

      // held, then the one that releases it
      send_packet(teid_s, next_s + 16'd1);
      gap(spacing, others[0]);
      send_packet(teid_s, next_s);
      next_s += 16'd2;
      drain();

      // three in order, each the same spacing from the last
      send_packet(teid_s, next_s);
      gap(spacing, others[0]);
      send_packet(teid_s, next_s + 16'd1);
      gap(spacing, others[0]);
      send_packet(teid_s, next_s + 16'd2);
      next_s += 16'd3;
      drain();

      // held, its duplicate, then the one that releases the first
      send_packet(teid_s, next_s + 16'd1);
      gap(spacing, others[0]);
      send_packet(teid_s, next_s + 16'd1);
      gap(spacing, others[0]);
      send_packet(teid_s, next_s);
      next_s += 16'd2;
      drain();

      // two held, then a far-ahead packet that flushes them
      send_packet(teid_s, next_s + 16'd2);
      gap(spacing, others[0]);
      send_packet(teid_s, next_s + 16'd3);
      gap(spacing, others[0]);
      send_packet(teid_s, next_s + 16'd20);
      next_s += 16'd21;
      drain();
    end
  endtask

  // Full burst: seven held packets across the 16-bit wrap, then the missing one.
  task automatic run_latency();
    int forward_latency;
    int release_latency;
    logic [15:0] base;

    // far-ahead steps bring S to the wrap
    base = 16'd65530;
    send_packet(teid_s, 16'd30000);
    send_packet(teid_s, 16'd60000);
    send_packet(teid_s, base - 16'd1);
    drain();
    for (int i = 2; i <= 8; i++)
      send_packet(teid_s, base + 16'(i) - 16'd1);
    drain();

    send(OP_PACKET, packet(teid_s, base), 1'b1);
    drain();

    // cycles from the one with the request on li_* to the one with its record on le_*
    forward_latency = forward_seen_cycle - request_cycle;
    release_latency = release_seen_cycle - request_cycle;
    if (forward_seen_cycle < 0 || release_seen_cycle < 0)
      fail("burst records not seen");
    $display("FIGURE lane_forward_latency %0d", forward_latency);
    $display("FIGURE lane_release_latency %0d", release_latency);
    if (forward_latency > LATENCY_LIMIT)
      fail($sformatf("forward record after %0d cycles", forward_latency));
    if (release_latency > LATENCY_LIMIT)
      fail($sformatf("release record after %0d cycles", release_latency));
    read_context(teid_s);

    run_release_chains();
  endtask

  // le_ready is low while a burst with holds and releases fills the release queue.
  // The lane must stop taking requests rather than lose a record.
  task automatic run_backpressure();
    @(negedge core_clk);
    le_ready <= 1'b0;
    fork
      begin
        idle(40);

        // le_ready changes at the falling edge, as the top's register would settle well
        // before the rising edge; a change right at the rising edge races the monitor
        for (int i = 0; i < 60; i++) begin
          @(negedge core_clk);
          le_ready <= i % 3 != 0;
        end
        @(negedge core_clk);
        le_ready <= 1'b1;
      end
    join_none
    for (int round = 0; round < 4; round++) begin
      send_packet(teid_s, next_s + 16'd1);
      send_packet(teid_o1, next_o1);
      send_packet(teid_s, next_s);
      send_packet(teid_o2, next_o2);
      send_packet(teid_s, next_s + 16'd3);
      send_packet(teid_s, next_s + 16'd2);
      next_s += 16'd4;
      next_o1++;
      next_o2++;
    end
    idle(100);
    drain();
  endtask

  // Remove and reinstall with packets held, then an install over a live session.
  task automatic run_remove();
    send_packet(teid_s, next_s + 16'd1);
    send_packet(teid_s, next_s + 16'd3);
    drain();
    command(OP_REMOVE, teid_s, 6'd0, 4'd0);
    send_packet(teid_s, next_s);
    drain();
    command(OP_INSTALL, teid_s, 6'd12, 4'd6);
    send_packet(teid_s, 16'd500);
    send_packet(teid_s, 16'd502);
    send_packet(teid_s, 16'd503);
    drain();
    command(OP_INSTALL, teid_s, 6'd13, 4'd7);
    send_packet(teid_s, 16'd9);
    send_packet(teid_s, 16'd10);
    drain();
  endtask

  // Aging across the slot wrap, then a single held packet.
  // A timeout of two ticks keeps the sweep away for at least 1,024 cycles after the
  // first hold, so the held packets are all in place before it can act.
  task automatic run_aging();
    int session;
    session = find_session(teid_s, set_of(teid_s));
    @(negedge core_clk);
    cfg_timeout <= 12'd2;
    cfg_aging_en <= 1'b1;

    // S expects 102 after these, 6 mod 8, so the held slots are 7, 0 and 2
    send_packet(teid_s, 16'd100);
    send_packet(teid_s, 16'd101);
    drain();
    send_packet(teid_s, 16'd103);
    send_packet(teid_s, 16'd104);
    send_packet(teid_s, 16'd106);
    drain();
    model_aged_release(session);
    drain();
    send_packet(teid_s, 16'd105);
    send_packet(teid_s, 16'd107);
    drain();

    send_packet(teid_s, 16'd109);
    drain();
    model_aged_release(session);
    drain();
    send_packet(teid_s, 16'd110);
    drain();
    read_context(teid_s);

    run_sweep_after_request();
    run_aged_patterns();
  endtask

  // In-order releases that stop at the first gap. S and O2 hold every slot of the window
  // but one, and then release in consecutive cycles, first up to the gap and then the rest.
  // The gap takes every position and expected every slot, and O2 crosses the sequence wrap.
  // A context read follows two tokens behind the last packet of S.
  task automatic run_release_chains();
    for (int shift = 0; shift < REORDER_SLOTS; shift++) begin
      for (int missing = 1; missing < REORDER_SLOTS; missing++) begin
        for (int k = 1; k < REORDER_SLOTS; k++) begin
          if (k != missing) begin
            send_packet(teid_s, next_s + 16'(k));
            send_packet(teid_o2, next_o2 + 16'(k));
          end
        end
        empty_slots(12);
        send_packet(teid_s, next_s);
        send_packet(teid_o2, next_o2);
        empty_slots(12);
        send_packet(teid_s, next_s + 16'(missing));
        send_packet(teid_o2, next_o2 + 16'(missing));
        send_read(teid_s);
        next_s += 16'(REORDER_SLOTS);
        next_o2 += 16'(REORDER_SLOTS);
      end
      send_packet(teid_s, next_s);
      send_packet(teid_o2, next_o2);
      next_s++;
      next_o2++;
    end
    drain();
    read_context(teid_o2);
    expect_idle();
  endtask

  // A sweep token that follows a packet whose sequence number falls in a free slot of S's
  // window. The sweep releases what S holds and parks nothing.
  task automatic run_sweep_after_request();
    int session;
    logic [15:0] base;
    request_t stray;
    session = find_session(teid_s, set_of(teid_s));
    set_aging(1'b0, 12'd0);
    base = expected[session];
    send_packet(teid_s, base + 16'd2);
    stray = packet(make_teid(8'd5, 10'd2), base + 16'd1);
    send(OP_PACKET, stray);
    drain();
    read_context(teid_s);

    pool_aged = 1'b1;
    model_aged_release(session);
    set_aging(1'b1, 12'd0);
    drain();
    set_aging(1'b0, 12'd0);
    pool_aged = 1'b0;
    expect_idle();
    read_context(teid_s);
    send_packet(teid_s, expected[session]);
    drain();
  endtask

  // Aged releases of every held pattern that fixes where expected lands: for each expected
  // slot, one packet held just after it and every pair of held offsets. The sweep moves
  // expected past the last one released, which an in-order packet and a context read then
  // check. Sixty sessions in both ways of sets 16 to 45 take the patterns in three passes.
  localparam int PATTERN_SESSIONS = 60;

  task automatic run_aged_patterns();
    logic [31:0] teids [PATTERN_SESSIONS];
    int          sessions [PATTERN_SESSIONS];
    logic [7:0]  masks [$];
    int          bases [$];
    int          pattern;
    int          session;
    logic [15:0] start;

    for (int b = 0; b < REORDER_SLOTS; b++) begin
      masks.push_back(8'b0000_0010);
      bases.push_back(b);
      for (int k = 1; k < REORDER_SLOTS; k++) begin
        for (int j = k + 1; j < REORDER_SLOTS; j++) begin
          masks.push_back((8'd1 << k) | (8'd1 << j));
          bases.push_back(b);
        end
      end
    end

    set_aging(1'b0, 12'd0);
    for (int i = 0; i < PATTERN_SESSIONS; i++) begin
      teids[i] = make_teid(8'(16 + i / 2), 10'(i % 2));
      command(OP_INSTALL, teids[i], 6'(i), 4'(i));
      sessions[i] = find_session(teids[i], set_of(teids[i]));
    end

    for (int pass = 0; pass * PATTERN_SESSIONS < masks.size(); pass++) begin
      // a far-ahead (or first) packet puts expected on the pattern's slot
      for (int i = 0; i < PATTERN_SESSIONS; i++) begin
        pattern = pass * PATTERN_SESSIONS + i;
        session = sessions[i];
        if (pattern < masks.size()) begin
          start = started[session] ? expected[session] + 16'd8 : 16'd8;
          start += 16'((bases[pattern] - 1 - int'(start)) & (REORDER_SLOTS - 1));
          send_packet(teids[i], start);
        end
      end
      drain();

      for (int i = 0; i < PATTERN_SESSIONS; i++) begin
        pattern = pass * PATTERN_SESSIONS + i;
        session = sessions[i];
        if (pattern < masks.size())
          for (int k = 1; k < REORDER_SLOTS; k++)
            if (masks[pattern][k])
              send_packet(teids[i], expected[session] + 16'(k));
      end
      drain();

      pool_aged = 1'b1;
      for (int i = 0; i < PATTERN_SESSIONS; i++)
        if (pass * PATTERN_SESSIONS + i < masks.size())
          model_aged_release(sessions[i]);
      set_aging(1'b1, 12'd0);
      drain();
      set_aging(1'b0, 12'd0);
      pool_aged = 1'b0;
      expect_idle();

      for (int i = 0; i < PATTERN_SESSIONS; i++)
        if (pass * PATTERN_SESSIONS + i < masks.size())
          send_packet(teids[i], expected[sessions[i]]);
      drain();
      for (int i = pass; i < PATTERN_SESSIONS; i += 7)
        read_context(teids[i]);
    end
    expect_idle();
  endtask

  // runs
  string test;

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "latency";
    trace = $test$plusargs("trace");
    for (int s = 0; s < 512; s++) begin
      session_valid[s] = 1'b0;
      held[s] = '0;
      started[s] = 1'b0;
    end

    repeat (8) @(posedge core_clk);
    @(negedge core_clk);
    core_rst <= 1'b0;
    le_ready <= 1'b1;
    while (!ready) begin
      @(posedge core_clk);
      if (cycle > CLEAR_CYCLES + 64)
        fail("lane not ready after the clear");
    end
    @(posedge core_clk);

    install_sessions();
    case (test)
      "latency":  run_latency();
      "spacing1": run_spacing(1);
      "spacing2": run_spacing(2);
      "spacing3": run_spacing(3);
      "spacing4": run_spacing(4);
      "backpressure": run_backpressure();
      "remove":   run_remove();
      "aging":    run_aging();
      default:    fail({"unknown test ", test});
    endcase

    idle(8);
    if (busy)
      fail("busy with nothing held and nothing in flight");
    if (expected_records.size() != 0 || expected_status.size() != 0)
      fail("records or responses missing");
    $display("%0d records and %0d requests checked", records_checked, sent);
    $display("BENCH PASS");
    $finish;
  end

endmodule
