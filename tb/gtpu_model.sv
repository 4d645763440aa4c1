// Transaction-level reference model of the GTP-U engine, the testbench's scoreboard
package gtpu_model_pkg;
  import gtpu_pkg::*;

  localparam int LANES = 4;
  localparam int SESSIONS = 512;
  localparam int KEYS = LANES * SESSIONS;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_TIMEOUT = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_CMD_TEID = 12'h010;
  localparam logic [11:0] REG_CMD_ARG = 12'h014;
  localparam logic [11:0] REG_CMD = 12'h018;
  localparam logic [11:0] REG_CMD_STATUS = 12'h01C;
  localparam logic [11:0] REG_RESULT_LO = 12'h020;
  localparam logic [11:0] REG_RESULT_HI = 12'h024;
  localparam logic [11:0] REG_HASH = 12'h028;
  localparam logic [11:0] REG_PARSED = 12'h030;
  localparam logic [11:0] REG_EXCEPTIONS = 12'h034;
  localparam logic [11:0] REG_MISS_DIVERTED = 12'h038;

  localparam logic [31:0] ID_VALUE = 32'h4754_5055;
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  localparam logic [3:0] NO_EXCEPTION = 4'd0;

  // context word fields, lowest bit of each
  localparam int CONTEXT_EXPECTED = 0;
  localparam int CONTEXT_HELD = 16;
  localparam int CONTEXT_STARTED = 24;
  localparam int CONTEXT_QOS = 25;
  localparam int CONTEXT_QFI = 29;
  localparam int CONTEXT_HOLD_TIME = 35;
  localparam int CONTEXT_COUNT = 48;

  // parser outcome of one packet
  typedef struct packed {
    logic         exception;
    logic [127:0] record;
    logic [127:0] mask;
    parsed_t      desc;
  } parse_result_t;

  // work queued for one session, in lane order
  localparam logic [1:0] EVENT_PACKET = 2'd0;
  localparam logic [1:0] EVENT_INSTALL = 2'd1;
  localparam logic [1:0] EVENT_REMOVE = 2'd2;
  localparam logic [1:0] EVENT_READ = 2'd3;

  typedef struct packed {
    logic [1:0]  kind;
    logic [31:0] position;
    logic [63:0] cycle;
    logic [15:0] handle;
    logic [31:0] teid;
    logic [15:0] seq;
    logic        seq_valid;
    logic [5:0]  qfi;
    logic        qfi_valid;
    logic [7:0]  offset;
    logic [3:0]  qos;
    logic [31:0] read_id;
  } session_event_t;

  typedef struct packed {
    logic             started;
    logic [15:0]      expected;
    logic [7:0]       held;
    logic [7:0][15:0] handles;
    logic [5:0]       qfi;
    logic [3:0]       qos;
    logic [15:0]      count;
    logic [63:0]      hold_cycle;
    logic [31:0]      teid;
  } session_t;

  // one expected egress record; position orders the records of a lane
  typedef struct packed {
    logic [127:0] record;
    logic [127:0] mask;
    logic [31:0]  position;
    logic         ordered;
    logic         primary;
  } expected_t;

  typedef logic [7:0][31:0] counters_t;

  typedef struct packed {
    logic        counters;
    logic        found;
    logic [1:0]  lane;
    logic [2:0]  pair;
    logic [10:0] key;
    logic [31:0] position_low;
    logic [31:0] position_high;
    logic        snapshot_valid;
    session_t    snapshot;
  } read_t;

  function automatic logic [7:0] seg_byte(input logic [1023:0] seg, input int n);
    if (n < 0 || n > 127)
      return 8'h00;
    return seg[8*n +: 8];
  endfunction

  function automatic logic [15:0] seg_word(input logic [1023:0] seg, input int n);
    return {seg_byte(seg, n), seg_byte(seg, n + 1)};
  endfunction

  function automatic logic [127:0] field_mask(input int high, input int low);
    logic [127:0] m;
    m = '0;
    for (int i = low; i <= high; i++)
      m[i] = 1'b1;
    return m;
  endfunction

  function automatic bit known_extension(input logic [7:0] t);
    return t == 8'h81 || t == 8'h82 || t == 8'h83 || t == 8'h84 || t == 8'h85 || t == 8'hC0;
  endfunction

  // Heavy package functions carry no_inline_task, because Verilator otherwise copies them into
  // every caller and the bench's C++ grows past what a build can finish in minutes.

  // outer headers, GTP-U header and extension chain
  function automatic parse_result_t parse_packet(input logic [1023:0] seg, input logic [31:0] user,
                                                 input bit framing_error);
    /* verilator no_inline_task */
    parse_result_t result;
    exception_record_t x;
    logic [127:0] mask;
    int length;
    int segment_end;
    int header_length;
    int ip_payload;
    bit ip_ok;
    int udp;
    int udp_length;
    int gtp;
    logic [7:0] flags;
    logic [7:0] message;
    int gtp_length;
    bit optional_fields;
    int offset;
    logic [7:0] next_type;
    int headers;
    bit chain_error;
    int chain_offset;
    logic [7:0] chain_type;
    bit unknown;
    int unknown_offset;
    logic [7:0] unknown_type;
    bit qfi_valid;
    logic [5:0] qfi;
    int ext_length;
    int ext_end;
    logic [9:0] hash;
    logic [3:0] reason;

    length = int'(user[31:16]);
    segment_end = (length < 128) ? length : 128;
    x = '0;
    x.kind = KIND_EXCEPTION;
    x.handle = user[15:0];
    x.packet_length = user[31:16];
    mask = '1;
    result = '0;
    reason = NO_EXCEPTION;

    // outer IP header
    ip_ok = 1'b0;
    header_length = 0;
    ip_payload = 0;
    if (seg_byte(seg, 0)[7:4] == 4'd4) begin
      int ihl;
      int total;
      logic [31:0] sum;
      ihl = int'(seg_byte(seg, 0)[3:0]);
      header_length = 4 * ihl;
      total = int'(seg_word(seg, 2));
      sum = 0;
      for (int i = 0; i < header_length; i += 2)
        sum += seg_word(seg, i);
      while (sum[31:16] != 0)
        sum = sum[15:0] + sum[31:16];
      ip_ok = ihl >= 5 && sum[15:0] == 16'hFFFF && total >= header_length + 16 && total <= length &&
              seg_byte(seg, 6)[5] == 1'b0 && seg_word(seg, 6)[12:0] == 13'd0 && seg_byte(seg, 9) == 8'd17;
      ip_payload = total - header_length;
    end else if (seg_byte(seg, 0)[7:4] == 4'd6) begin
      header_length = 40;
      ip_payload = int'(seg_word(seg, 4));
      ip_ok = seg_byte(seg, 6) == 8'd17 && 40 + ip_payload <= length;
    end
    udp = header_length;
    udp_length = int'(seg_word(seg, udp + 4));
    if (udp_length < 16 || udp_length > ip_payload)
      ip_ok = 1'b0;
    if (!ip_ok) begin
      x.reason = REASON_BAD_IP;
      result.exception = 1'b1;
      result.record = x;
      result.mask = mask;
      return result;
    end

    // UDP port
    if (seg_word(seg, udp + 2) != 16'd2152) begin
      x.reason = REASON_NOT_GTPU;
      x.fault_offset = 8'(udp);
      result.exception = 1'b1;
      result.record = x;
      result.mask = mask;
      return result;
    end

    // GTP-U header
    gtp = udp + 8;
    flags = seg_byte(seg, gtp);
    message = seg_byte(seg, gtp + 1);
    gtp_length = int'(seg_word(seg, gtp + 2));
    x.msg_type = message;
    x.teid = {seg_word(seg, gtp + 4), seg_word(seg, gtp + 6)};
    x.gtp_length = 16'(gtp_length);
    x.seq_valid = flags[1];
    x.seq = flags[1] ? seg_word(seg, gtp + 8) : 16'd0;
    optional_fields = flags[2] | flags[1] | flags[0];
    if (flags[7:5] != 3'd1 || flags[4] == 1'b0 || 8 + gtp_length > udp_length - 8) begin
      x.reason = REASON_BAD_GTPU;
      x.fault_offset = 8'(gtp);
      result.exception = 1'b1;
      result.record = x;
      result.mask = mask;
      return result;
    end

    // a short GTP-U length fails at the optional word, with next type 0
    if (optional_fields && gtp_length < 4) begin
      x.reason = REASON_BAD_EXT_CHAIN;
      x.fault_offset = 8'(gtp + 8);
      result.exception = 1'b1;
      result.record = x;
      result.mask = mask;
      return result;
    end

    // extension chain, walked only when E is set
    offset = gtp + 8 + (optional_fields ? 4 : 0);
    next_type = flags[2] ? seg_byte(seg, gtp + 11) : 8'd0;
    headers = 0;
    chain_error = 1'b0;
    chain_offset = 0;
    chain_type = 8'd0;
    unknown = 1'b0;
    unknown_offset = 0;
    unknown_type = 8'd0;
    qfi_valid = 1'b0;
    qfi = 6'd0;
    while (next_type != 8'd0 && !chain_error) begin
      ext_length = (offset < 128) ? int'(seg_byte(seg, offset)) : 0;
      ext_end = offset + 4 * ext_length;
      if (headers == 4 || ext_length == 0 || ext_end > segment_end || ext_end > gtp + 8 + gtp_length) begin
        chain_error = 1'b1;
        chain_offset = offset;
        chain_type = next_type;
      end else begin
        if (next_type[7] && !known_extension(next_type) && !unknown) begin
          unknown = 1'b1;
          unknown_offset = offset;
          unknown_type = next_type;
        end
        if (next_type == 8'h85 && !qfi_valid) begin
          qfi_valid = 1'b1;
          qfi = seg_byte(seg, offset + 2)[5:0];
        end
        headers++;
        next_type = seg_byte(seg, ext_end - 1);
        offset = ext_end;
      end
    end
    if (!chain_error && offset > 128) begin
      chain_error = 1'b1;
      chain_offset = offset;
      chain_type = 8'd0;
    end

    if (chain_error) begin
      reason = REASON_BAD_EXT_CHAIN;
      x.next_type = chain_type;
      x.fault_offset = 8'(chain_offset);
    end else if (unknown) begin
      reason = REASON_UNKNOWN_EXT;
      x.fault_offset = 8'(unknown_offset);
      x.next_type = unknown_type;
    end else if (message != 8'd255) begin
      case (message)
        8'd1: reason = REASON_ECHO_REQUEST;
        8'd2: reason = REASON_ECHO_RESPONSE;
        8'd26: reason = REASON_ERROR_IND;
        8'd254: reason = REASON_END_MARKER;
        default: reason = REASON_OTHER_MESSAGE;
      endcase
      x.fault_offset = 8'(offset);
    end else if (framing_error) begin
      reason = REASON_FRAMING;
      x.fault_offset = 8'(offset);
    end
    if (reason != NO_EXCEPTION) begin
      x.reason = reason;
      result.exception = 1'b1;
      result.record = x;
      result.mask = mask;
      return result;
    end

    // descriptor
    hash = teid_hash(x.teid);
    result.desc.lane = hash[1:0];
    result.desc.set = hash[9:2];
    result.desc.handle = user[15:0];
    result.desc.teid = x.teid;
    result.desc.seq = x.seq;
    result.desc.seq_valid = x.seq_valid;
    result.desc.qfi = qfi;
    result.desc.qfi_valid = qfi_valid;
    result.desc.offset = 8'(offset);
    return result;
  endfunction

  function automatic logic [127:0] packet_record(input kind_t kind, input int lane, input int session,
                                                 input session_event_t ev, input session_t st);
    /* verilator no_inline_task */
    packet_record_t r;
    r = '0;
    r.kind = kind;
    r.session = 9'(session);
    r.lane = 2'(lane);
    r.qfi_valid = ev.qfi_valid;
    r.seq_valid = ev.seq_valid;
    r.handle = ev.handle;
    r.teid = ev.teid;
    r.seq = ev.seq_valid ? ev.seq : 16'd0;
    r.qfi = ev.qfi_valid ? ev.qfi : st.qfi;
    r.qos = st.qos;
    r.offset = ev.offset;
    r.count = st.count;
    return r;
  endfunction

  // releases or drops the held handles of a session, oldest sequence number first
  function automatic logic [127:0] handle_record(input kind_t kind, input int session, input bit aged,
                                                 input logic [7:0] held, input logic [7:0][15:0] handles,
                                                 input logic [15:0] first, input int last_distance,
                                                 output int taken, output logic [7:0] cleared,
                                                 output logic [15:0] last_seq);
    /* verilator no_inline_task */
    release_record_t r;
    logic [15:0] seq;
    logic [2:0] slot;
    r = '0;
    r.kind = kind;
    r.session = 9'(session);
    r.aged = aged;
    taken = 0;
    cleared = held;
    last_seq = first;
    for (int k = 1; k <= last_distance; k++) begin
      seq = first + 16'(k);
      slot = seq[2:0];
      if (held[slot]) begin
        r.handles[taken] = handles[slot];
        taken++;
        cleared[slot] = 1'b0;
        last_seq = seq;
      end
    end
    r.count = 3'(taken);
    return r;
  endfunction

  function automatic expected_t expect_record(input logic [127:0] record, input logic [31:0] position,
                                              input bit ordered, input bit primary);
    /* verilator no_inline_task */
    expected_t e;
    e.record = record;
    e.mask = '1;
    e.position = position;
    e.ordered = ordered;
    e.primary = primary;
    return e;
  endfunction

  // one session event in lane order; used both to commit and to look ahead on a copy
  function automatic void apply_event(input session_event_t ev, input int lane, input int session,
                                      inout session_t st, inout expected_t outs[$], inout counters_t delta);
    /* verilator no_inline_task */
    logic [127:0] r;
    int taken;
    int run;
    logic [7:0] cleared;
    logic [15:0] last_seq;
    logic [15:0] d;
    logic [2:0] slot;

    case (ev.kind)
      EVENT_PACKET: begin
        st.count = st.count + 16'd1;
        if (!ev.seq_valid) begin
          outs.push_back(expect_record(packet_record(KIND_FORWARD, lane, session, ev, st), 4 * ev.position, 1, 1));
          delta[COUNT_FORWARD]++;
        end else if (!st.started) begin
          outs.push_back(expect_record(packet_record(KIND_FORWARD, lane, session, ev, st), 4 * ev.position, 1, 1));
          delta[COUNT_FORWARD]++;
          st.started = 1'b1;
          st.expected = ev.seq + 16'd1;
        end else begin
          d = ev.seq - st.expected;
          slot = ev.seq[2:0];
          if (d == 16'd0) begin
            outs.push_back(expect_record(packet_record(KIND_FORWARD, lane, session, ev, st), 4 * ev.position, 1, 1));
            delta[COUNT_FORWARD]++;
            st.expected = ev.seq + 16'd1;
            run = 0;
            while (run < 7 && st.held[st.expected[2:0]]) begin
              run++;
              st.expected = st.expected + 16'd1;
            end
            if (run > 0) begin
              r = handle_record(KIND_RELEASE, session, 1'b0, st.held, st.handles, ev.seq, run,
                                taken, cleared, last_seq);
              outs.push_back(expect_record(r, 4 * ev.position + 1, 1, 0));
              delta[COUNT_RELEASE] += taken;
              st.held = cleared;
              if (st.held != 8'd0)
                st.hold_cycle = ev.cycle;
            end
          end else if (d <= 16'd7) begin
            if (st.held[slot]) begin
              outs.push_back(expect_record(packet_record(KIND_DUPLICATE, lane, session, ev, st), 4 * ev.position, 1, 1));
              delta[COUNT_DUPLICATE]++;
            end else begin
              if (st.held == 8'd0)
                st.hold_cycle = ev.cycle;
              st.held[slot] = 1'b1;
              st.handles[slot] = ev.handle;
              outs.push_back(expect_record(packet_record(KIND_HOLD, lane, session, ev, st), 4 * ev.position, 1, 1));
              delta[COUNT_HOLD]++;
            end
          end else if (d <= 16'd32767) begin
            if (st.held != 8'd0) begin
              r = handle_record(KIND_RELEASE, session, 1'b0, st.held, st.handles, st.expected, 7,
                                taken, cleared, last_seq);
              outs.push_back(expect_record(r, 4 * ev.position, 1, 0));
              delta[COUNT_RELEASE] += taken;
              st.held = 8'd0;
            end
            outs.push_back(expect_record(packet_record(KIND_FORWARD, lane, session, ev, st), 4 * ev.position + 1, 1, 1));
            delta[COUNT_FORWARD]++;
            st.expected = ev.seq + 16'd1;
          end else begin
            outs.push_back(expect_record(packet_record(KIND_LATE, lane, session, ev, st), 4 * ev.position, 1, 1));
            delta[COUNT_LATE]++;
          end
        end
      end

      EVENT_INSTALL, EVENT_REMOVE: begin
        // the drop record's place among other sessions' records depends on when the command reached the lane
        if (st.held != 8'd0) begin
          r = handle_record(KIND_DROP, session, 1'b0, st.held, st.handles, st.expected, 7,
                            taken, cleared, last_seq);
          outs.push_back(expect_record(r, 4 * ev.position, 0, 0));
          delta[COUNT_DROP] += taken;
        end
        st = '0;
        if (ev.kind == EVENT_INSTALL) begin
          st.qfi = ev.qfi;
          st.qos = ev.qos;
          st.teid = ev.teid;
        end
      end

      default: begin
      end
    endcase
  endfunction

  // release by the aging sweep: every held packet, in sequence order
  function automatic void apply_sweep(input int session, inout session_t st, inout expected_t outs[$],
                                      inout counters_t delta);
    /* verilator no_inline_task */
    logic [127:0] r;
    int taken;
    logic [7:0] cleared;
    logic [15:0] last_seq;
    r = handle_record(KIND_RELEASE, session, 1'b1, st.held, st.handles, st.expected, 7, taken, cleared, last_seq);
    outs.push_back(expect_record(r, 0, 0, 0));
    delta[COUNT_RELEASE] += taken;
    delta[COUNT_AGED] += taken;
    st.held = 8'd0;
    st.expected = last_seq + 16'd1;
  endfunction

  function automatic string record_text(input logic [127:0] rec);
    /* verilator no_inline_task */
    packet_record_t p;
    release_record_t r;
    exception_record_t x;
    p = rec;
    r = rec;
    x = rec;
    case (rec[127:125])
      KIND_RELEASE, KIND_DROP:
        return $sformatf("%s session %0d count %0d aged %0d handles %h", (rec[127:125] == KIND_RELEASE) ? "RELEASE" : "DROP",
                         r.session, r.count, r.aged, rec[111:0]);
      KIND_EXCEPTION:
        return $sformatf("EXCEPTION reason %0d msg %0d seqv %0d handle %0d teid %h seq %0d next %h fault %0d len %0d gtplen %0d",
                         x.reason, x.msg_type, x.seq_valid, x.handle, x.teid, x.seq, x.next_type, x.fault_offset,
                         x.packet_length, x.gtp_length);
      default: begin
        string name;
        case (rec[127:125])
          KIND_FORWARD: name = "FORWARD";
          KIND_HOLD: name = "HOLD";
          KIND_LATE: name = "LATE";
          KIND_DUPLICATE: name = "DUPLICATE";
          default: name = "MISS";
        endcase
        return $sformatf("%s lane %0d session %0d handle %0d teid %h seqv %0d seq %0d qfiv %0d qfi %0d qos %0d offset %0d count %0d zero %h",
                         name, p.lane, p.session, p.handle, p.teid, p.seq_valid, p.seq, p.qfi_valid, p.qfi, p.qos,
                         p.offset, p.count, p.zero);
      end
    endcase
  endfunction

  class gtpu_model;

    // core-domain configuration
    bit          aging_enable;
    logic [11:0] timeout;

    // register file
    logic [31:0] cmd_teid;
    logic [31:0] cmd_arg;
    logic [31:0] cmd_status;
    logic [31:0] cmd_status_mask;
    logic [31:0] result_lo;
    logic [31:0] result_hi;
    bit          result_known;
    bit          command_outstanding;
    int          command_read_id;
    bit          command_stuck;

    // TEID tables
    logic [31:0] table_teid[LANES][2][256];
    bit          table_valid[LANES][2][256];

    // sessions by key lane*512 + {way, set}
    session_t       state[KEYS];
    session_event_t events[KEYS][$];
    expected_t      outputs[KEYS][$];

    // lane order and counter history by position
    int        next_position[LANES];
    counters_t position_delta[LANES][$];
    bit        position_known[LANES][$];
    counters_t sweep_delta[LANES];
    int        last_desc_position[LANES];
    int        last_exc_position[LANES];
    int        observed_position[LANES];

    // header stream framing
    bit           have_first;
    logic [511:0] first_beat;
    logic [31:0]  first_user;

    // per-packet bookkeeping
    int          handle_lane[int];
    longint      handle_cycle[int];
    expected_t   expected_exception[int];
    expected_t   expected_miss[int];
    int          miss_lane[int];
    int          inflight[logic [31:0]];

    // reads by id
    read_t reads[int];
    int    next_read;

    // totals, and the part of them already seen at the egress
    int parsed_total;
    int parsed_seen;
    int exception_total;
    int exception_seen;
    int diverted_seen;
    int miss_outstanding;
    int records_seen;
    int sweeps_seen;
    int drops_seen;
    int discarded_tails;

    function new();
      core_reset(0);
      reg_reset();
    endfunction

    // core reset: sessions, held packets, counters and configuration are lost
    function void core_reset(longint cycle);
      aging_enable = 1'b0;
      timeout = 12'hFFF;
      for (int l = 0; l < LANES; l++) begin
        for (int w = 0; w < 2; w++)
          for (int s = 0; s < 256; s++) begin
            table_teid[l][w][s] = '0;
            table_valid[l][w][s] = 1'b0;
          end
        next_position[l] = 0;
        position_delta[l].delete();
        position_known[l].delete();
        sweep_delta[l] = '0;
        last_desc_position[l] = -1;
        last_exc_position[l] = -1;
        observed_position[l] = -1;
      end
      for (int k = 0; k < KEYS; k++) begin
        state[k] = '0;
        events[k].delete();
        outputs[k].delete();
      end
      have_first = 1'b0;
      handle_lane.delete();
      handle_cycle.delete();
      expected_exception.delete();
      expected_miss.delete();
      miss_lane.delete();
      inflight.delete();
      parsed_total = 0;
      parsed_seen = 0;
      exception_total = 0;
      exception_seen = 0;
      diverted_seen = 0;
      miss_outstanding = 0;
      if (command_outstanding) begin
        cmd_status = {1'b1, 27'd0, STATUS_ABORTED};
        cmd_status_mask = 32'h8000_000F;
        result_known = 1'b0;
        command_outstanding = 1'b0;
        command_stuck = 1'b0;
      end
    endfunction

    // reg reset: the register file and AXI4-Lite state only; a command in flight still acts in its lane
    function void reg_reset();
      cmd_teid = '0;
      cmd_arg = '0;
      cmd_status = '0;
      cmd_status_mask = '1;
      result_lo = '0;
      result_hi = '0;
      result_known = 1'b1;
      command_outstanding = 1'b0;
      command_stuck = 1'b0;
      command_read_id = -1;
    endfunction

    function int key_of(input int lane, input int session);
      return lane * SESSIONS + session;
    endfunction

    // header stream, one accepted beat at a time
    function void header_beat(input logic [511:0] data, input logic [31:0] user, input bit last, input longint cycle);
      if (!have_first) begin
        if (last) begin
          discarded_tails++;
          return;
        end
        have_first = 1'b1;
        first_beat = data;
        first_user = user;
      end else begin
        have_first = 1'b0;
        packet({data, first_beat}, first_user, !last, cycle);
      end
    endfunction

    function void packet(input logic [1023:0] seg, input logic [31:0] user, input bit framing_error, input longint cycle);
      parse_result_t p;
      expected_t e;
      int lane;
      int way;
      session_event_t ev;
      p = parse_packet(seg, user, framing_error);
      if (p.exception) begin
        e.record = p.record;
        e.mask = p.mask;
        e.position = 0;
        e.ordered = 0;
        e.primary = 1;
        expected_exception[int'(user[15:0])] = e;
        exception_total++;
        return;
      end
      parsed_total++;
      lane = int'(p.desc.lane);
      handle_lane[int'(p.desc.handle)] = lane;
      handle_cycle[int'(p.desc.handle)] = cycle;
      if (inflight.exists(p.desc.teid))
        inflight[p.desc.teid]++;
      else
        inflight[p.desc.teid] = 1;
      ev = '0;
      ev.kind = EVENT_PACKET;
      ev.position = 32'(new_position(lane));
      ev.cycle = 64'(cycle);
      ev.handle = p.desc.handle;
      ev.teid = p.desc.teid;
      ev.seq = p.desc.seq;
      ev.seq_valid = p.desc.seq_valid;
      ev.qfi = p.desc.qfi;
      ev.qfi_valid = p.desc.qfi_valid;
      ev.offset = p.desc.offset;
      way = find_way(lane, int'(p.desc.set), p.desc.teid);
      if (way < 0) begin
        packet_record_t r;
        r = '0;
        r.kind = KIND_MISS;
        r.session = {1'b0, p.desc.set};
        r.lane = p.desc.lane;
        r.qfi_valid = p.desc.qfi_valid;
        r.seq_valid = p.desc.seq_valid;
        r.handle = p.desc.handle;
        r.teid = p.desc.teid;
        r.seq = p.desc.seq;
        r.qfi = p.desc.qfi_valid ? p.desc.qfi : 6'd0;
        r.offset = p.desc.offset;
        e = expect_record(r, 4 * ev.position, 1, 1);
        expected_miss[int'(p.desc.handle)] = e;
        miss_lane[int'(p.desc.handle)] = lane;
        position_delta[lane][ev.position][COUNT_MISS] = 1;
        position_known[lane][ev.position] = 1'b1;
        miss_outstanding++;
        return;
      end
      events[key_of(lane, way * 256 + int'(p.desc.set))].push_back(ev);
    endfunction

    function int new_position(input int lane);
      int p;
      p = next_position[lane];
      next_position[lane]++;
      position_delta[lane].push_back('0);
      position_known[lane].push_back(1'b0);
      return p;
    endfunction

    function int find_way(input int lane, input int set, input logic [31:0] teid);
      for (int w = 0; w < 2; w++)
        if (table_valid[lane][w][set] && table_teid[lane][w][set] == teid)
          return w;
      return -1;
    endfunction

    // registers
    function void reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                            input longint cycle, output logic [1:0] resp);
      logic [31:0] bytes;
      for (int i = 0; i < 4; i++)
        bytes[8*i +: 8] = strb[i] ? 8'hFF : 8'h00;
      resp = RESP_OKAY;
      case (addr)
        REG_CONTROL: if (strb[0]) aging_enable = data[0];
        REG_TIMEOUT: timeout = (timeout & ~bytes[11:0]) | (data[11:0] & bytes[11:0]);
        REG_CMD_TEID: cmd_teid = (cmd_teid & ~bytes) | (data & bytes);
        REG_CMD_ARG: cmd_arg = (cmd_arg & ~bytes) | (data & bytes);
        REG_CMD: begin
          if (command_outstanding)
            resp = RESP_SLVERR;
          else
            command(data[2:0], cycle);
        end
        default: resp = RESP_SLVERR;
      endcase
    endfunction

    // expected read data: value, compared bits, response; counters give a range instead
    function void reg_read(input logic [11:0] addr, output logic [31:0] value, output logic [31:0] mask,
                           output logic [1:0] resp, output int low, output int high);
      logic [9:0] h;
      value = '0;
      mask = '1;
      resp = RESP_OKAY;
      low = -1;
      high = -1;
      case (addr)
        REG_ID: value = ID_VALUE;
        REG_CONTROL: begin
          value = {31'd0, aging_enable};
          mask = 32'h1;
        end
        REG_TIMEOUT: begin
          value = {20'd0, timeout};
          mask = 32'hFFF;
        end
        REG_STATUS: begin
          value = {31'd0, command_outstanding};
          mask = command_stuck ? 32'h7 : (command_outstanding ? 32'h6 : 32'h7);
        end
        REG_CMD_TEID: value = cmd_teid;
        REG_CMD_ARG: begin
          value = cmd_arg;
          mask = 32'h7FFF;
        end
        REG_CMD_STATUS: begin
          value = command_outstanding ? 32'd0 : cmd_status;
          mask = command_outstanding ? (command_stuck ? 32'h8000_0000 : 32'd0) : cmd_status_mask;
        end
        REG_RESULT_LO: begin
          value = result_lo;
          mask = (result_known && !command_outstanding) ? '1 : '0;
        end
        REG_RESULT_HI: begin
          value = result_hi;
          mask = (result_known && !command_outstanding) ? '1 : '0;
        end
        REG_HASH: begin
          h = teid_hash(cmd_teid);
          value = {22'd0, h};
          mask = 32'h3FF;
        end
        REG_PARSED: begin
          low = parsed_seen;
          high = parsed_total;
          mask = '0;
        end
        REG_EXCEPTIONS: begin
          low = exception_seen;
          high = exception_total;
          mask = '0;
        end
        REG_MISS_DIVERTED: begin
          low = diverted_seen;
          high = diverted_seen + miss_outstanding;
          mask = '0;
        end
        default: resp = RESP_SLVERR;
      endcase
    endfunction

    // a write to CMD: the table changes now, because the bench keeps the command's TEID quiet
    function void command(input logic [2:0] cmd, input longint cycle);
      logic [9:0] h;
      int lane;
      int set;
      int way;
      int free_way;
      session_event_t ev;
      read_t rd;

      // operation 0 goes to no lane and completes at once
      if (cmd[1:0] == 2'd0) begin
        command_outstanding = 1'b0;
        command_stuck = 1'b0;
        command_read_id = -1;
        cmd_status = {1'b1, 27'd0, STATUS_REJECTED};
        cmd_status_mask = '1;
        result_lo = '0;
        result_hi = '0;
        result_known = 1'b1;
        return;
      end

      command_outstanding = 1'b1;
      command_stuck = 1'b0;
      command_read_id = -1;
      result_known = 1'b0;
      result_lo = '0;
      result_hi = '0;
      cmd_status_mask = 32'h8000_7FFF;
      h = teid_hash(cmd_teid);
      lane = int'(h[1:0]);
      set = int'(h[9:2]);
      way = find_way(lane, set, cmd_teid);
      ev = '0;
      ev.cycle = 64'(cycle);
      ev.teid = cmd_teid;
      ev.qos = cmd_arg[3:0];
      ev.qfi = cmd_arg[9:4];

      case (cmd[1:0])
        2'd1: begin
          if (way >= 0) begin
            cmd_status = {1'b1, 16'd0, 2'(lane), 8'(set), 1'(way), STATUS_REPLACED};
          end else begin
            free_way = -1;
            for (int w = 1; w >= 0; w--)
              if (!table_valid[lane][w][set])
                free_way = w;
            if (free_way < 0) begin
              cmd_status = {1'b1, 16'd0, 2'(lane), 8'(set), 1'b0, STATUS_SET_FULL};
              cmd_status_mask = 32'h8000_7FEF;
              result_known = 1'b0;
              return;
            end
            way = free_way;
            table_valid[lane][way][set] = 1'b1;
            table_teid[lane][way][set] = cmd_teid;
            cmd_status = {1'b1, 16'd0, 2'(lane), 8'(set), 1'(way), STATUS_INSTALLED};
          end
          ev.kind = EVENT_INSTALL;
          ev.position = 32'(new_position(lane));
          events[key_of(lane, way * 256 + set)].push_back(ev);
        end
        2'd2: begin
          if (way < 0) begin
            cmd_status = {1'b1, 16'd0, 2'(lane), 8'(set), 1'b0, STATUS_NOT_FOUND};
            cmd_status_mask = 32'h8000_7FEF;
            return;
          end
          table_valid[lane][way][set] = 1'b0;
          cmd_status = {1'b1, 16'd0, 2'(lane), 8'(set), 1'(way), STATUS_REMOVED};
          ev.kind = EVENT_REMOVE;
          ev.position = 32'(new_position(lane));
          events[key_of(lane, way * 256 + set)].push_back(ev);
        end
        2'd3: begin
          rd = '0;
          if (cmd[2]) begin
            lane = int'(cmd_arg[14:13]);
            rd.counters = 1'b1;
            rd.lane = 2'(lane);
            rd.pair = cmd_arg[12:10];
            rd.position_low = 32'(observed_position[lane] + 1);
            rd.position_high = 32'(next_position[lane]);
            cmd_status = {1'b1, 16'd0, 2'(lane), 8'd0, 1'b0, STATUS_READ};
            cmd_status_mask = 32'h8000_600F;
          end else if (way < 0) begin
            cmd_status = {1'b1, 16'd0, 2'(lane), 8'(set), 1'b0, STATUS_NOT_FOUND};
            cmd_status_mask = 32'h8000_7FEF;
            result_known = 1'b1;
            return;
          end else begin
            rd.found = 1'b1;
            rd.lane = 2'(lane);
            rd.key = 11'(key_of(lane, way * 256 + set));
            cmd_status = {1'b1, 16'd0, 2'(lane), 8'(set), 1'(way), STATUS_READ};
            ev.kind = EVENT_READ;
            ev.read_id = 32'(next_read);
            ev.position = 32'(new_position(lane));
            events[key_of(lane, way * 256 + set)].push_back(ev);
          end
          reads[next_read] = rd;
          command_read_id = next_read;
          next_read++;
        end
      endcase
    endfunction

    // the bench saw done in CMD_STATUS
    function void command_done();
      if (command_outstanding && command_read_id >= 0 && reads[command_read_id].counters)
        reads[command_read_id].position_high = 32'(next_position[int'(reads[command_read_id].lane)]);
      command_outstanding = 1'b0;
      command_stuck = 1'b0;
    endfunction

    // commit the next event of a session
    function void commit_event(input int key);
      session_event_t ev;
      counters_t delta;
      int lane;
      ev = events[key].pop_front();
      lane = key / SESSIONS;
      delta = '0;
      if (ev.kind == EVENT_READ && reads.exists(int'(ev.read_id))) begin
        reads[int'(ev.read_id)].snapshot = state[key];
        reads[int'(ev.read_id)].snapshot_valid = 1'b1;
      end
      apply_event(ev, lane, key % SESSIONS, state[key], outputs[key], delta);

      position_delta[lane][ev.position] = delta;
      position_known[lane][ev.position] = 1'b1;
    endfunction

    // a descriptor-stream or exception-stream record; returns an empty string when it is expected
    function string check_record(input logic [127:0] rec, input bit exception_stream, input longint cycle);
      kind_t kind;
      int lane;
      int key;
      int handle;
      expected_t e;
      kind = kind_t'(rec[127:125]);
      handle = int'(rec[111:96]);
      records_seen++;

      if (kind == KIND_EXCEPTION) begin
        if (!exception_stream)
          return "exception record on the descriptor stream";
        if (!expected_exception.exists(handle))
          return "exception record for no expected packet";
        e = expected_exception[handle];
        if (((rec ^ e.record) & e.mask) != 0)
          return $sformatf("exception record differs, expected %s", record_text(e.record));
        expected_exception.delete(handle);
        exception_seen++;
        return "";
      end

      if (kind == KIND_MISS) begin
        if (!expected_miss.exists(handle))
          return "miss record for no expected miss";
        e = expected_miss[handle];
        if (((rec ^ e.record) & e.mask) != 0)
          return $sformatf("miss record differs, expected %s", record_text(e.record));
        lane = miss_lane[handle];
        if (exception_stream) begin
          if (int'(e.position) <= last_exc_position[lane])
            return "miss record out of lane order on the exception stream";
          last_exc_position[lane] = int'(e.position);
        end else begin
          if (int'(e.position) <= last_desc_position[lane])
            return "miss record out of lane order on the descriptor stream";
          last_desc_position[lane] = int'(e.position);
          diverted_seen++;
        end
        expected_miss.delete(handle);
        miss_lane.delete(handle);
        miss_outstanding--;
        primary_seen(lane, e, rec[95:64]);
        return "";
      end

      if (exception_stream)
        return "lane record on the exception stream";

      if (kind == KIND_RELEASE || kind == KIND_DROP) begin
        if (!handle_lane.exists(handle))
          return "release or drop record whose first handle belongs to no packet";
        lane = handle_lane[handle];
      end else begin
        lane = int'(rec[115:114]);
      end
      key = key_of(lane, int'(rec[124:116]));
      return resolve(key, rec, cycle);
    endfunction

    function void primary_seen(input int lane, input expected_t e, input logic [31:0] teid);
      if (int'(e.position / 4) > observed_position[lane])
        observed_position[lane] = int'(e.position / 4);
      if (inflight.exists(teid) && inflight[teid] > 0)
        inflight[teid]--;
      parsed_seen++;
    endfunction

    function string resolve(input int key, input logic [127:0] rec, input longint cycle);
      expected_t e;
      counters_t delta;
      int lane;
      lane = key / SESSIONS;
      for (int guard = 0; guard < 64; guard++) begin
        if (outputs[key].size() > 0) begin
          e = outputs[key][0];
          if (((rec ^ e.record) & e.mask) != 0)
            return $sformatf("record differs from the session's next one, expected %s", record_text(e.record));
          void'(outputs[key].pop_front());
          if (e.ordered) begin
            if (int'(e.position) <= last_desc_position[lane])
              return $sformatf("record out of lane order (position %0d after %0d)", e.position, last_desc_position[lane]);
            last_desc_position[lane] = int'(e.position);
          end
          if (e.primary)
            primary_seen(lane, e, rec[95:64]);
          if (rec[127:125] == KIND_DROP)
            drops_seen++;
          return "";
        end
        if (rec[127:125] == KIND_RELEASE && rec[112] && state[key].held != 8'd0) begin
          longint earliest;
          if (!aging_enable)
            return "aged release while aging is disabled";
          earliest = longint'(state[key].hold_cycle) + longint'(timeout - 12'd1) * TICK_CYCLES;
          if (timeout != 12'd0 && cycle < earliest)
            return $sformatf("aged release at cycle %0d, before the timeout allows (cycle %0d)", cycle, earliest);
          delta = '0;
          apply_sweep(key % SESSIONS, state[key], outputs[key], delta);
          for (int i = 0; i < 8; i++)
            sweep_delta[lane][i] += delta[i];
          sweeps_seen++;
          continue;
        end
        if (events[key].size() == 0)
          return "record for a session with nothing expected";
        commit_event(key);
      end
      return "record could not be resolved";
    endfunction

    // packets and commands that still owe a record
    function int outstanding();
      int n;
      n = expected_exception.size() + expected_miss.size();
      for (int k = 0; k < KEYS; k++) begin
        n += outputs[k].size();
        foreach (events[k][i])
          if (events[k][i].kind == EVENT_PACKET || (events[k][i].kind != EVENT_READ && held_before(k, i)))
            n++;
      end
      return n;
    endfunction

    // a command event owes a drop record when the session holds packets at that point
    function bit held_before(input int key, input int index);
      session_t st;
      expected_t outs[$];
      counters_t delta;
      st = state[key];
      delta = '0;
      for (int i = 0; i < index; i++)
        apply_event(events[key][i], key / SESSIONS, key % SESSIONS, st, outs, delta);
      return st.held != 8'd0;
    endfunction

    // packets held in the model's view, not counting work still queued
    function int held_packets();
      int n;
      n = 0;
      for (int k = 0; k < KEYS; k++)
        n += $countones(state[k].held);
      return n;
    endfunction

    function int held_in_lane(input int lane);
      int n;
      n = 0;
      for (int s = 0; s < SESSIONS; s++)
        n += $countones(state[key_of(lane, s)].held);
      return n;
    endfunction

    function string describe_outstanding();
      string s;
      s = "";
      foreach (expected_exception[h])
        if (s.len() < 400)
          s = {s, $sformatf(" [exception handle %0d]", h)};
      foreach (expected_miss[h])
        if (s.len() < 400)
          s = {s, $sformatf(" [miss handle %0d]", h)};
      for (int k = 0; k < KEYS; k++) begin
        if (outputs[k].size() > 0 && s.len() < 400)
          s = {s, $sformatf(" [lane %0d session %0d: %s]", k / SESSIONS, k % SESSIONS, record_text(outputs[k][0].record))};
        foreach (events[k][i])
          if (events[k][i].kind == EVENT_PACKET && s.len() < 400)
            s = {s, $sformatf(" [lane %0d session %0d: packet handle %0d seq %0d]", k / SESSIONS, k % SESSIONS,
                              events[k][i].handle, events[k][i].seq)};
      end
      return s;
    endfunction

    // context word at the read's place in its session
    function string check_read(input int read_id, input logic [31:0] lo, input logic [31:0] hi);
      read_t rd;
      session_t st;
      logic [63:0] expected;
      logic [63:0] seen;
      logic [63:0] mask;
      expected_t outs[$];
      counters_t delta;
      if (!reads.exists(read_id))
        return "read result for no read";
      rd = reads[read_id];
      if (rd.counters)
        return check_counters(rd, lo, hi);
      if (!rd.found)
        return "";
      if (rd.snapshot_valid) begin
        st = rd.snapshot;
      end else begin
        st = state[rd.key];
        delta = '0;
        foreach (events[rd.key][i]) begin
          if (events[rd.key][i].kind == EVENT_READ && int'(events[rd.key][i].read_id) == read_id)
            break;
          apply_event(events[rd.key][i], int'(rd.lane), rd.key % SESSIONS, st, outs, delta);
        end
      end
      // The word is laid out here field by field as software sees it, rather than through the
      // RTL's context_t, so that a field moved in the package shows as a mismatch.
      expected = '0;
      expected[CONTEXT_COUNT +: 16] = st.count;
      expected[CONTEXT_QFI +: 6] = st.qfi;
      expected[CONTEXT_QOS +: 4] = st.qos;
      expected[CONTEXT_STARTED] = st.started;
      expected[CONTEXT_HELD +: 8] = st.held;
      expected[CONTEXT_EXPECTED +: 16] = st.expected;
      mask = '1;
      mask[CONTEXT_HOLD_TIME +: 13] = '0;
      if (!st.started)
        mask[CONTEXT_EXPECTED +: 16] = '0;
      if (aging_enable && st.held != 8'd0) begin
        mask[CONTEXT_HELD +: 8] = '0;
        mask[CONTEXT_EXPECTED +: 16] = '0;
      end
      seen = {hi, lo};
      if (((seen ^ expected) & mask) != 0)
        return $sformatf("context word %h, expected %h under mask %h", seen, expected, mask);
      return "";
    endfunction

    // counters must match the lane at some point inside the read's window
    function string check_counters(input read_t rd, input logic [31:0] lo, input logic [31:0] hi);
      counters_t look[$];
      counters_t sum;
      int lane;
      int even;
      bit any_held;
      lane = int'(rd.lane);
      even = 2 * int'(rd.pair[1:0]);
      look = position_delta[lane];
      any_held = held_in_lane(lane) != 0;
      for (int k = lane * SESSIONS; k < (lane + 1) * SESSIONS; k++) begin
        session_t st;
        expected_t outs[$];
        counters_t delta;
        if (events[k].size() == 0)
          continue;
        st = state[k];
        foreach (events[k][i]) begin
          delta = '0;
          apply_event(events[k][i], lane, k % SESSIONS, st, outs, delta);
          look[events[k][i].position] = delta;
          if (st.held != 8'd0)
            any_held = 1'b1;
        end
      end
      // the sweep's counts have no place in lane order, so they are only exact once the lane holds nothing
      if (aging_enable && any_held && (even == 2 || even == 6))
        return "";
      sum = sweep_delta[lane];
      for (int p = 0; p <= int'(rd.position_high); p++) begin
        if (p >= int'(rd.position_low) && sum[even] == lo && sum[even + 1] == hi)
          return "";
        if (p < look.size())
          for (int i = 0; i < 8; i++)
            sum[i] += look[p][i];
      end
      return $sformatf("lane %0d counter pair %0d reads %0d and %0d, which matches no point between positions %0d and %0d",
                       lane, rd.pair, lo, hi, rd.position_low, rd.position_high);
    endfunction

    function bit teid_quiet(input logic [31:0] teid);
      return !inflight.exists(teid) || inflight[teid] == 0;
    endfunction

    function int lane_of(input logic [31:0] teid);
      logic [9:0] h;
      h = teid_hash(teid);
      return int'(h[1:0]);
    endfunction

    function bit installed(input logic [31:0] teid);
      logic [9:0] h;
      h = teid_hash(teid);
      return find_way(int'(h[1:0]), int'(h[9:2]), teid) >= 0;
    endfunction

    function int set_free_ways(input logic [31:0] teid);
      logic [9:0] h;
      int n;
      h = teid_hash(teid);
      n = 0;
      for (int w = 0; w < 2; w++)
        if (!table_valid[int'(h[1:0])][w][int'(h[9:2])])
          n++;
      return n;
    endfunction

    // session state after everything queued for it, for the bench's choice of sequence numbers
    function session_t session_view(input logic [31:0] teid);
      logic [9:0] h;
      int way;
      int key;
      session_t st;
      expected_t outs[$];
      counters_t delta;
      h = teid_hash(teid);
      way = find_way(int'(h[1:0]), int'(h[9:2]), teid);
      if (way < 0)
        return '0;
      key = key_of(int'(h[1:0]), way * 256 + int'(h[9:2]));
      st = state[key];
      delta = '0;
      foreach (events[key][i])
        apply_event(events[key][i], int'(h[1:0]), key % SESSIONS, st, outs, delta);
      return st;
    endfunction

  endclass

endpackage
