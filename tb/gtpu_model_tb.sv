// Checks of the reference model on its own, against cases worked by hand from the interface document
module gtpu_model_tb;
  import gtpu_pkg::*;
  import gtpu_model_pkg::*;
  import gtpu_stimulus_pkg::*;

  gtpu_model model;
  generator gen;
  int failures;
  int checks;
  int next_handle;

  task automatic expect_true(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("MODEL CHECK FAILED: %s", what);
    end
  endtask

  // run a command through the register model and return its status word
  function automatic logic [31:0] run_command(input logic [31:0] teid, input logic [31:0] arg, input logic [2:0] cmd);
    logic [1:0] resp;
    model.reg_write(REG_CMD_TEID, teid, 4'hF, 0, resp);
    model.reg_write(REG_CMD_ARG, arg, 4'hF, 0, resp);
    model.reg_write(REG_CMD, {29'd0, cmd}, 4'hF, 0, resp);
    return model.cmd_status;
  endfunction

  function automatic logic [15:0] send(input logic [31:0] teid, input logic [15:0] seq, input bit seq_valid,
                                       input longint cycle);
    packet_spec_t spec;
    packet_t pkt;
    spec = gpdu(teid, seq, 16'(next_handle));
    spec.s_flag = seq_valid;
    next_handle++;
    pkt = gen.build(spec);
    model.header_beat(pkt.seg[511:0], pkt.user, 1'b0, cycle);
    model.header_beat(pkt.seg[1023:512], 32'hDEAD_BEEF, 1'b1, cycle);
    return spec.handle;
  endfunction

  function automatic logic [127:0] packet_rec(input kind_t kind, input int lane, input int session,
                                              input logic [15:0] handle, input logic [31:0] teid,
                                              input logic [15:0] seq, input bit seq_valid, input logic [5:0] qfi,
                                              input logic [3:0] qos, input logic [15:0] count);
    packet_record_t r;
    r = '0;
    r.kind = kind;
    r.session = 9'(session);
    r.lane = 2'(lane);
    r.seq_valid = seq_valid;
    r.handle = handle;
    r.teid = teid;
    r.seq = seq_valid ? seq : 16'd0;
    r.qfi = qfi;
    r.qos = qos;
    r.offset = seq_valid ? 8'd40 : 8'd36;
    r.count = count;
    return r;
  endfunction

  function automatic logic [127:0] release_rec(input kind_t kind, input int session, input bit aged,
                                               input logic [15:0] h0, input logic [15:0] h1 = 0,
                                               input logic [15:0] h2 = 0, input int n = 1);
    release_record_t r;
    r = '0;
    r.kind = kind;
    r.session = 9'(session);
    r.count = 3'(n);
    r.aged = aged;
    r.handles[0] = h0;
    r.handles[1] = h1;
    r.handles[2] = h2;
    return r;
  endfunction

  task automatic expect_record(input logic [127:0] rec, input longint cycle, input string what);
    string message;
    message = model.check_record(rec, 1'b0, cycle);
    expect_true(message == "", {what, ": ", message});
  endtask

  task automatic expect_reject(input logic [127:0] rec, input longint cycle, input string what);
    string message;
    message = model.check_record(rec, 1'b0, cycle);
    expect_true(message != "", {what, " was accepted"});
  endtask

  // parser checks against the builder's intent
  task automatic parser_cases();
    packet_spec_t spec;
    packet_t pkt;
    parse_result_t result;
    exception_record_t x;
    int header_length;
    for (int round = 0; round < 400; round++) begin
      spec = gpdu(gen.word(), 16'(gen.word()), 16'(round));
      spec.ipv6 = gen.chance(40);
      spec.ihl = 4'(gen.range(5, 15));
      spec.s_flag = gen.chance(80);
      spec.pn_flag = gen.chance(10);
      spec.payload = 16'(gen.range(0, 1400));
      spec.padding = gen.chance(20) ? 16'(gen.range(1, 40)) : 16'd0;
      spec.ext_count = 0;
      for (int i = 0; i < gen.range(0, 4); i++) begin
        int kind;
        kind = gen.range(0, 5);
        if (kind == 0 && i == 0)
          add_extension(spec, 8'h85, gen.range(1, 2));
        else if (kind == 1)
          add_extension(spec, 8'h40 + 8'(gen.range(0, 63)), gen.range(1, 3));
        else
          add_extension(spec, (kind == 2) ? 8'hC0 : 8'h81 + 8'(gen.range(0, 3)), gen.range(1, 3));
      end
      spec.qfi = 6'(gen.word());
      if (round % 3 == 0)
        spec = gen.with_fault(spec, fault_t'(gen.range(1, 22)));
      else if (round % 7 == 1)
        spec.message = 8'(gen.range(0, 254));
      spec.framing = gen.chance(5);
      if (spec.fault == FAULT_NONE && spec.ipv6 == 0 && 4 * spec.ihl + 20 + 4 * spec.ext_length[0] + 4 * spec.ext_length[1] +
          4 * spec.ext_length[2] + 4 * spec.ext_length[3] > 128)
        spec.ihl = 4'd5;
      pkt = gen.build(spec);
      result = parse_packet(pkt.seg, pkt.user, pkt.framing);
      x = result.record;
      if (pkt.reason == 4'd0) begin
        header_length = spec.ipv6 ? 40 : 4 * int'(spec.ihl);
        expect_true(!result.exception, $sformatf("round %0d: good packet gave reason %0d", round, x.reason));
        expect_true(result.desc.teid == spec.teid, $sformatf("round %0d: teid", round));
        expect_true(result.desc.seq_valid == spec.s_flag, $sformatf("round %0d: seq_valid", round));
        expect_true(!spec.s_flag || result.desc.seq == spec.seq, $sformatf("round %0d: seq", round));
        expect_true(result.desc.qfi_valid == (spec.ext_count != 0 && spec.ext_type[0] == 8'h85),
                    $sformatf("round %0d: qfi_valid", round));
        expect_true(!result.desc.qfi_valid || result.desc.qfi == spec.qfi, $sformatf("round %0d: qfi", round));
        expect_true({result.desc.set, result.desc.lane} == teid_hash(spec.teid), $sformatf("round %0d: hash", round));
      end else begin
        expect_true(result.exception && x.reason == pkt.reason,
                    $sformatf("round %0d fault %0d message %0d: reason %0d, meant %0d", round, spec.fault,
                              spec.message, result.exception ? x.reason : 0, pkt.reason));
        expect_true(x.handle == spec.handle && x.packet_length == pkt.user[31:16], $sformatf("round %0d: handle", round));
      end
    end
  endtask

  // the sequence rules, worked by hand
  task automatic sequence_cases();
    logic [31:0] teid;
    logic [31:0] status;
    logic [15:0] h[0:31];
    int lane;
    int session;
    logic [9:0] hash;
    logic [127:0] rec;

    teid = 32'h0012_3455;
    hash = teid_hash(teid);
    lane = int'(hash[1:0]);
    session = int'(hash[9:2]);
    status = run_command(teid, {22'd0, 6'd9, 4'd3}, 3'd1);
    expect_true(status[3:0] == STATUS_INSTALLED && status[4] == 1'b0 && status[12:5] == hash[9:2] &&
                status[14:13] == hash[1:0] && status[31], $sformatf("install status %h", status));
    model.command_done();
    expect_true(run_command(teid, {22'd0, 6'd9, 4'd3}, 3'd1) == {1'b1, 16'd0, hash[1:0], hash[9:2], 1'b0, STATUS_REPLACED},
                "reinstall gives REPLACED");
    model.command_done();

    // first packet, hold, duplicate, late, release
    h[0] = send(teid, 100, 1, 10);
    h[1] = send(teid, 102, 1, 12);
    h[2] = send(teid, 103, 1, 14);
    h[3] = send(teid, 102, 1, 16);
    h[4] = send(teid, 99, 1, 18);
    h[5] = send(teid, 7, 0, 19);
    h[6] = send(teid, 101, 1, 20);
    expect_record(packet_rec(KIND_FORWARD, lane, session, h[0], teid, 100, 1, 9, 3, 1), 30, "first packet");
    expect_reject(packet_rec(KIND_HOLD, lane, session, h[1], teid, 102, 1, 9, 3, 3), 31, "hold with a wrong count");
    expect_record(packet_rec(KIND_HOLD, lane, session, h[1], teid, 102, 1, 9, 3, 2), 32, "hold 102");
    expect_record(packet_rec(KIND_HOLD, lane, session, h[2], teid, 103, 1, 9, 3, 3), 33, "hold 103");
    expect_record(packet_rec(KIND_DUPLICATE, lane, session, h[3], teid, 102, 1, 9, 3, 4), 34, "duplicate 102");
    expect_record(packet_rec(KIND_LATE, lane, session, h[4], teid, 99, 1, 9, 3, 5), 35, "late 99");
    expect_record(packet_rec(KIND_FORWARD, lane, session, h[5], teid, 0, 0, 9, 3, 6), 36, "no sequence number");
    expect_record(packet_rec(KIND_FORWARD, lane, session, h[6], teid, 101, 1, 9, 3, 7), 37, "forward 101");
    expect_reject(release_rec(KIND_RELEASE, session, 0, h[2], h[1], 0, 2), 38, "release out of order");
    expect_record(release_rec(KIND_RELEASE, session, 0, h[1], h[2], 0, 2), 38, "release 102 and 103");

    // a full burst: seven held, then the missing one
    for (int i = 0; i < 7; i++)
      h[8 + i] = send(teid, 16'(105 + i), 1, 40 + i);
    h[15] = send(teid, 104, 1, 50);
    for (int i = 0; i < 7; i++)
      expect_record(packet_rec(KIND_HOLD, lane, session, h[8 + i], teid, 16'(105 + i), 1, 9, 3, 16'(8 + i)), 60, "burst hold");
    expect_record(packet_rec(KIND_FORWARD, lane, session, h[15], teid, 104, 1, 9, 3, 15), 61, "burst forward");
    begin
      release_record_t r;
      r = '0;
      r.kind = KIND_RELEASE;
      r.session = 9'(session);
      r.count = 3'd7;
      for (int i = 0; i < 7; i++)
        r.handles[i] = h[8 + i];
      expect_record(r, 62, "burst release");
    end

    // far ahead: release what is held, then forward
    h[16] = send(teid, 113, 1, 70);
    h[17] = send(teid, 115, 1, 71);
    h[18] = send(teid, 130, 1, 72);
    expect_record(packet_rec(KIND_HOLD, lane, session, h[16], teid, 113, 1, 9, 3, 16), 80, "hold 113");
    expect_record(packet_rec(KIND_HOLD, lane, session, h[17], teid, 115, 1, 9, 3, 17), 80, "hold 115");
    expect_reject(packet_rec(KIND_FORWARD, lane, session, h[18], teid, 130, 1, 9, 3, 18), 81, "far ahead forward before release");
    expect_record(release_rec(KIND_RELEASE, session, 0, h[16], h[17], 0, 2), 81, "far ahead release");
    expect_record(packet_rec(KIND_FORWARD, lane, session, h[18], teid, 130, 1, 9, 3, 18), 82, "far ahead forward");

    // sequence wrap
    h[19] = send(teid, 65533, 1, 90);
    expect_record(packet_rec(KIND_LATE, lane, session, h[19], teid, 65533, 1, 9, 3, 19), 91, "behind by more than half");
    status = run_command(teid, {22'd0, 6'd9, 4'd3}, 3'd1);
    model.command_done();
    h[20] = send(teid, 65533, 1, 100);
    h[21] = send(teid, 65535, 1, 101);
    h[22] = send(teid, 0, 1, 102);
    h[23] = send(teid, 65534, 1, 103);
    expect_record(packet_rec(KIND_FORWARD, lane, session, h[20], teid, 65533, 1, 9, 3, 1), 110, "restart after replace");
    expect_record(packet_rec(KIND_HOLD, lane, session, h[21], teid, 65535, 1, 9, 3, 2), 110, "hold 65535");
    expect_record(packet_rec(KIND_HOLD, lane, session, h[22], teid, 0, 1, 9, 3, 3), 110, "hold 0");
    expect_record(packet_rec(KIND_FORWARD, lane, session, h[23], teid, 65534, 1, 9, 3, 4), 110, "forward 65534");
    expect_record(release_rec(KIND_RELEASE, session, 0, h[21], h[22], 0, 2), 110, "release across the wrap");

    // context read after the wrap: expected 1, nothing held, count 4
    status = run_command(teid, 0, 3'd3);
    expect_true(status[3:0] == STATUS_READ, "context read status");
    begin
      context_t c;
      c = '0;
      c.count = 16'd4;
      c.qfi = 6'd9;
      c.qos = 4'd3;
      c.started = 1'b1;
      c.expected = 16'd1;
      expect_true(model.check_read(model.command_read_id, c[31:0], c[63:32]) == "", "context read");
      c.expected = 16'd2;
      expect_true(model.check_read(model.command_read_id, c[31:0], c[63:32]) != "", "wrong context read is caught");
    end
    model.command_done();

    // counters of the lane: forward 7, hold 13, released 13, dropped 0
    status = run_command(0, {17'd0, 2'(lane), 3'd0, 10'd0}, 3'd7);
    model.command_done();
    expect_true(model.check_read(model.command_read_id, 32'd7, 32'd13) == "",
                model.check_read(model.command_read_id, 32'd7, 32'd13));
    expect_true(model.check_read(model.command_read_id, 32'd7, 32'd12) != "", "wrong counters are caught");
    status = run_command(0, {17'd0, 2'(lane), 3'd1, 10'd0}, 3'd7);
    model.command_done();
    expect_true(model.check_read(model.command_read_id, 32'd13, 32'd0) == "", "release counters");

    // remove with packets held gives one drop record
    h[24] = send(teid, 3, 1, 120);
    h[25] = send(teid, 5, 1, 121);
    status = run_command(teid, 0, 3'd2);
    model.command_done();
    expect_true(status[3:0] == STATUS_REMOVED, "remove status");
    h[26] = send(teid, 1, 1, 130);
    expect_record(packet_rec(KIND_HOLD, lane, session, h[24], teid, 3, 1, 9, 3, 5), 140, "hold 3");
    expect_record(packet_rec(KIND_HOLD, lane, session, h[25], teid, 5, 1, 9, 3, 6), 140, "hold 5");
    expect_record(release_rec(KIND_DROP, session, 0, h[24], h[25], 0, 2), 141, "drop on remove");
    begin
      packet_record_t m;
      m = '0;
      m.kind = KIND_MISS;
      m.session = {1'b0, hash[9:2]};
      m.lane = hash[1:0];
      m.seq_valid = 1'b1;
      m.handle = h[26];
      m.teid = teid;
      m.seq = 16'd1;
      m.offset = 8'd40;
      expect_true(model.check_record(m, 1'b1, 150) == "", "miss after remove");
    end
    expect_true(model.outstanding() == 0, $sformatf("nothing left outstanding, %0d%s", model.outstanding(), model.describe_outstanding()));
  endtask

  // aging: the earliest cycle follows the timeout and the hold time
  task automatic aging_cases();
    logic [31:0] teid;
    logic [1:0] resp;
    logic [15:0] h0;
    logic [15:0] h1;
    logic [9:0] hash;
    int lane;
    int session;
    teid = 32'h0000_0C07;
    hash = teid_hash(teid);
    lane = int'(hash[1:0]);
    session = int'(hash[9:2]);
    void'(run_command(teid, {22'd0, 6'd1, 4'd2}, 3'd1));
    model.command_done();
    model.reg_write(REG_CONTROL, 1, 4'hF, 0, resp);
    model.reg_write(REG_TIMEOUT, 2, 4'hF, 0, resp);
    h0 = send(teid, 10, 1, 1000);
    h1 = send(teid, 12, 1, 1001);
    expect_record(packet_rec(KIND_FORWARD, lane, session, h0, teid, 10, 1, 1, 2, 1), 1010, "aging forward");
    expect_record(packet_rec(KIND_HOLD, lane, session, h1, teid, 12, 1, 1, 2, 2), 1011, "aging hold");
    expect_reject(release_rec(KIND_RELEASE, session, 1, h1), 1500, "aged release before the timeout");
    expect_record(release_rec(KIND_RELEASE, session, 1, h1), 2100, "aged release");
    h0 = send(teid, 11, 1, 2200);
    expect_record(packet_rec(KIND_LATE, lane, session, h0, teid, 11, 1, 1, 2, 3), 2210, "late after the sweep moved on");
  endtask

  initial begin
    failures = 0;
    checks = 0;
    next_handle = 1;
    model = new();
    gen = new(7);
    expect_true(teid_hash(32'h0000_0401) == 10'd0, "hash example of the interface document");
    expect_true(teid_hash(32'hC000_0000) == 10'd3, "hash folds the top two bits");
    parser_cases();
    sequence_cases();
    aging_cases();
    $display("model checks: %0d, failures: %0d", checks, failures);
    if (failures == 0)
      $display("MODEL PASS");
    else
      $display("MODEL FAIL");
    $finish;
  end

endmodule
