// Testbench of gtpu_top: stimulus, port checks and tests, scored by the reference model
package gtpu_bench_pkg;
  import gtpu_pkg::*;
  import gtpu_model_pkg::*;
  import gtpu_stimulus_pkg::*;

  class gtpu_bench;

    // run control
    string      test_name;
    int         seed;
    longint     cycle;
    longint     first_cycle;
    longint     cycle_limit;
    event       sampled;
    gtpu_model  model;
    generator   gen;
    int         next_handle;
    bit         handle_used[int];
    bit         trace;
    bit         judging;

    // port values: inputs as driven, outputs as sampled
    logic         core_rst_n;
    logic         reg_rst_n;
    logic         core_pin;
    logic         reg_pin;
    logic [511:0] hdr_tdata;
    logic [31:0]  hdr_tuser;
    logic         hdr_tlast;
    logic         hdr_tvalid;
    logic         hdr_tready;
    logic [127:0] desc_tdata;
    logic         desc_tvalid;
    logic         desc_tready;
    logic [127:0] exc_tdata;
    logic         exc_tvalid;
    logic         exc_tready;
    logic [11:0]  axil_awaddr;
    logic         axil_awvalid;
    logic         axil_awready;
    logic [31:0]  axil_wdata;
    logic [3:0]   axil_wstrb;
    logic         axil_wvalid;
    logic         axil_wready;
    logic [1:0]   axil_bresp;
    logic         axil_bvalid;
    logic         axil_bready;
    logic [11:0]  axil_araddr;
    logic         axil_arvalid;
    logic         axil_arready;
    logic [31:0]  axil_rdata;
    logic [1:0]   axil_rresp;
    logic         axil_rvalid;
    logic         axil_rready;
    logic         reg_clk_phase;

    // header source: beats wait in a queue, each after its own idle gap
    typedef struct packed {
      logic [511:0] data;
      logic [31:0]  user;
      logic         last;
      logic [15:0]  gap;
      logic         counted;
      logic [31:0]  teid;
    } beat_t;

    beat_t  source[$];
    bit     source_taken;
    int     queued[logic [31:0]];
    bit     locked[logic [31:0]];
    longint first_accept_cycle;
    longint last_accept_cycle;
    int     beats_accepted;
    int     packets_accepted;

    // egress sinks
    int     desc_ready_percent;
    int     exc_ready_percent;
    bit     desc_log_enable;
    logic [127:0] desc_log_record[$];
    longint desc_log_cycle[$];
    int     desc_records;
    int     exc_records;
    int     kinds_seen[8];
    int     reasons_seen[16];
    int     aged_seen;
    int     full_bursts_seen;
    bit     desc_waiting;
    logic [127:0] desc_waiting_data;
    bit     exc_waiting;
    logic [127:0] exc_waiting_data;

    // wake-up check of the header port
    bit     check_wake;
    int     wake_wait;
    int     worst_wake;

    // resets as the pins see them
    longint core_fall_cycle;
    longint core_rise_cycle;
    longint reg_fall_cycle;
    longint reg_rise_cycle;
    bit     core_model_reset_done;
    bit     reg_model_reset_done;
    bit     phase_previous;
    longint phase_checked_from;

    // AXI4-Lite master on reg_clk edges
    typedef struct packed {
      logic        write;
      logic [11:0] addr;
      logic [31:0] data;
      logic [3:0]  strb;
    } axi_request_t;

    axi_request_t axi_queue[$];
    bit           axi_busy;
    axi_request_t axi_current;
    bit           axi_edge;
    bit           aw_done;
    bit           w_done;
    bit           ar_done;
    int           axi_started;
    int           axi_finished;
    logic [31:0]  axi_data;
    logic [1:0]   axi_resp;
    bit           axi_aborted;
    longint       axi_write_cycle;
    int           bready_percent;
    int           rready_percent;
    bit           b_waiting;
    logic [1:0]   b_waiting_resp;
    bit           r_waiting;
    logic [33:0]  r_waiting_data;

    // sessions that traffic may use
    logic [31:0] sessions[$];
    logic [15:0] next_seq[logic [31:0]];

    // share of generated packets that get a random extension chain
    int          chain_percent;

    //------------------------------------------------------------------
    // driving at the falling edge

    task automatic drive();
      drive_resets();
      drive_source();
      drive_sinks();
      drive_axi();
    endtask

    // the pins follow the requests here, so two edges count from this falling edge
    task automatic drive_resets();
      if (core_rst_n !== core_pin) begin
        core_pin = core_rst_n;
        if (!core_pin) begin
          core_fall_cycle = cycle;
          core_model_reset_done = 1'b0;
        end else begin
          core_rise_cycle = cycle;
        end
      end
      if (reg_rst_n !== reg_pin) begin
        reg_pin = reg_rst_n;
        if (!reg_pin) begin
          reg_fall_cycle = cycle;
          reg_model_reset_done = 1'b0;
        end else begin
          reg_rise_cycle = cycle;
        end
      end
    endtask

    task automatic drive_source();
      if (source_taken) begin
        hdr_tvalid = 1'b0;
        source_taken = 1'b0;
      end
      if (!hdr_tvalid && source.size() > 0) begin
        if (source[0].gap > 0) begin
          source[0].gap = source[0].gap - 16'd1;
        end else begin
          hdr_tvalid = 1'b1;
          hdr_tdata = source[0].data;
          hdr_tuser = source[0].user;
          hdr_tlast = source[0].last;
        end
      end
    endtask

    task automatic drive_sinks();
      if (!judging) begin
        desc_tready = 1'b0;
        exc_tready = 1'b0;
        return;
      end
      desc_tready = (desc_ready_percent >= 100) ? 1'b1 : gen.chance(desc_ready_percent);
      exc_tready = (exc_ready_percent >= 100) ? 1'b1 : gen.chance(exc_ready_percent);
    endtask

    task automatic drive_axi();
      if (!reg_pin) begin
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
        axil_arvalid = 1'b0;
        axil_bready = 1'b0;
        axil_rready = 1'b0;
        axi_edge = 1'b0;
        if (axi_busy) begin
          axi_busy = 1'b0;
          axi_aborted = 1'b1;
          axi_finished++;
        end
        return;
      end
      if (!axi_edge)
        return;
      axi_edge = 1'b0;
      if (axi_busy) begin
        if (aw_done)
          axil_awvalid = 1'b0;
        if (w_done)
          axil_wvalid = 1'b0;
        if (ar_done)
          axil_arvalid = 1'b0;
      end else if (axi_queue.size() > 0) begin
        axi_current = axi_queue.pop_front();
        axi_busy = 1'b1;
        aw_done = 1'b0;
        w_done = 1'b0;
        ar_done = 1'b0;
        axi_aborted = 1'b0;
        axi_started++;
        if (axi_current.write) begin
          axil_awaddr = axi_current.addr;
          axil_awvalid = 1'b1;
          axil_wdata = axi_current.data;
          axil_wstrb = axi_current.strb;
          axil_wvalid = 1'b1;
        end else begin
          axil_araddr = axi_current.addr;
          axil_arvalid = 1'b1;
        end
      end
      axil_bready = (bready_percent >= 100) ? 1'b1 : gen.chance(bready_percent);
      axil_rready = (rready_percent >= 100) ? 1'b1 : gen.chance(rready_percent);
    endtask

    //------------------------------------------------------------------
    // sampling: handshakes that the coming rising edge completes

    task automatic sample();
      string message;
      longint edge_cycle;
      edge_cycle = cycle + 1;

      if (cycle > cycle_limit) begin
        $display("BENCH FAIL watchdog at cycle %0d", cycle);
        $error("watchdog: test %s ran past %0d cycles", test_name, cycle_limit);
        $finish;
      end

      // outputs mean nothing until the power-on reset has acted
      if (!judging) begin
        phase_previous = reg_clk_phase;
        return;
      end

      check_resets();

      // header port
      if (hdr_tvalid && hdr_tready) begin
        beat_t b;
        b = source.pop_front();
        source_taken = 1'b1;
        if (beats_accepted == 0)
          first_accept_cycle = edge_cycle;
        last_accept_cycle = edge_cycle;
        beats_accepted++;
        if (b.counted) begin
          packets_accepted++;
          if (queued.exists(b.teid) && queued[b.teid] > 0)
            queued[b.teid]--;
        end
        model.header_beat(hdr_tdata, hdr_tuser, hdr_tlast, edge_cycle);
        if (trace)
          $display("trace %0d: beat last %0d user %h", edge_cycle, hdr_tlast, hdr_tuser);
        if (check_wake && wake_wait > worst_wake)
          worst_wake = wake_wait;
        wake_wait = 0;
      end else if (hdr_tvalid) begin
        wake_wait++;
        if (check_wake && wake_wait > 2)
          $error("cycle %0d: hdr_tready still low %0d cycles after hdr_tvalid rose", cycle, wake_wait);
      end

      // descriptor stream
      if (desc_waiting && !in_core_reset())
        if (!desc_tvalid || desc_tdata !== desc_waiting_data)
          $error("cycle %0d: desc_tdata changed or desc_tvalid fell before the handshake", cycle);
      desc_waiting = desc_tvalid && !desc_tready;
      desc_waiting_data = desc_tdata;
      if (desc_tvalid && desc_tready) begin
        desc_records++;
        tally(desc_tdata);
        if (desc_log_enable) begin
          desc_log_record.push_back(desc_tdata);
          desc_log_cycle.push_back(edge_cycle);
        end
        if (trace)
          $display("trace %0d: descriptor %s", edge_cycle, record_text(desc_tdata));
        message = model.check_record(desc_tdata, 1'b0, edge_cycle);
        if (message != "")
          $error("cycle %0d: descriptor %s: %s", cycle, record_text(desc_tdata), message);
      end

      // exception stream
      if (exc_waiting && !in_core_reset())
        if (!exc_tvalid || exc_tdata !== exc_waiting_data)
          $error("cycle %0d: exc_tdata changed or exc_tvalid fell before the handshake", cycle);
      exc_waiting = exc_tvalid && !exc_tready;
      exc_waiting_data = exc_tdata;
      if (exc_tvalid && exc_tready) begin
        exc_records++;
        tally(exc_tdata);
        if (trace)
          $display("trace %0d: exception stream %s", edge_cycle, record_text(exc_tdata));
        message = model.check_record(exc_tdata, 1'b1, edge_cycle);
        if (message != "")
          $error("cycle %0d: exception stream %s: %s", cycle, record_text(exc_tdata), message);
      end

      // reg_clk phase alternates while the divider runs
      if (core_pin || reg_pin) begin
        if (cycle >= phase_checked_from && reg_clk_phase == phase_previous)
          $error("cycle %0d: reg_clk_phase did not alternate", cycle);
      end else begin
        phase_checked_from = cycle + 6;
      end
      phase_previous = reg_clk_phase;

      sample_axi();

      // the model forgets whatever the rising edge after the reset took effect still let in,
      // also after a pulse that is over before the synchronizer has passed it on
      if (cycle >= core_fall_cycle + 2 && !core_model_reset_done) begin
        model.core_reset(cycle);
        desc_waiting = 1'b0;
        exc_waiting = 1'b0;
        core_model_reset_done = 1'b1;
      end
      if (!reg_pin && cycle >= reg_fall_cycle + 2 && !reg_model_reset_done) begin
        model.reg_reset();
        b_waiting = 1'b0;
        r_waiting = 1'b0;
        reg_model_reset_done = 1'b1;
      end
    endtask

    function automatic void tally(input logic [127:0] rec);
      kinds_seen[rec[127:125]]++;
      if (rec[127:125] == KIND_EXCEPTION)
        reasons_seen[rec[124:121]]++;
      if (rec[127:125] == KIND_RELEASE && rec[112])
        aged_seen++;
      if ((rec[127:125] == KIND_RELEASE || rec[127:125] == KIND_DROP) && rec[115:113] == 3'd7)
        full_bursts_seen++;
    endfunction

    // a run that never produced what it was written for proves nothing
    task automatic expect_seen(input bit condition, input string what);
      if (!condition)
        $error("test %s never produced %s", test_name, what);
    endtask

    task automatic sample_axi();
      if (!reg_pin || !reg_clk_phase)
        return;
      axi_edge = 1'b1;

      // responses stay until taken
      if (b_waiting && !in_reg_reset() && (!axil_bvalid || axil_bresp !== b_waiting_resp))
        $error("cycle %0d: axil_bvalid fell or axil_bresp changed before the handshake", cycle);
      if (r_waiting && !in_reg_reset() && (!axil_rvalid || {axil_rresp, axil_rdata} !== r_waiting_data))
        $error("cycle %0d: axil_rvalid fell or read data changed before the handshake", cycle);
      b_waiting = axil_bvalid && !axil_bready;
      b_waiting_resp = axil_bresp;
      r_waiting = axil_rvalid && !axil_rready;
      r_waiting_data = {axil_rresp, axil_rdata};

      if (!axi_busy) begin
        if (axil_bvalid && axil_bready)
          $error("cycle %0d: write response with no write outstanding", cycle);
        if (axil_rvalid && axil_rready)
          $error("cycle %0d: read response with no read outstanding", cycle);
        return;
      end
      if (axi_current.write) begin
        if (axil_awvalid && axil_awready)
          aw_done = 1'b1;
        if (axil_wvalid && axil_wready)
          w_done = 1'b1;
        if (aw_done && w_done && axi_write_cycle < 0)
          axi_write_cycle = cycle + 1;
        if (axil_rvalid && axil_rready)
          $error("cycle %0d: read response during a write", cycle);
        if (axil_bvalid && axil_bready) begin
          if (!(aw_done && w_done))
            $error("cycle %0d: write response before the address and data were taken", cycle);
          axi_resp = axil_bresp;
          axi_busy = 1'b0;
          axi_finished++;
        end
      end else begin
        if (axil_arvalid && axil_arready)
          ar_done = 1'b1;
        if (axil_bvalid && axil_bready)
          $error("cycle %0d: write response during a read", cycle);
        if (axil_rvalid && axil_rready) begin
          if (!ar_done)
            $error("cycle %0d: read data before the address was taken", cycle);
          axi_data = axil_rdata;
          axi_resp = axil_rresp;
          axi_busy = 1'b0;
          axi_finished++;
        end
      end
    endtask

    //------------------------------------------------------------------
    // reset checks: every port closes two edges after its pin falls

    function automatic bit in_core_reset();
      return !core_pin || cycle < core_rise_cycle + 4;
    endfunction

    function automatic bit in_reg_reset();
      return !reg_pin || cycle < reg_rise_cycle + 4;
    endfunction

    task automatic check_resets();
      if (cycle >= core_fall_cycle + 3 && (!core_pin || cycle <= core_rise_cycle + 2)) begin
        if (hdr_tready || desc_tvalid || exc_tvalid)
          $error("cycle %0d: core reset asserted but hdr_tready %0d desc_tvalid %0d exc_tvalid %0d",
                 cycle, hdr_tready, desc_tvalid, exc_tvalid);
        if (cycle >= core_fall_cycle + 4 && (axil_awready || axil_wready || axil_arready))
          $error("cycle %0d: core reset asserted but an AXI4-Lite ready is high", cycle);
      end
      if (core_pin && cycle < core_rise_cycle + 256 && cycle >= core_fall_cycle + 3) begin
        if (hdr_tready)
          $error("cycle %0d: hdr_tready rose %0d cycles after the core reset, before the lanes can have cleared",
                 cycle, cycle - core_rise_cycle);
        if (cycle >= core_fall_cycle + 4 && (axil_awready || axil_wready || axil_arready))
          $error("cycle %0d: AXI4-Lite ready %0d cycles after the core reset, before the lanes can have cleared",
                 cycle, cycle - core_rise_cycle);
      end
      if ((!reg_pin && cycle >= reg_fall_cycle + 4) || (reg_pin && cycle < reg_rise_cycle + 2)) begin
        if (axil_awready || axil_wready || axil_arready || axil_bvalid || axil_rvalid)
          $error("cycle %0d: reg reset asserted but awready %0d wready %0d arready %0d bvalid %0d rvalid %0d", cycle,
                 axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid);
      end
    endtask

    // a request reaches its pin at the next falling edge
    task automatic core_reset_assert();
      core_rst_n = 1'b0;
    endtask

    task automatic core_reset_release();
      core_rst_n = 1'b1;
    endtask

    task automatic reg_reset_assert();
      reg_rst_n = 1'b0;
    endtask

    task automatic reg_reset_release();
      reg_rst_n = 1'b1;
    endtask

    //------------------------------------------------------------------
    // waiting

    task automatic wait_cycles(input int n);
      repeat (n) @(sampled);
    endtask

    task automatic wait_source_empty(input int limit);
      longint start;
      start = cycle;
      while (source.size() > 0 || hdr_tvalid) begin
        @(sampled);
        if (cycle - start > limit) begin
          $error("cycle %0d: header source still has %0d beats after %0d cycles", cycle, source.size(), limit);
          break;
        end
      end
    endtask

    // everything sent has given its records
    task automatic drain(input int limit);
      longint start;
      desc_ready_percent = 100;
      exc_ready_percent = 100;
      start = cycle;
      wait_source_empty(limit);
      forever begin
        if (model.outstanding() == 0)
          break;
        if (cycle - start > limit) begin
          $error("cycle %0d: %0d records still missing after %0d cycles:%s", cycle, model.outstanding(), limit,
                 model.describe_outstanding());
          break;
        end
        wait_cycles(4);
      end
      wait_cycles(8);
    endtask

    //------------------------------------------------------------------
    // register access

    task automatic axi_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                              input logic [3:0] strb, output logic [31:0] rdata, output logic [1:0] resp,
                              output bit aborted);
      axi_request_t request;
      int id;
      request.write = write;
      request.addr = addr;
      request.data = data;
      request.strb = strb;
      if (axi_busy || axi_queue.size() > 0)
        $error("cycle %0d: two register accesses at once", cycle);
      id = axi_finished;
      axi_queue.push_back(request);
      while (axi_finished <= id)
        @(sampled);
      rdata = axi_data;
      resp = axi_resp;
      aborted = axi_aborted;
    endtask

    task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
      logic [1:0] expected_resp;
      logic [31:0] rdata;
      logic [1:0] resp;
      bit aborted;
      model.reg_write(addr, data, strb, cycle, expected_resp);
      axi_access(1'b1, addr, data, strb, rdata, resp, aborted);
      if (aborted)
        $error("cycle %0d: write of %h aborted", cycle, addr);
      else if (resp !== expected_resp)
        $error("cycle %0d: write of %h to %h answered %0d, expected %0d", cycle, data, addr, resp, expected_resp);
    endtask

    task automatic reg_read_raw(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
      bit aborted;
      axi_access(1'b0, addr, 32'd0, 4'h0, data, resp, aborted);
      if (aborted)
        $error("cycle %0d: read of %h aborted", cycle, addr);
    endtask

    task automatic reg_read_check(input logic [11:0] addr, output logic [31:0] data);
      logic [31:0] value;
      logic [31:0] mask;
      logic [1:0] expected_resp;
      logic [1:0] resp;
      int low;
      int high;
      int unused_low;
      model.reg_read(addr, value, mask, expected_resp, low, high);
      reg_read_raw(addr, data, resp);
      model.reg_read(addr, value, mask, expected_resp, unused_low, high);
      if (resp !== expected_resp)
        $error("cycle %0d: read of %h answered %0d, expected %0d", cycle, addr, resp, expected_resp);
      if (low >= 0) begin
        if (int'(data) < low || int'(data) > high)
          $error("cycle %0d: register %h reads %0d, expected %0d to %0d", cycle, addr, data, low, high);
      end else if (((data ^ value) & mask) != 0) begin
        $error("cycle %0d: register %h reads %h, expected %h under mask %h", cycle, addr, data, value, mask);
      end
    endtask

    task automatic reg_check(input logic [11:0] addr);
      logic [31:0] data;
      reg_read_check(addr, data);
    endtask

    //------------------------------------------------------------------
    // commands

    function automatic bit teid_busy(input logic [31:0] teid);
      return (queued.exists(teid) && queued[teid] > 0) || !model.teid_quiet(teid);
    endfunction

    // the command's TEID carries no packet while the command is in flight
    task automatic lock_teid(input logic [31:0] teid);
      longint start;
      locked[teid] = 1'b1;
      start = cycle;
      while (teid_busy(teid)) begin
        @(sampled);
        if (cycle - start > 6000) begin
          $error("cycle %0d: TEID %h never went quiet", cycle, teid);
          break;
        end
      end
    endtask

    task automatic unlock_teid(input logic [31:0] teid);
      if (locked.exists(teid))
        locked.delete(teid);
    endtask

    task automatic wait_command(input int limit, output logic [31:0] status);
      logic [1:0] resp;
      longint start;
      start = cycle;
      forever begin
        reg_read_raw(REG_CMD_STATUS, status, resp);
        if (resp !== RESP_OKAY)
          $error("cycle %0d: CMD_STATUS read answered %0d", cycle, resp);
        if (status[31])
          break;
        if (cycle - start > limit) begin
          $error("cycle %0d: command not done after %0d cycles", cycle, limit);
          break;
        end
      end
      if (((status ^ model.cmd_status) & model.cmd_status_mask) != 0)
        $error("cycle %0d: CMD_STATUS %h, expected %h under mask %h", cycle, status, model.cmd_status,
               model.cmd_status_mask);
      model.command_done();
    endtask

    task automatic command(input logic [31:0] teid, input logic [31:0] arg, input logic [2:0] op,
                           output logic [31:0] status, input int limit = 4000);
      int read_id;
      logic [31:0] lo;
      logic [31:0] hi;
      logic [1:0] resp;
      string message;
      bit counters;
      counters = op[2] && op[1:0] == 2'd3;
      if (!counters)
        lock_teid(teid);
      reg_write(REG_CMD_TEID, teid);
      reg_write(REG_CMD_ARG, arg);
      reg_write(REG_CMD, {29'd0, op});
      read_id = model.command_read_id;
      wait_command(limit, status);
      if (op[1:0] == 2'd3) begin
        if (read_id >= 0) begin
          reg_read_raw(REG_RESULT_LO, lo, resp);
          reg_read_raw(REG_RESULT_HI, hi, resp);
          message = model.check_read(read_id, lo, hi);
          if (message != "")
            $error("cycle %0d: read of TEID %h: %s", cycle, teid, message);
        end else begin
          reg_check(REG_RESULT_LO);
          reg_check(REG_RESULT_HI);
        end
      end
      if (!counters)
        unlock_teid(teid);
    endtask

    task automatic install(input logic [31:0] teid, input logic [3:0] qos = 4'd1, input logic [5:0] qfi = 6'd5);
      logic [31:0] status;
      command(teid, {22'd0, qfi, qos}, 3'd1, status);
      if (status[3:0] == STATUS_INSTALLED || status[3:0] == STATUS_REPLACED) begin
        if (!next_seq.exists(teid))
          sessions.push_back(teid);
        next_seq[teid] = 16'(gen.word());
      end
    endtask

    task automatic remove(input logic [31:0] teid);
      logic [31:0] status;
      command(teid, 32'd0, 3'd2, status);
      forget(teid);
    endtask

    task automatic read_context(input logic [31:0] teid);
      logic [31:0] status;
      command(teid, 32'd0, 3'd3, status);
    endtask

    task automatic read_counters(input int lane, input int pair);
      logic [31:0] status;
      command(32'd0, {17'd0, 2'(lane), 3'(pair), 10'd0}, 3'd7, status);
    endtask

    task automatic read_all_counters();
      for (int lane = 0; lane < 4; lane++)
        for (int pair = 0; pair < 4; pair++)
          read_counters(lane, pair);
    endtask

    function automatic void forget(input logic [31:0] teid);
      foreach (sessions[i])
        if (sessions[i] == teid) begin
          sessions.delete(i);
          break;
        end
      if (next_seq.exists(teid))
        next_seq.delete(teid);
    endfunction

    // a TEID that the published hash sends to this lane and set
    function automatic logic [31:0] teid_for(input int lane, input int set);
      logic [31:0] t;
      logic [9:0] want;
      t = gen.word();
      want = {8'(set), 2'(lane)};
      t[9:0] = want ^ t[19:10] ^ t[29:20] ^ {8'd0, t[31:30]};
      return t;
    endfunction

    // a TEID of this lane whose set still has a free way
    function automatic logic [31:0] fresh_teid(input int lane);
      logic [31:0] t;
      for (int tries = 0; tries < 64; tries++) begin
        t = teid_for(lane, gen.range(0, 255));
        if (!model.installed(t) && model.set_free_ways(t) > 0 && !next_seq.exists(t))
          return t;
      end
      return t;
    endfunction

    // a TEID of this lane and set that no session holds yet
    function automatic logic [31:0] new_teid_for(input int lane, input int set);
      logic [31:0] t;
      t = teid_for(lane, set);
      while (model.installed(t) || next_seq.exists(t) || locked.exists(t) || t == 32'd0)
        t = teid_for(lane, set);
      return t;
    endfunction

    // first of count consecutive sets of this lane, the first one equal to phase mod 4, with
    // both ways free in all of them
    function automatic int free_sets(input int lane, input int phase, input int count = 4);
      int start;
      int first;
      int places;
      places = (256 - phase - count) / 4 + 1;
      start = gen.range(0, places - 1);
      for (int i = 0; i < places; i++) begin
        bit free;
        first = 4 * ((start + i) % places) + phase;
        free = 1'b1;
        for (int j = 0; j < count; j++)
          if (model.set_free_ways(teid_for(lane, first + j)) != 2)
            free = 1'b0;
        if (free)
          return first;
      end
      $error("lane %0d has no %0d consecutive free sets", lane, count);
      return phase;
    endfunction

    task automatic install_sessions(input int per_lane);
      for (int lane = 0; lane < 4; lane++)
        for (int i = 0; i < per_lane; i++)
          install(fresh_teid(lane), 4'(gen.range(0, 15)), 6'(gen.range(0, 63)));
    endtask

    //------------------------------------------------------------------
    // packets

    // handles stay unique over a run, because the scoreboard finds packets by handle
    function automatic logic [15:0] new_handle();
      logic [15:0] h;
      while (handle_used.exists(next_handle % 65536))
        next_handle++;
      h = 16'(next_handle);
      handle_used[int'(h)] = 1'b1;
      next_handle++;
      return h;
    endfunction

    // the wanted handle if it is still free, else a random free one
    function automatic logic [15:0] claim_handle(input logic [15:0] want);
      logic [15:0] h;
      h = want;
      while (h == 16'd0 || handle_used.exists(int'(h)))
        h = 16'(gen.word());
      handle_used[int'(h)] = 1'b1;
      return h;
    endfunction

    function automatic logic [15:0] push_packet(input packet_spec_t spec, input int gap = 0,
                                                input logic [15:0] handle = 16'd0);
      packet_t pkt;
      spec.handle = (handle == 16'd0) ? new_handle() : handle;
      pkt = gen.build(spec);
      push_built(pkt, spec.teid, gap);
      return spec.handle;
    endfunction

    function automatic void push_built(input packet_t pkt, input logic [31:0] teid, input int gap = 0);
      beat_t first;
      beat_t second;
      first = '0;
      first.data = pkt.seg[511:0];
      first.user = pkt.user;
      first.last = 1'b0;
      first.gap = 16'(gap);
      second = '0;
      second.data = pkt.seg[1023:512];
      second.user = gen.word();
      second.last = !pkt.framing;
      second.counted = 1'b1;
      second.teid = teid;
      source.push_back(first);
      source.push_back(second);
      if (queued.exists(teid))
        queued[teid]++;
      else
        queued[teid] = 1;
    endfunction

    // a G-PDU with a realistic spread of outer headers and extensions
    function automatic packet_spec_t varied_gpdu(input logic [31:0] teid, input logic [15:0] seq);
      packet_spec_t spec;
      spec = gpdu(teid, seq, 16'd0);
      spec.ipv6 = gen.chance(25);
      spec.ihl = gen.chance(80) ? 4'd5 : 4'(gen.range(6, 9));
      spec.payload = 16'(gen.range(0, 1400));
      spec.padding = gen.chance(10) ? 16'(gen.range(1, 20)) : 16'd0;
      spec.pn_flag = gen.chance(5);
      if (gen.chance(40)) begin
        add_extension(spec, 8'h85, 1);
        spec.qfi = 6'(gen.word());
      end
      if (gen.chance(10))
        add_extension(spec, gen.chance(50) ? 8'h40 : 8'h82, 1);
      if (chain_percent > 0 && gen.chance(chain_percent))
        spec = gen.random_chain(spec, 1'b1);
      return spec;
    endfunction

    function automatic logic [15:0] send_seq(input logic [31:0] teid, input logic [15:0] seq, input int gap = 0,
                                             input logic [15:0] handle = 16'd0);
      return push_packet(varied_gpdu(teid, seq), gap, handle);
    endfunction

    function automatic logic [15:0] send_next(input logic [31:0] teid, input int gap = 0);
      logic [15:0] seq;
      seq = next_seq[teid];
      next_seq[teid] = seq + 16'd1;
      return send_seq(teid, seq, gap);
    endfunction

    function automatic logic [15:0] send_unsequenced(input logic [31:0] teid, input int gap = 0);
      packet_spec_t spec;
      spec = varied_gpdu(teid, 16'd0);
      spec.s_flag = 1'b0;
      return push_packet(spec, gap);
    endfunction

    // a TEID that no lane holds
    function automatic logic [31:0] unused_teid();
      logic [31:0] t;
      t = gen.word();
      while (model.installed(t) || locked.exists(t))
        t = gen.word();
      return t;
    endfunction

    function automatic logic [15:0] send_miss(input int gap = 0);
      logic [31:0] t;
      t = unused_teid();
      return push_packet(varied_gpdu(t, 16'(gen.word())), gap);
    endfunction

    function automatic logic [15:0] send_exception(input int gap = 0);
      packet_spec_t spec;
      spec = varied_gpdu(gen.word(), 16'(gen.word()));
      if (chain_percent > 0 && gen.chance(chain_percent))
        return push_packet(gen.random_chain(spec, 1'b0), gap);
      case (gen.range(0, 5))
        0: spec.message = 8'd1;
        1: spec.message = 8'd2;
        2: spec.message = 8'd26;
        3: spec.message = 8'd254;
        4: spec.message = 8'(gen.range(3, 25));
        default: spec = gen.with_fault(spec, fault_t'(gen.range(1, FAULT_LAST)));
      endcase
      return push_packet(spec, gap);
    endfunction

    // keep the source a few packets ahead, so tests can pace themselves
    task automatic wait_source_below(input int beats);
      while (source.size() > beats)
        @(sampled);
    endtask

    //------------------------------------------------------------------
    // power-on and the end of a run

    task automatic power_on();
      core_reset_assert();
      reg_reset_assert();
      wait_cycles(1);
      judging = 1'b1;
      wait_cycles(7);
      core_reset_release();
      reg_reset_release();
      reg_check(REG_ID);
    endtask

    task automatic final_checks(input bit counters);
      drain(4000);
      reg_check(REG_PARSED);
      reg_check(REG_EXCEPTIONS);
      reg_check(REG_MISS_DIVERTED);
      if (counters)
        read_all_counters();
      reg_check(REG_STATUS);
    endtask

    //------------------------------------------------------------------
    // run 1: sustained workload at one packet every two cycles

    task automatic test_workload();
      int packets;
      int sent;
      real per_packet;
      logic [31:0] teid;
      longint start_ns;
      install_sessions(10);
      wait_cycles(20);
      packets = 1200;
      sent = 0;
      beats_accepted = 0;
      packets_accepted = 0;
      start_ns = longint'($realtime);
      while (sent < packets) begin
        int pick;
        wait_source_below(8);
        pick = gen.range(0, 99);
        teid = sessions[gen.range(0, sessions.size() - 1)];
        if (pick < 86) begin
          void'(send_next(teid));
          sent++;
        end else if (pick < 92) begin
          logic [15:0] seq;
          seq = next_seq[teid];
          void'(send_seq(teid, seq + 16'd1));
          void'(send_seq(teid, seq));
          next_seq[teid] = seq + 16'd2;
          sent += 2;
        end else if (pick < 94) begin
          void'(send_unsequenced(teid));
          sent++;
        end else if (pick < 97) begin
          void'(send_exception());
          sent++;
        end else begin
          void'(send_miss());
          sent++;
        end
      end
      wait_source_empty(4000);
      per_packet = real'(last_accept_cycle - first_accept_cycle + 1) / (real'(beats_accepted) / 2.0);
      $display("FIGURE cycles_per_packet %0.3f", per_packet);
      $display("FIGURE workload_start_ns %0d", start_ns);
      $display("FIGURE workload_end_ns %0d", longint'($realtime));
      $display("workload: %0d packets accepted in %0d cycles", beats_accepted / 2, last_accept_cycle - first_accept_cycle + 1);
      final_checks(1);
    endtask

    //------------------------------------------------------------------
    // run 2: one lane catches up after egress back-pressure

    // rate of one lane's records for packets that were inside the block when back-pressure ended
    function automatic real lane_rate(input int lane, input longint released, output int n,
                                      input bit forward_only = 1'b0);
      longint first;
      longint last;
      n = 0;
      first = -1;
      last = -1;
      foreach (desc_log_record[i]) begin
        logic [127:0] r;
        int record_lane;
        int h;
        r = desc_log_record[i];
        h = int'(r[111:96]);
        if (!model.handle_cycle.exists(h) || model.handle_cycle[h] > released)
          continue;
        if (forward_only && r[127:125] != KIND_FORWARD)
          continue;
        record_lane = (r[127:125] == KIND_RELEASE || r[127:125] == KIND_DROP) ? model.handle_lane[h] : int'(r[115:114]);
        if (record_lane != lane)
          continue;
        if (first < 0)
          first = desc_log_cycle[i];
        last = desc_log_cycle[i];
        n++;
      end
      if (n == 0)
        return 0.0;
      return real'(last - first + 1) / real'(n);
    endfunction

    task automatic fill_until_stalled(input int lane_sessions_first, input int count);
      int idle;
      idle = 0;
      while (idle < 40) begin
        if (source.size() == 0)
          void'(send_next(sessions[lane_sessions_first + gen.range(0, count - 1)]));
        @(sampled);
        if (hdr_tvalid && !hdr_tready)
          idle++;
        else
          idle = 0;
      end
    endtask

    // traffic to one lane only, until egress back-pressure stops the header port
    task automatic fill_lane_until_stalled(input int lane);
      logic [31:0] pool[$];
      int idle;
      foreach (sessions[i])
        if (model.lane_of(sessions[i]) == lane && !locked.exists(sessions[i]))
          pool.push_back(sessions[i]);
      idle = 0;
      while (idle < 40) begin
        if (source.size() == 0)
          void'(send_next(pool[gen.range(0, pool.size() - 1)]));
        @(sampled);
        if (hdr_tvalid && !hdr_tready)
          idle++;
        else
          idle = 0;
      end
    endtask

    // lane backlog behind a stalled descriptor stream, with the record log cleared
    task automatic stall_backlog(input int first);
      desc_ready_percent = 0;
      fill_until_stalled(first, 16);
      desc_log_record.delete();
      desc_log_cycle.delete();
    endtask

    // release the stream and measure the lane's rate over the records that follow
    task automatic release_backlog(input int lane, output int n, output real rate);
      longint released;
      released = cycle;
      desc_ready_percent = 100;
      drain(2000);
      rate = lane_rate(lane, released, n);
    endtask

    task automatic test_catchup();
      int lane;
      int n;
      real rate;
      longint released;
      int first;
      logic [31:0] status;
      lane = 1;
      for (int i = 0; i < 16; i++)
        install(fresh_teid(lane));
      first = 0;

      // plain catch-up
      stall_backlog(first);
      desc_log_enable = 1'b1;
      release_backlog(lane, n, rate);
      $display("catch-up: %0d records of lane %0d", n, lane);
      $display("FIGURE lane_cycles_per_descriptor %0.3f", rate);
      if (n < 16)
        $error("catch-up backlog was only %0d records", n);

      // again with a counter read of the same lane queued behind the backlog
      stall_backlog(first);
      reg_write(REG_CMD_TEID, 32'd0);
      reg_write(REG_CMD_ARG, {17'd0, 2'(lane), 3'd0, 10'd0});
      reg_write(REG_CMD, 32'd7);
      released = cycle;
      desc_ready_percent = 100;
      begin
        int read_id;
        logic [31:0] lo;
        logic [31:0] hi;
        logic [1:0] resp;
        string message;
        read_id = model.command_read_id;
        wait_command(4000, status);
        reg_read_raw(REG_RESULT_LO, lo, resp);
        reg_read_raw(REG_RESULT_HI, hi, resp);
        message = model.check_read(read_id, lo, hi);
        if (message != "")
          $error("cycle %0d: counter read during catch-up: %s", cycle, message);
      end
      drain(2000);
      rate = lane_rate(lane, released, n);
      $display("FIGURE lane_cycles_per_descriptor_with_read %0.3f", rate);

      // again with aging enabled and nothing held, so the sweep must not take a slot
      reg_write(REG_TIMEOUT, 32'd1);
      reg_write(REG_CONTROL, 32'd1);
      stall_backlog(first);
      release_backlog(lane, n, rate);
      $display("catch-up with aging enabled: %0d records of lane %0d, %0.3f cycles per descriptor", n, lane, rate);
      if (n < 16)
        $error("catch-up backlog with aging enabled was only %0d records", n);

      // The plain pass takes exactly one cycle per record, so we allow two idle cycles over the
      // backlog. A sweep token in every fourth slot would add a third of a cycle per record.
      if (rate > 1.0 + 2.0 / real'(n))
        $error("catch-up with aging enabled and nothing held took %0.3f cycles per descriptor", rate);
      desc_log_enable = 1'b0;
      final_checks(0);
      read_counters(lane, 0);
    endtask

    // the log holds a release record that carries this handle
    function automatic bit log_releases(input logic [15:0] handle);
      foreach (desc_log_record[i])
        if (desc_log_record[i][127:125] == KIND_RELEASE)
          for (int k = 0; k < MAX_HANDLES; k++)
            if (desc_log_record[i][111 - 16 * k -: 16] == handle)
              return 1'b1;
      return 1'b0;
    endfunction

    // catch-up of a lane in which one session holds a packet throughout, with aging enabled
    task automatic test_catchup_held();
      logic [31:0] q;
      logic [15:0] n;
      logic [15:0] forwarded;
      logic [15:0] held;
      logic [127:0] rec;
      longint left;
      longint released;
      int lane;
      int records;
      real rate;
      lane = 1;
      for (int i = 0; i < 16; i++)
        install(fresh_teid(lane));
      q = fresh_teid(lane);
      install(q);
      reg_write(REG_TIMEOUT, 32'h0000_0FFF);
      reg_write(REG_CONTROL, 32'd1);

      // Q forwards n and holds n + 2
      desc_log_record.delete();
      desc_log_cycle.delete();
      desc_log_enable = 1'b1;
      n = next_seq[q];
      forwarded = send_seq(q, n);
      held = send_seq(q, n + 16'd2);
      next_seq[q] = n + 16'd3;
      wait_record(KIND_FORWARD, forwarded, cycle + 2000, left, rec);
      if (left < 0)
        $error("cycle %0d: no FORWARD record for Q's packet %0d", cycle, n);
      wait_record(KIND_HOLD, held, cycle + 2000, left, rec);
      if (left < 0)
        $error("cycle %0d: no HOLD record for Q's packet %0d", cycle, n + 16'd2);
      drain(500);
      if (log_releases(held))
        $error("cycle %0d: Q's held packet was released before the backlog", cycle);

      // backlog of B0 to B15 behind a stalled descriptor stream
      desc_ready_percent = 0;
      fill_until_stalled(0, 16);
      wait_cycles(100);
      desc_log_record.delete();
      desc_log_cycle.delete();

      released = cycle;
      desc_ready_percent = 100;
      drain(2000);
      if (log_releases(held))
        $error("cycle %0d: Q's held packet was released during the catch-up", cycle);
      rate = lane_rate(lane, released, records, 1'b1);
      $display("catch-up with a packet held: %0d forward records of lane %0d", records, lane);
      $display("FIGURE lane_cycles_per_descriptor_held %0.3f", rate);
      if (records < 16)
        $error("catch-up backlog with a packet held was only %0d records", records);

      // The plain catch-up pass takes exactly one cycle per record, so we allow two idle cycles
      // over the backlog, as for its pass with aging enabled.
      if (rate > 1.0 + 2.0 / real'(records))
        $error("catch-up with a packet held took %0.3f cycles per descriptor", rate);

      // n + 1 frees the held packet
      void'(send_seq(q, n + 16'd1));
      wait_record(KIND_RELEASE, held, cycle + 2000, left, rec);
      if (left < 0)
        $error("cycle %0d: no RELEASE record for Q's packet %0d after %0d", cycle, n + 16'd2, n + 16'd1);
      else if (rec[112])
        $error("cycle %0d: Q's release %s is aged", cycle, record_text(rec));
      desc_log_enable = 1'b0;
      final_checks(0);
      read_context(q);
      read_counters(lane, 0);
      read_counters(lane, 3);
    endtask

    //------------------------------------------------------------------
    // run 3: reordering

    // same-session tokens 1 to 4 apart, with holds that the next token of the session releases
    task automatic spacing_block(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c, input logic [31:0] d,
                                 input logic [31:0] f0, input logic [31:0] f1, input logic [31:0] f2);
      logic [15:0] s;
      s = next_seq[a];
      void'(send_seq(a, s + 16'd1));
      void'(send_seq(a, s));
      void'(send_seq(a, s + 16'd3));
      void'(send_seq(a, s + 16'd3));
      void'(send_seq(a, s + 16'd2));
      next_seq[a] = s + 16'd4;
      s = next_seq[b];
      void'(send_seq(b, s + 16'd1));
      void'(send_next(f0));
      void'(send_seq(b, s));
      void'(send_next(f1));
      void'(send_seq(b, s - 16'd1));
      next_seq[b] = s + 16'd2;
      s = next_seq[c];
      void'(send_seq(c, s + 16'd2));
      void'(send_next(f0));
      void'(send_next(f1));
      void'(send_seq(c, s + 16'd1));
      void'(send_next(f2));
      void'(send_next(f0));
      void'(send_seq(c, s));
      next_seq[c] = s + 16'd3;
      s = next_seq[d];
      void'(send_seq(d, s + 16'd1));
      void'(send_next(f0));
      void'(send_next(f1));
      void'(send_next(f2));
      void'(send_seq(d, s));
      void'(send_next(f1));
      void'(send_next(f2));
      void'(send_next(f0));
      void'(send_seq(d, s + 16'd20));
      next_seq[d] = s + 16'd21;
    endtask

    // The four sessions of one way whose sets differ only in the two low bits keep their held
    // handles in one word of each slot's store. Each in turn holds a full window, the other three
    // then hold packets in the same slots (the first of them with the complement of its handles),
    // and it is released first, so a masked write that reaches a neighbour's field shows.
    task automatic neighbour_rounds(input logic [31:0] group[4]);
      for (int target = 0; target < 4; target++) begin
        logic [15:0] held_handle[8];
        logic [15:0] e;
        foreach (held_handle[k])
          held_handle[k] = 16'(gen.word());
        e = next_seq[group[target]];
        for (int k = 1; k <= 7; k++) begin
          logic [15:0] seq;
          seq = e + 16'(k);
          held_handle[seq[2:0]] = claim_handle(16'(gen.word()));
          void'(send_seq(group[target], seq, 0, held_handle[seq[2:0]]));
        end
        for (int n = 1; n < 4; n++) begin
          logic [31:0] other;
          logic [15:0] f;
          other = group[(target + n) % 4];
          f = next_seq[other];
          for (int k = 1; k <= 7; k++) begin
            logic [15:0] seq;
            seq = f + 16'(k);
            void'(send_seq(other, seq, 0, claim_handle((n == 1) ? ~held_handle[seq[2:0]] : 16'(gen.word()))));
          end
        end
        for (int n = 0; n < 4; n++) begin
          logic [31:0] teid;
          teid = group[(target + n) % 4];
          void'(send_seq(teid, next_seq[teid]));
          next_seq[teid] = next_seq[teid] + 16'd8;
        end
      end
    endtask

    // one group in way 0 and one in way 1 of the same four sets
    task automatic neighbour_block(input int lane);
      logic [31:0] group[4];
      int first;
      first = free_sets(lane, 0);
      for (int way = 0; way < 2; way++) begin
        for (int j = 0; j < 4; j++) begin
          group[j] = new_teid_for(lane, first + j);
          install(group[j], 4'(j), 6'(8 * way + j));
          void'(send_next(group[j]));
        end
        neighbour_rounds(group);
      end
    endtask

    task automatic test_reorder();
      logic [31:0] t[0:9];
      logic [15:0] s;
      logic [31:0] status;
      for (int i = 0; i < 10; i++) begin
        t[i] = fresh_teid(2);
        install(t[i], 4'(i), 6'(i + 10));
      end

      // every session starts with one in-order packet
      for (int i = 0; i < 10; i++)
        void'(send_next(t[i]));

      // full burst: seven held, then the missing one
      s = next_seq[t[0]];
      for (int k = 7; k >= 1; k--)
        void'(send_seq(t[0], s + 16'(k)));
      void'(send_seq(t[0], s));
      next_seq[t[0]] = s + 16'd8;

      // window edges: distance 7 is held, 8 is far ahead
      s = next_seq[t[1]];
      void'(send_seq(t[1], s + 16'd7));
      void'(send_seq(t[1], s + 16'd3));
      void'(send_seq(t[1], s + 16'd8));
      void'(send_seq(t[1], s + 16'd3));
      void'(send_seq(t[1], s + 16'd9));
      next_seq[t[1]] = s + 16'd10;

      // late and duplicate, then the far edges of the half range
      s = next_seq[t[2]];
      void'(send_seq(t[2], s + 16'd2));
      void'(send_seq(t[2], s + 16'd2));
      void'(send_seq(t[2], s - 16'd1));
      void'(send_seq(t[2], s - 16'd200));
      void'(send_seq(t[2], s));
      void'(send_seq(t[2], s + 16'd1));
      void'(send_seq(t[2], s + 16'd3 + 16'd32767));
      s = s + 16'd3 + 16'd32768;
      void'(send_seq(t[2], s + 16'd32768));
      void'(send_seq(t[2], s));
      next_seq[t[2]] = s + 16'd1;

      // sequence wrap at 65535
      install(t[3], 4'd3, 6'd13);
      void'(send_seq(t[3], 16'd65530));
      void'(send_seq(t[3], 16'd65533));
      void'(send_seq(t[3], 16'd65535));
      void'(send_seq(t[3], 16'd0));
      void'(send_seq(t[3], 16'd2));
      void'(send_seq(t[3], 16'd65532));
      void'(send_seq(t[3], 16'd65531));
      void'(send_seq(t[3], 16'd65534));
      void'(send_seq(t[3], 16'd1));
      void'(send_seq(t[3], 16'd3));
      next_seq[t[3]] = 16'd4;

      // a full burst across the wrap
      install(t[4], 4'd4, 6'd14);
      void'(send_seq(t[4], 16'd65533));
      for (int k = 7; k >= 1; k--)
        void'(send_seq(t[4], 16'd65534 + 16'(k)));
      void'(send_seq(t[4], 16'd65534));
      next_seq[t[4]] = 16'd6;

      // far ahead with holds and without
      s = next_seq[t[5]];
      void'(send_seq(t[5], s + 16'd2));
      void'(send_seq(t[5], s + 16'd5));
      void'(send_seq(t[5], s + 16'd6));
      void'(send_seq(t[5], s + 16'd100));
      void'(send_seq(t[5], s + 16'd3));
      void'(send_seq(t[5], s + 16'd1000));
      next_seq[t[5]] = s + 16'd1001;
      drain(3000);

      // spacings at the header rate
      spacing_block(t[0], t[1], t[2], t[3], t[6], t[7], t[8]);
      drain(3000);

      // spacings at the lane's own rate: the lane works off a stalled backlog one token per cycle
      for (int round = 0; round < 3; round++) begin
        desc_ready_percent = 0;
        spacing_block(t[4], t[5], t[0], t[1], t[6], t[7], t[8]);
        spacing_block(t[2], t[3], t[4], t[5], t[9], t[6], t[7]);
        wait_cycles(60);
        desc_ready_percent = 100;
        drain(3000);
      end

      // the same with random back-pressure
      desc_ready_percent = 50;
      spacing_block(t[0], t[1], t[2], t[3], t[6], t[7], t[8]);
      spacing_block(t[4], t[5], t[9], t[0], t[1], t[2], t[3]);
      drain(3000);

      // neighbouring sessions in one handle word, in every lane
      for (int lane = 0; lane < 4; lane++)
        neighbour_block(lane);
      drain(4000);
      for (int i = 0; i < 6; i++)
        read_context(t[i]);
      final_checks(0);
      expect_seen(kinds_seen[KIND_HOLD] > 0 && kinds_seen[KIND_RELEASE] > 0 && kinds_seen[KIND_LATE] > 0 &&
                  kinds_seen[KIND_DUPLICATE] > 0 && full_bursts_seen >= 2, "every sequence outcome and two full bursts");
      read_counters(2, 0);
      read_counters(2, 1);
      read_counters(2, 2);
      read_counters(2, 3);
    endtask

    //------------------------------------------------------------------
    // run 4: aging

    task automatic wait_released(input int limit);
      longint start;
      start = cycle;
      while (model.held_packets() != 0 || model.outstanding() != 0) begin
        wait_cycles(8);
        if (cycle - start > limit) begin
          $error("cycle %0d: %0d packets still held %0d cycles after the timeout should have released them", cycle,
                 model.held_packets(), limit);
          break;
        end
      end
    endtask

    // Eight consecutive sessions of one lane age out together. The first two in sweep order both
    // hold slot 6 and sit in different words of the handle store. The others end their advance
    // in each slot from 1 to 5 without passing the top slot, wrap past it, or end in it. Packets
    // are held in reverse sweep order, so no later session of the group has a newer hold time.
    localparam int AGING_GROUP = 8;

    task automatic aging_group(input int lane, output logic [31:0] group[AGING_GROUP],
                               output logic [15:0] after[AGING_GROUP]);
      logic [2:0] expected_slot[AGING_GROUP];
      int held_first[AGING_GROUP];
      int held_second[AGING_GROUP];
      logic [15:0] e[AGING_GROUP];
      int first;
      expected_slot = '{3'd0, 3'd5, 3'd0, 3'd1, 3'd2, 3'd0, 3'd3, 3'd1};
      held_first = '{2, 1, 1, 1, 1, 2, 1, 5};
      held_second = '{6, 3, 1, 1, 1, 4, 2, 6};
      first = free_sets(lane, 3, AGING_GROUP);
      for (int j = 0; j < AGING_GROUP; j++) begin
        logic [15:0] s;
        group[j] = new_teid_for(lane, first + j);
        install(group[j], 4'(j), 6'(j));
        s = 16'(gen.word());
        s[2:0] = expected_slot[j] - 3'd1;
        next_seq[group[j]] = s;
        void'(send_next(group[j]));
        e[j] = s + 16'd1;
      end
      for (int j = AGING_GROUP - 1; j >= 0; j--) begin
        void'(send_seq(group[j], e[j] + 16'(held_first[j])));
        if (held_second[j] != held_first[j])
          void'(send_seq(group[j], e[j] + 16'(held_second[j])));
        after[j] = e[j] + 16'(held_second[j] + 1);
      end
    endtask

    // Aged releases of every held pattern that decides where expected lands: for each expected
    // slot, one packet held at each distance and every pair of distances, 224 in all. Each lane
    // gives fourteen sessions in consecutive sets, which the sweep releases in consecutive
    // cycles. The session just before each boundary of a handle word holds a slot taken in turn,
    // so a handle read that returns the next session's word would show.
    localparam int PATTERN_SESSIONS = 14;

    typedef struct packed {
      logic [2:0] expected_slot;
      logic [2:0] near;
      logic [2:0] far;
    } hold_pattern_t;

    function automatic bit pattern_holds(input hold_pattern_t pattern, input logic [2:0] slot);
      return pattern.expected_slot + pattern.near == slot || pattern.expected_slot + pattern.far == slot;
    endfunction

    task automatic aging_patterns();
      hold_pattern_t pool[$];
      hold_pattern_t chosen[4][PATTERN_SESSIONS];
      bit active[4][PATTERN_SESSIONS];
      logic [31:0] group[4][PATTERN_SESSIONS];
      logic [15:0] expected[4][PATTERN_SESSIONS];
      int first[4];
      int patterns;
      int wanted;
      int aged_before;

      // near equal to far is a single held packet
      for (int near = 1; near <= 7; near++)
        for (int far = near; far <= 7; far++)
          for (int b = 0; b < 8; b++) begin
            hold_pattern_t pattern;
            pattern.expected_slot = 3'(b);
            pattern.near = 3'(near);
            pattern.far = 3'(far);
            pool.push_back(pattern);
          end
      patterns = pool.size();

      // A timeout of two ticks keeps the sweep off a session until both of its packets are held.
      reg_write(REG_TIMEOUT, 32'd2);
      for (int lane = 0; lane < 4; lane++) begin
        first[lane] = free_sets(lane, 3, PATTERN_SESSIONS);
        for (int p = 0; p < PATTERN_SESSIONS; p++) begin
          group[lane][p] = new_teid_for(lane, first[lane] + p);
          install(group[lane][p], 4'(p), 6'(4 * lane + p));
          void'(send_next(group[lane][p]));
          expected[lane][p] = next_seq[group[lane][p]];
        end
      end
      wanted = 0;
      aged_before = aged_seen;

      while (pool.size() > 0) begin
        // patterns for this round
        for (int lane = 0; lane < 4; lane++)
          for (int p = 0; p < PATTERN_SESSIONS; p++) begin
            int pick;
            active[lane][p] = pool.size() > 0;
            if (!active[lane][p])
              continue;
            pick = 0;
            if ((first[lane] + p) % 4 == 3 && p < PATTERN_SESSIONS - 1) begin
              foreach (pool[i])
                if (pattern_holds(pool[i], 3'(wanted))) begin
                  pick = i;
                  break;
                end
              wanted = (wanted + 1) % 8;
            end
            chosen[lane][p] = pool[pick];
            pool.delete(pick);
          end

        // a far-ahead packet puts expected in the pattern's slot
        for (int lane = 0; lane < 4; lane++)
          for (int p = 0; p < PATTERN_SESSIONS; p++) begin
            logic [15:0] jump;
            if (!active[lane][p])
              continue;
            wait_source_below(8);
            jump = expected[lane][p] + 16'd8;
            jump = jump + 16'(3'(chosen[lane][p].expected_slot - 3'd1 - jump[2:0]));
            void'(send_seq(group[lane][p], jump));
            expected[lane][p] = jump + 16'd1;
          end

        // holds in reverse sweep order, so no later session of a lane is younger
        for (int p = PATTERN_SESSIONS - 1; p >= 0; p--)
          for (int lane = 0; lane < 4; lane++) begin
            if (!active[lane][p])
              continue;
            wait_source_below(8);
            void'(send_seq(group[lane][p], expected[lane][p] + 16'(chosen[lane][p].far)));
            if (chosen[lane][p].near != chosen[lane][p].far)
              void'(send_seq(group[lane][p], expected[lane][p] + 16'(chosen[lane][p].near)));
          end
        wait_released(5 * 1024);

        // expected now stands after the last one released
        for (int lane = 0; lane < 4; lane++)
          for (int p = 0; p < PATTERN_SESSIONS; p++) begin
            logic [15:0] after;
            if (!active[lane][p])
              continue;
            wait_source_below(8);
            after = expected[lane][p] + 16'(chosen[lane][p].far) + 16'd1;
            void'(send_seq(group[lane][p], after + 16'd1));
            void'(send_seq(group[lane][p], after));
            expected[lane][p] = after + 16'd2;
          end
      end
      drain(1000);
      expect_seen(aged_seen - aged_before == patterns,
                  $sformatf("one aged release for each of the %0d held patterns (got %0d)", patterns, aged_seen - aged_before));
      for (int lane = 0; lane < 4; lane++)
        for (int p = 0; p < PATTERN_SESSIONS; p++)
          next_seq[group[lane][p]] = expected[lane][p];
    endtask

    task automatic test_aging();
      logic [31:0] t[0:5];
      logic [15:0] s;
      longint hold_start;
      for (int i = 0; i < 6; i++) begin
        t[i] = fresh_teid(i % 4);
        install(t[i], 4'(i), 6'(i));
        void'(send_next(t[i]));
      end
      drain(500);

      // aging disabled: held packets stay held
      reg_write(REG_TIMEOUT, 32'd1);
      reg_check(REG_TIMEOUT);
      s = next_seq[t[0]];
      void'(send_seq(t[0], s + 16'd1));
      void'(send_seq(t[0], s + 16'd3));
      drain(500);
      wait_cycles(2300);
      if (model.held_packets() != 2)
        $error("cycle %0d: held packets left without aging", cycle);

      // timeout of one tick; the sweep starts with the enable
      reg_write(REG_CONTROL, 32'd1);
      reg_check(REG_CONTROL);
      hold_start = cycle;
      s = next_seq[t[1]];
      void'(send_seq(t[1], s + 16'd2));
      void'(send_seq(t[1], s + 16'd4));
      // partial release renews the hold time of what stays held
      s = next_seq[t[2]];
      void'(send_seq(t[2], s + 16'd1));
      void'(send_seq(t[2], s + 16'd4));
      wait_cycles(600);
      void'(send_seq(t[2], s));
      next_seq[t[2]] = s + 16'd8;
      wait_released(3 * 1024 + 1024);
      $display("aging: timeout 1 released everything after %0d cycles", cycle - hold_start);
      next_seq[t[0]] = next_seq[t[0]] + 16'd8;
      next_seq[t[1]] = next_seq[t[1]] + 16'd8;

      // timeout of two ticks, and an arrival that races the sweep
      reg_write(REG_TIMEOUT, 32'h0000_0002, 4'h1);
      reg_check(REG_TIMEOUT);
      hold_start = cycle;
      s = next_seq[t[3]];
      void'(send_seq(t[3], s + 16'd1));
      void'(send_seq(t[3], s + 16'd2));
      s = next_seq[t[4]];
      void'(send_seq(t[4], s + 16'd3));
      wait_cycles(1024 + 900);
      for (int k = 0; k < 24; k++) begin
        void'(send_seq(t[3], next_seq[t[3]] + 16'(k % 3)));
        void'(send_next(t[5]));
        wait_cycles(gen.range(4, 20));
      end
      wait_released(4 * 1024);
      $display("aging: timeout 2 released everything after %0d cycles", cycle - hold_start);

      // groups that age out together in every lane; expected then stands after the last one released
      begin
        logic [31:0] group[4][AGING_GROUP];
        logic [15:0] after[4][AGING_GROUP];
        int aged_before;
        aged_before = aged_seen;
        reg_write(REG_TIMEOUT, 32'd1);
        for (int lane = 0; lane < 4; lane++)
          aging_group(lane, group[lane], after[lane]);
        wait_released(4 * 1024);
        expect_seen(aged_seen - aged_before >= 4 * AGING_GROUP, "an aged release of every session in the groups");
        for (int lane = 0; lane < 4; lane++)
          for (int j = 0; j < AGING_GROUP; j++) begin
            void'(send_seq(group[lane][j], after[lane][j] + 16'd1));
            void'(send_seq(group[lane][j], after[lane][j]));
            next_seq[group[lane][j]] = after[lane][j] + 16'd2;
          end
        drain(1000);
        for (int lane = 0; lane < 4; lane++)
          for (int j = 0; j < AGING_GROUP; j++)
            read_context(group[lane][j]);
      end
      aging_patterns();
      expect_seen(aged_seen >= 3, "three aged releases");
      reg_write(REG_CONTROL, 32'd0);
      for (int lane = 0; lane < 4; lane++)
        read_counters(lane, 3);
      for (int lane = 0; lane < 4; lane++)
        read_counters(lane, 1);
      final_checks(0);
    endtask

    //------------------------------------------------------------------
    // run 5: exceptions and malformed headers

    // Record fields that depend on where the checks stopped: unknown types at each place in the
    // chain and a second one behind the first, two PDU Session Containers, a chain announced
    // with E clear, short GTP-U lengths, BAD_GTPU with and without a sequence number, and
    // message types and framing faults behind a chain.
    task automatic exception_fields(input logic [31:0] t[0:7]);
      logic [7:0] unknown_types[8];
      packet_spec_t spec;
      unknown_types = '{8'h80, 8'hFF, 8'hAA, 8'hD5, 8'h86, 8'hBF, 8'hC1, 8'hF8};
      for (int place = 0; place < 4; place++)
        for (int i = 0; i < 2; i++) begin
          spec = varied_gpdu(t[2 * place + i], next_seq[t[2 * place + i]]);
          spec.ipv6 = i[0];
          spec.ihl = 4'd5;
          spec.ext_count = 0;
          for (int k = 0; k < place; k++)
            add_extension(spec, k[0] ? 8'h40 : 8'h85, 1);
          add_extension(spec, unknown_types[(2 * place + i) % 8], 1 + i);
          if (place < 3)
            add_extension(spec, i[0] ? unknown_types[(2 * place + 5) % 8] : 8'h82, 1);
          void'(push_packet(spec));
        end

      for (int i = 0; i < 4; i++) begin
        logic [31:0] teid;
        teid = t[i];
        spec = gpdu(teid, next_seq[teid], 16'd0);
        next_seq[teid] = next_seq[teid] + 16'd1;
        spec.ipv6 = i[0];
        spec.qfi = 6'(gen.word());
        case (i)
          0: begin
            add_extension(spec, 8'h85, 1);
            add_extension(spec, 8'h85, 1);
          end
          1: begin
            add_extension(spec, 8'h40, 1);
            add_extension(spec, 8'h85, 2);
            add_extension(spec, 8'h85, 1);
          end
          2: begin
            add_extension(spec, 8'h85, 1);
            spec.e_flag = 1'b0;
          end
          default: begin
            add_extension(spec, 8'hFF, 1);
            spec.e_flag = 1'b0;
            spec.s_flag = 1'b0;
            spec.pn_flag = 1'b1;
          end
        endcase
        void'(push_packet(spec));
      end

      for (int i = 0; i < 6; i++) begin
        spec = varied_gpdu(t[i], next_seq[t[i]]);
        spec.s_flag = (i % 3 == 0);
        spec.pn_flag = (i % 3 == 1);
        if (i % 3 == 2) begin
          spec.ext_count = 0;
          add_extension(spec, 8'h85, 1);
        end
        void'(push_packet(gen.with_fault(spec, FAULT_GTP_SHORT)));
      end

      for (int i = 0; i < 6; i++) begin
        spec = varied_gpdu(t[i], next_seq[t[i]]);
        spec.s_flag = i[0];
        spec.pn_flag = !i[0];
        void'(push_packet(gen.with_fault(spec, (i < 2) ? FAULT_GTP_VERSION : (i < 4) ? FAULT_GTP_PT : FAULT_GTP_LENGTH)));
      end

      for (int i = 0; i < 4; i++) begin
        spec = varied_gpdu(t[i], next_seq[t[i]]);
        spec.ext_count = 0;
        add_extension(spec, 8'h85, 1);
        add_extension(spec, 8'hC0, 2);
        if (i < 2)
          spec.message = i[0] ? 8'd254 : 8'd1;
        else
          spec.framing = 1'b1;
        void'(push_packet(spec));
      end
      drain(1000);
    endtask

    //------------------------------------------------------------------
    // extension chains: where headers start and end, every type at every place, random chains

    // Even packets go unsequenced to an installed session and odd ones, with a sequence number,
    // to a TEID that no lane holds, so that neither touches a reorder window.
    function automatic packet_spec_t chain_base(input logic [31:0] t[0:7], inout int n);
      packet_spec_t spec;
      if (n % 2 == 0) begin
        spec = gpdu(t[(n / 2) % 8], 16'd0, 16'd0);
        spec.s_flag = 1'b0;
      end else begin
        spec = gpdu(unused_teid(), 16'(gen.word()), 16'd0);
      end
      n++;
      spec.pn_flag = gen.chance(10);
      spec.qfi = 6'(gen.word());
      spec.payload = 16'(gen.range(0, 60));
      spec.padding = gen.chance(10) ? 16'(gen.range(1, 9)) : 16'd0;
      return spec;
    endfunction

    // outer header 0 to 10 is IPv4 with IHL 5 to 15, 11 is IPv6; returns the UDP offset in words
    function automatic int set_outer(inout packet_spec_t spec, input int outer);
      spec.ipv6 = (outer == 11);
      spec.ihl = 4'(5 + ((outer == 11) ? 0 : outer));
      return (outer == 11) ? 10 : 5 + outer;
    endfunction

    // headers that walk without a fault, splitting the words before a given start
    function automatic void chain_prefix(inout packet_spec_t spec, input int headers, input int words,
                                         input bit containers = 1'b1);
      int left;
      left = words;
      for (int i = 0; i < headers; i++) begin
        int length;
        logic [7:0] kind;
        length = (i == headers - 1) ? left : gen.range(1, left - (headers - 1 - i));
        kind = gen.chain_type(1'b0);
        if (kind == 8'h85 && !containers)
          kind = gen.free_type();
        add_extension(spec, kind, length);
        left -= length;
      end
    endfunction

    task automatic extension_sweeps(input logic [31:0] t[0:7]);
      logic [7:0] types[22];
      packet_spec_t spec;
      int n;
      int limit;
      int good_before;
      int exceptions_before;
      types = '{8'h81, 8'h82, 8'h83, 8'h84, 8'h85, 8'hC0, 8'h80, 8'h86, 8'h87, 8'hA5, 8'hC1, 8'hC4, 8'hFF, 8'hE0,
                8'h01, 8'h02, 8'h04, 8'h08, 8'h10, 8'h20, 8'h40, 8'h7F};
      n = 0;
      good_before = model.parsed_total;
      exceptions_before = reasons_seen[REASON_BAD_EXT_CHAIN] + reasons_seen[REASON_UNKNOWN_EXT];

      // first header of every length with a second one behind it, on IPv4 with IHL 5 and on IPv6
      for (int outer = 0; outer < 12; outer += 11)
        for (int length = 1; length <= 23; length++) begin
          wait_source_below(8);
          spec = chain_base(t, n);
          void'(set_outer(spec, outer));
          add_extension(spec, types[length % 6], length);
          add_extension(spec, gen.chain_type(1'b0), 1);
          void'(push_packet(spec));
        end

      // every type at every place in the chain
      for (int place = 0; place < 4; place++)
        foreach (types[k]) begin
          wait_source_below(8);
          spec = chain_base(t, n);
          void'(set_outer(spec, gen.range(0, 11)));
          chain_prefix(spec, place, place + gen.range(0, 3));
          add_extension(spec, types[k], gen.range(1, 3));
          if (place < 3 && gen.chance(50))
            add_extension(spec, gen.chain_type(1'b0), gen.range(1, 2));
          void'(push_packet(spec));
        end

      // Each of the four headers starting at every word up to the segment end, behind every outer
      // header. Its length fits, ends exactly at the segment end or runs one word past it.
      for (int outer = 0; outer < 12; outer++)
        for (int place = 1; place <= 4; place++) begin
          limit = 32 - ((outer == 11) ? 10 : 5 + outer);
          for (int start = 4 + place; start <= limit; start++) begin
            logic [7:0] kind;
            int length;
            wait_source_below(8);
            spec = chain_base(t, n);
            void'(set_outer(spec, outer));
            chain_prefix(spec, place - 1, start - 5, gen.chance(50));
            kind = gen.chance(40) ? 8'h85 : types[(start + 3 * place + outer) % 22];
            case ((start + place + outer) % 4)
              0: length = limit - start;
              1: length = limit - start + 1;
              default: length = gen.range(1, 4);
            endcase
            add_extension(spec, kind, (length < 1) ? 1 : length);
            if (place < 4 ? gen.chance(40) : gen.chance(25))
              add_extension(spec, gen.chain_type(1'b0), gen.range(1, 2));
            void'(push_packet(spec));
          end
        end

      // a length byte at every word with one of bits 3 to 7 set, which would fit without that bit
      for (int outer = 0; outer < 12; outer++) begin
        limit = 32 - ((outer == 11) ? 10 : 5 + outer);
        for (int start = 5; start < limit; start++)
          for (int bit_index = 3; bit_index <= 7; bit_index++) begin
            int place;
            int length;
            wait_source_below(8);
            spec = chain_base(t, n);
            void'(set_outer(spec, outer));
            place = gen.range(1, (start - 4 < 4) ? start - 4 : 4);
            chain_prefix(spec, place - 1, start - 5, 1'b1);
            length = gen.range(1, (limit - start < 7) ? limit - start : 7);
            add_extension(spec, gen.chain_type(1'b1), length | (1 << bit_index));
            void'(push_packet(spec));
          end
      end

      // chains that end at, just before and just past the segment end and the GTP-U length,
      // with the last header short so that one starts at byte 120 or 124
      for (int outer = 0; outer < 12; outer++)
        for (int headers = 1; headers <= 4; headers++)
          for (int variant = 0; variant < 7; variant++) begin
            int room;
            int last;
            int total;
            wait_source_below(8);
            spec = chain_base(t, n);
            room = 27 - set_outer(spec, outer);
            last = (variant == 1 || variant == 3) ? 2 : 1;
            case (variant)
              0, 1: total = room;
              2: total = room - 1;
              3: total = room + 1;
              default: total = gen.range(headers, room);
            endcase
            if (headers == 1)
              last = total;
            chain_prefix(spec, headers - 1, total - last);
            add_extension(spec, gen.chain_type(1'b0), last);
            if (variant >= 4)
              spec.payload = 16'd0;
            if (variant == 5)
              spec.gtp_trim = 8'(gen.range(1, 4));
            if (variant == 6)
              spec.payload = 16'(gen.range(1, 4));
            void'(push_packet(spec));
          end

      // five headers, and four that end at byte 128 with a type behind them
      for (int outer = 0; outer < 12; outer++)
        for (int variant = 0; variant < 2; variant++) begin
          int room;
          wait_source_below(8);
          spec = chain_base(t, n);
          room = 27 - set_outer(spec, outer);
          chain_prefix(spec, 4, (variant == 0) ? gen.range(4, room - 1) : room);
          add_extension(spec, gen.chain_type(1'b1), gen.range(1, 3));
          void'(push_packet(spec));
        end

      // seeded random chains, valid and faulty
      for (int i = 0; i < 400; i++) begin
        wait_source_below(8);
        spec = gen.random_chain(chain_base(t, n), i % 2 == 0);
        void'(push_packet(spec));
      end

      drain(2000);
      expect_seen(model.parsed_total - good_before > 500,
                  $sformatf("over 500 good G-PDUs among the chains (got %0d)", model.parsed_total - good_before));
      expect_seen(reasons_seen[REASON_BAD_EXT_CHAIN] + reasons_seen[REASON_UNKNOWN_EXT] - exceptions_before > 300,
                  "over 300 chain faults among the chains");
    endtask

    task automatic test_exceptions();
      logic [31:0] t[0:7];
      packet_spec_t spec;
      int good_before;
      for (int i = 0; i < 8; i++) begin
        t[i] = fresh_teid(i % 4);
        install(t[i], 4'(i), 6'(2 * i));
        void'(send_next(t[i]));
      end

      // every fault, on IPv4 and IPv6
      for (int f = 1; f <= FAULT_LAST; f++)
        for (int v = 0; v < 2; v++) begin
          spec = varied_gpdu(t[f % 8], next_seq[t[f % 8]]);
          spec.ipv6 = v[0];
          void'(push_packet(gen.with_fault(spec, fault_t'(f))));
        end

      // message types, with and without a sequence number
      for (int m = 0; m < 8; m++) begin
        logic [7:0] message;
        case (m)
          0: message = 8'd1;
          1: message = 8'd2;
          2: message = 8'd26;
          3: message = 8'd254;
          4: message = 8'd0;
          5: message = 8'd3;
          6: message = 8'd100;
          default: message = 8'd253;
        endcase
        spec = varied_gpdu(t[m], 16'(gen.word()));
        spec.message = message;
        spec.s_flag = m[0];
        void'(push_packet(spec));
      end

      // framing: alone, behind an IP fault, and a stray tail beat
      spec = varied_gpdu(t[1], next_seq[t[1]]);
      spec.framing = 1'b1;
      void'(push_packet(spec));
      spec = gen.with_fault(varied_gpdu(t[2], 16'd5), FAULT_CHECKSUM);
      spec.framing = 1'b1;
      void'(push_packet(spec));
      begin
        beat_t tail;
        tail = '0;
        tail.data = gen.noise();
        tail.user = gen.word();
        tail.last = 1'b1;
        source.push_back(tail);
      end
      spec = varied_gpdu(t[2], 16'd7);
      spec.message = 8'd1;
      spec.framing = 1'b1;
      void'(push_packet(spec));

      // good G-PDUs: 0 to 4 extension headers, QFI, IHL 5 to 15, IPv6, short and padded packets
      drain(1000);
      good_before = model.parsed_total;
      for (int n = 0; n <= 4; n++)
        for (int v = 0; v < 3; v++) begin
          logic [31:0] teid;
          teid = t[(n + v) % 8];
          spec = gpdu(teid, next_seq[teid], 16'd0);
          next_seq[teid] = next_seq[teid] + 16'd1;
          spec.ipv6 = (v == 1);
          spec.ihl = (v == 2) ? 4'(5 + 2 * n) : 4'd5;
          spec.payload = 16'(gen.range(0, 40));
          spec.padding = 16'(gen.range(0, 3));
          spec.s_flag = (n != 3);
          spec.pn_flag = (n == 1);
          spec.qfi = 6'(gen.word());
          for (int k = 0; k < n; k++) begin
            case ((k + v) % 5)
              0: add_extension(spec, 8'h85, 1);
              1: add_extension(spec, 8'h40 + 8'(k), 1);
              2: add_extension(spec, 8'hC0, 2);
              3: add_extension(spec, 8'h81 + 8'(k), 1);
              default: add_extension(spec, 8'h05, 2);
            endcase
          end
          void'(push_packet(spec));
        end
      for (int ihl = 5; ihl <= 15; ihl++) begin
        spec = varied_gpdu(t[ihl % 8], next_seq[t[ihl % 8]]);
        next_seq[t[ihl % 8]] = next_seq[t[ihl % 8]] + 16'd1;
        spec.ipv6 = 1'b0;
        spec.ihl = 4'(ihl);
        spec.ext_count = 0;
        spec.e_flag = 1'b0;
        add_extension(spec, 8'h85, 1);
        void'(push_packet(spec));
      end

      drain(1000);
      expect_seen(model.parsed_total - good_before == 26, $sformatf("26 good G-PDUs (got %0d)", model.parsed_total - good_before));
      exception_fields(t);

      // extension chains that end past 128 bytes only because of a long IP header
      spec = varied_gpdu(t[5], next_seq[t[5]]);
      spec.ipv6 = 1'b0;
      spec.ihl = 4'd15;
      spec.ext_count = 0;
      add_extension(spec, 8'h85, 1);
      add_extension(spec, 8'hC0, 12);
      void'(push_packet(spec));

      // misses with and without a PDU Session Container
      for (int i = 0; i < 6; i++)
        void'(send_miss());

      extension_sweeps(t);

      // random faults at full rate
      chain_percent = 20;
      for (int i = 0; i < 120; i++) begin
        wait_source_below(8);
        if (gen.chance(50))
          void'(send_exception());
        else
          void'(send_next(t[gen.range(0, 7)]));
      end
      final_checks(0);
      for (int reason = 1; reason <= 11; reason++)
        expect_seen(reasons_seen[reason] > 0, $sformatf("exception reason %0d", reason));
      expect_seen(kinds_seen[KIND_MISS] > 0, "a miss");
      read_counters(0, 0);
      read_counters(1, 2);
    endtask

    //------------------------------------------------------------------
    // run 6: maintenance

    task automatic background_traffic(input int packets, input logic [31:0] first_teid, input int count);
      for (int i = 0; i < packets; i++) begin
        logic [31:0] teid;
        wait_source_below(6);
        teid = sessions[gen.range(0, count - 1)];
        if (!locked.exists(teid))
          void'(send_next(teid));
      end
    endtask

    task automatic test_maintenance();
      logic [31:0] t[0:7];
      logic [31:0] full[0:2];
      logic [31:0] status;
      logic [31:0] data;
      logic [15:0] s;
      logic [1:0] resp;

      // reset values, identity, strobes, unmapped and read-only addresses
      reg_check(REG_CONTROL);
      reg_check(REG_TIMEOUT);
      reg_check(REG_CMD_TEID);
      reg_check(REG_CMD_ARG);
      reg_check(REG_CMD_STATUS);
      reg_check(REG_RESULT_LO);
      reg_check(REG_RESULT_HI);
      reg_check(REG_HASH);
      reg_check(REG_STATUS);
      reg_write(REG_CMD_TEID, 32'hA5A5_1234);
      reg_check(REG_HASH);
      reg_write(REG_CMD_TEID, 32'h0000_0401, 4'h3);
      reg_check(REG_CMD_TEID);
      reg_check(REG_HASH);
      reg_write(REG_TIMEOUT, 32'h0000_0ABC, 4'h2);
      reg_check(REG_TIMEOUT);
      reg_write(REG_TIMEOUT, 32'hFFFF_F123, 4'hF);
      reg_check(REG_TIMEOUT);
      reg_write(REG_CMD_ARG, 32'h0000_7FFF, 4'h1);
      reg_check(REG_CMD_ARG);
      reg_write(REG_CONTROL, 32'h0000_0000);
      reg_check(REG_CONTROL);
      reg_check(12'h02C);
      reg_check(12'h03C);
      reg_check(12'h100);
      reg_check(12'hFFC);
      reg_write(12'h02C, 32'h1234_5678);
      reg_write(12'h800, 32'h1234_5678);
      reg_write(REG_ID, 32'h0);
      reg_write(REG_STATUS, 32'hFFFF_FFFF);
      reg_write(REG_CMD_STATUS, 32'hFFFF_FFFF);
      reg_write(REG_RESULT_LO, 32'hFFFF_FFFF);
      reg_write(REG_HASH, 32'hFFFF_FFFF);
      reg_write(REG_PARSED, 32'hFFFF_FFFF);
      reg_check(REG_ID);
      reg_check(REG_CMD_STATUS);
      reg_check(REG_PARSED);
      reg_write(REG_TIMEOUT, 32'h0000_0FFF);

      // install, read back, and commands on TEIDs that are not there
      for (int i = 0; i < 8; i++) begin
        t[i] = fresh_teid(i % 4);
        install(t[i], 4'(i), 6'(3 * i));
        void'(send_next(t[i]));
      end
      drain(500);
      read_context(t[0]);
      read_context(fresh_teid(1));
      command(fresh_teid(2), 32'd0, 3'd2, status);

      // reinstall with packets held gives REPLACED and a drop record
      s = next_seq[t[1]];
      void'(send_seq(t[1], s + 16'd2));
      void'(send_seq(t[1], s + 16'd1));
      void'(send_seq(t[1], s + 16'd5));
      drain(500);
      read_context(t[1]);
      install(t[1], 4'd9, 6'd33);
      read_context(t[1]);
      void'(send_next(t[1]));
      void'(send_next(t[1]));

      // remove with packets held gives a drop record, and later packets miss
      s = next_seq[t[2]];
      void'(send_seq(t[2], s + 16'd7));
      void'(send_seq(t[2], s + 16'd6));
      remove(t[2]);
      void'(send_seq(t[2], s));
      drain(500);

      // a full set in each lane and in each half of the sets, then a reinstall in way 1 over a
      // held packet, a remove of way 0 with and without one, and the freed way 0 reused
      for (int lane = 0; lane < 4; lane++)
        for (int half = 0; half < 2; half++) begin
          int set;
          set = 128 * half + gen.range(0, 127);
          while (model.set_free_ways(teid_for(lane, set)) != 2)
            set = 128 * half + (set + 1) % 128;
          full[0] = new_teid_for(lane, set);
          full[1] = new_teid_for(lane, set);
          while (full[1] == full[0])
            full[1] = new_teid_for(lane, set);
          full[2] = new_teid_for(lane, set);
          while (full[2] == full[0] || full[2] == full[1])
            full[2] = new_teid_for(lane, set);
          install(full[0], 4'(lane), 6'(2 * lane + half));
          install(full[1], 4'(lane + 4), 6'(2 * lane + half + 8));
          command(full[2], 32'd0, 3'd1, status);
          void'(send_next(full[0]));
          void'(send_next(full[1]));
          if (half == 1)
            void'(send_seq(full[0], next_seq[full[0]] + 16'd2));
          void'(send_seq(full[1], next_seq[full[1]] + 16'd1));
          void'(send_miss());
          drain(500);
          read_context(full[0]);
          read_context(full[1]);
          install(full[1], 4'd9, 6'd41);
          remove(full[0]);
          install(full[2], 4'd3, 6'd17);
          read_context(full[2]);
          read_context(full[1]);
          void'(send_next(full[2]));
          void'(send_next(full[1]));
        end

      // context and counter reads while traffic runs in every lane
      fork
        background_traffic(400, 0, sessions.size());
        begin
          for (int i = 0; i < 6; i++) begin
            read_context(sessions[gen.range(0, sessions.size() - 1)]);
            read_counters(gen.range(0, 3), gen.range(0, 3));
          end
        end
      join
      drain(2000);

      // CMD while an install waits behind a stalled lane
      desc_ready_percent = 0;
      fill_lane_until_stalled(0);
      begin
        logic [31:0] waiting_teid;
        waiting_teid = fresh_teid(0);
        reg_write(REG_CMD_TEID, waiting_teid);
        reg_write(REG_CMD_ARG, 32'd3);
        reg_write(REG_CMD, 32'd1);
        model.command_stuck = 1'b1;
        wait_cycles(40);
        reg_check(REG_STATUS);
        reg_write(REG_CMD, 32'd2);
        reg_check(REG_CMD_STATUS);
        desc_ready_percent = 100;
        wait_command(4000, status);
        sessions.push_back(waiting_teid);
        next_seq[waiting_teid] = 16'd1;
        void'(send_next(waiting_teid));
      end
      reg_check(REG_STATUS);
      final_checks(1);
      expect_seen(kinds_seen[KIND_DROP] >= 2, "two drop records");
      long_count(1);
    endtask

    // One session of the lane holds seven packets and releases them with the expected one,
    // until the lane has released 2^19 handles, so that its counters carry into bit 19. The
    // packet is built once and only its sequence number and handle change, to keep the run
    // short. Handles come back every 1,024 packets, long after their records were checked.
    localparam int LONG_HANDLES = 1024;
    localparam int LONG_GROUPS = (1 << 19) / 7 + 1;
    // IPv4 without options, so UDP starts at byte 20 and GTP-U at byte 28
    localparam int SEQUENCE_BYTE = 36;

    function automatic void push_numbered(input packet_t pkt, input logic [31:0] teid, input logic [15:0] seq,
                                          input logic [15:0] handle);
      pkt.seg[8*SEQUENCE_BYTE +: 8] = seq[15:8];
      pkt.seg[8*(SEQUENCE_BYTE + 1) +: 8] = seq[7:0];
      pkt.user[15:0] = handle;
      push_built(pkt, teid);
    endfunction

    task automatic long_count(input int lane);
      logic [31:0] teid;
      logic [15:0] handles[LONG_HANDLES];
      logic [15:0] expected;
      logic [31:0] released;
      logic [1:0] resp;
      packet_t pkt;
      int next;
      longint start;
      teid = fresh_teid(lane);
      install(teid);
      for (int i = 0; i < LONG_HANDLES; i++)
        handles[i] = new_handle();
      pkt = gen.build(gpdu(teid, 16'd0, 16'd0));
      desc_ready_percent = 100;
      exc_ready_percent = 100;
      cycle_limit = cycle + 18 * LONG_GROUPS + 30000;
      start = cycle;

      // the first packet sets the expected number
      expected = next_seq[teid];
      push_numbered(pkt, teid, expected, handles[0]);
      expected = expected + 16'd1;
      next = 1;

      // seven held, then the expected one releases them
      for (int group = 0; group < LONG_GROUPS; group++) begin
        wait_source_below(4);
        for (int k = 1; k <= 8; k++) begin
          push_numbered(pkt, teid, expected + 16'(k % 8), handles[next]);
          next = (next + 1) % LONG_HANDLES;
        end
        expected = expected + 16'd8;
      end
      next_seq[teid] = expected;
      drain(4000);
      $display("long count: %0d groups in %0d cycles", LONG_GROUPS, cycle - start);

      read_counters(lane, 0);
      read_counters(lane, 1);
      reg_read_raw(REG_RESULT_LO, released, resp);
      expect_seen(released >= 32'(1 << 19), "2^19 released handles in one lane");
    endtask

    //------------------------------------------------------------------
    // run 7: core reset alone in mid-traffic

    task automatic flowing_traffic(input int packets, input int first, input int count);
      for (int i = 0; i < packets; i++) begin
        wait_source_below(4);
        void'(send_next(sessions[first + gen.range(0, count - 1)]));
      end
    endtask

    // drops the pin while the source offers a first or a second beat; returns whether a packet was cut
    task automatic core_reset_in_traffic(input bit on_second_beat, input int low_cycles, output bit cut);
      int guard;
      guard = 0;
      while (!(hdr_tvalid && hdr_tready && source.size() >= 4 && (source[1].last == on_second_beat))) begin
        if (source.size() < 6)
          void'(send_next(sessions[gen.range(0, sessions.size() - 1)]));
        @(sampled);
        guard++;
        if (guard > 2000) begin
          $error("cycle %0d: no beat to reset against", cycle);
          break;
        end
      end
      // records held back at the reset must be withdrawn
      desc_ready_percent = 0;
      exc_ready_percent = 0;
      core_reset_assert();
      wait_cycles(3);
      desc_ready_percent = 100;
      exc_ready_percent = 100;
      // the splitter keeps offering the second beat of a packet whose first beat went in
      cut = hdr_tvalid && source.size() > 0 && source[0].last;
      wait_cycles(low_cycles);
      core_reset_release();
    endtask

    task automatic test_core_reset();
      logic [31:0] idle_teid;
      logic [31:0] t[0:5];
      logic [31:0] lane_teid[0:3];
      logic [31:0] status;
      logic [31:0] data;
      logic [1:0] resp;
      bit cut;
      int cuts;
      cuts = 0;

      // lane 3 gets sessions and then nothing, so its clock is gated at the reset
      idle_teid = fresh_teid(3);
      install(idle_teid);
      void'(send_next(idle_teid));
      for (int i = 0; i < 6; i++) begin
        t[i] = fresh_teid(i % 3);
        install(t[i]);
      end
      reg_write(REG_CONTROL, 32'd1);
      reg_write(REG_TIMEOUT, 32'd5);
      forget(idle_teid);
      flowing_traffic(40, 0, sessions.size());
      void'(send_seq(t[0], next_seq[t[0]] + 16'd2));
      void'(send_seq(t[0], next_seq[t[0]] + 16'd3));
      desc_ready_percent = 70;
      flowing_traffic(40, 0, sessions.size());
      wait_cycles(100);

      // reset on a second beat; a read waits in the first cycle after
      core_reset_in_traffic(1'b1, 12, cut);
      cuts += cut;
      desc_ready_percent = 100;
      reg_read_raw(REG_ID, data, resp);
      if (data !== ID_VALUE || resp !== RESP_OKAY)
        $error("cycle %0d: ID read right after the core reset gave %h, %0d", cycle, data, resp);
      $display("core reset 1: the register read completed %0d cycles after release, packet cut: %0d",
               cycle - core_rise_cycle, cut);
      reg_check(REG_CONTROL);
      reg_check(REG_TIMEOUT);
      reg_check(REG_PARSED);
      read_context(idle_teid);
      read_context(t[0]);
      void'(push_packet(varied_gpdu(idle_teid, 16'd9)));
      void'(push_packet(varied_gpdu(t[1], 16'd9)));
      drain(1000);

      // sessions again, then a reset on a first beat
      sessions.delete();
      next_seq.delete();
      for (int i = 0; i < 6; i++)
        install(t[i]);
      install(idle_teid);
      flowing_traffic(30, 0, sessions.size());
      fork
        core_reset_in_traffic(1'b0, 20, cut);
        begin
          while (core_pin)
            @(sampled);
          wait_cycles(5);
          reg_read_raw(REG_TIMEOUT, data, resp);
          if (data[11:0] !== 12'hFFF)
            $error("cycle %0d: TIMEOUT read across a core reset gave %h", cycle, data);
          $display("core reset 2: a read issued during the reset completed %0d cycles after release",
                   cycle - core_rise_cycle);
        end
      join
      cuts += cut;
      wait_cycles(300);
      reg_check(REG_EXCEPTIONS);
      sessions.delete();
      next_seq.delete();
      for (int i = 0; i < 6; i++)
        install(t[i]);
      flowing_traffic(30, 0, sessions.size());
      drain(1000);

      // a command cut off by the reset completes ABORTED
      reg_write(REG_CMD_TEID, t[2]);
      reg_write(REG_CMD_ARG, 32'd0);
      axi_write_cycle = -1;
      fork
        begin
          logic [1:0] expected_resp;
          logic [31:0] rdata;
          bit aborted;
          model.reg_write(REG_CMD, 32'd2, 4'hF, cycle, expected_resp);
          model.command_stuck = 1'b1;
          axi_access(1'b1, REG_CMD, 32'd2, 4'hF, rdata, resp, aborted);
        end
        begin
          flowing_traffic(4, 0, sessions.size());
          while (axi_write_cycle < 0)
            @(sampled);
          core_reset_assert();
          wait_cycles(6);
          core_reset_release();
        end
      join
      reg_read_raw(REG_CMD_STATUS, status, resp);
      if (!status[31] || status[3:0] != STATUS_ABORTED)
        $error("cycle %0d: command cut off by the core reset reads CMD_STATUS %h", cycle, status);
      reg_check(REG_CMD_STATUS);
      reg_check(REG_STATUS);
      wait_source_empty(1000);

      // a one-cycle reset while lane 2 catches up and lane 3 sleeps, then a read in the first
      // cycle after
      sessions.delete();
      next_seq.delete();
      install(idle_teid);
      void'(send_next(idle_teid));
      drain(500);
      forget(idle_teid);
      for (int i = 0; i < 4; i++) begin
        lane_teid[i] = fresh_teid(2);
        install(lane_teid[i]);
      end
      desc_ready_percent = 0;
      fill_lane_until_stalled(2);
      desc_ready_percent = 100;
      wait_cycles(4);
      core_reset_assert();
      wait_cycles(1);
      core_reset_release();
      reg_read_raw(REG_ID, data, resp);
      if (data !== ID_VALUE || resp !== RESP_OKAY)
        $error("cycle %0d: ID read right after the one-cycle core reset gave %h, %0d", cycle, data, resp);
      $display("core reset 4: one cycle long, the register read completed %0d cycles after release",
               cycle - core_rise_cycle);
      wait_source_empty(1000);
      read_context(lane_teid[0]);
      read_context(idle_teid);

      sessions.delete();
      next_seq.delete();
      for (int i = 0; i < 3; i++)
        install(t[i]);
      flowing_traffic(30, 0, sessions.size());
      if (cuts == 0)
        $error("neither core reset cut a packet between its beats");
      final_checks(1);
    endtask

    //------------------------------------------------------------------
    // run 8: reg reset alone in mid-traffic

    task automatic test_reg_reset();
      logic [31:0] t[0:5];
      logic [31:0] late_teid;
      logic [31:0] status;
      logic [31:0] data;
      logic [1:0] resp;
      logic [15:0] s;
      longint start;
      for (int i = 0; i < 6; i++) begin
        t[i] = fresh_teid(i % 4);
        install(t[i], 4'(i), 6'(i));
        void'(send_next(t[i]));
      end
      reg_write(REG_CONTROL, 32'd1);
      reg_write(REG_TIMEOUT, 32'd1);
      drain(500);

      // packets held, then egress stalls with an install waiting behind the stall
      s = next_seq[t[0]];
      void'(send_seq(t[0], s + 16'd1));
      void'(send_seq(t[0], s + 16'd2));
      next_seq[t[0]] = s + 16'd3;
      late_teid = fresh_teid(1);
      desc_ready_percent = 0;
      fill_lane_until_stalled(1);
      lock_teid(late_teid);
      reg_write(REG_CMD_TEID, late_teid);
      reg_write(REG_CMD_ARG, 32'h0000_0027);
      reg_write(REG_CMD, 32'd1);
      model.command_stuck = 1'b1;
      wait_cycles(30);
      reg_check(REG_STATUS);

      // reg reset while the command waits, then an access in the first cycle after
      reg_reset_assert();
      wait_cycles(10);
      reg_reset_release();
      start = cycle;
      fork
        reg_read_raw(REG_CMD_STATUS, data, resp);
        begin
          wait_cycles(300);
          if (axi_busy == 1'b0)
            $error("cycle %0d: register access completed while the discarded command still waited", cycle);
          desc_ready_percent = 100;
        end
      join
      if (data !== 32'd0)
        $error("cycle %0d: CMD_STATUS after the reg reset reads %h", cycle, data);
      $display("reg reset: first access completed %0d cycles after release", cycle - start);
      unlock_teid(late_teid);
      sessions.push_back(late_teid);
      next_seq[late_teid] = 16'd100;
      reg_check(REG_CONTROL);
      reg_check(REG_TIMEOUT);
      reg_check(REG_CMD_TEID);
      reg_check(REG_RESULT_LO);
      reg_check(REG_STATUS);

      // traffic carries on, the held packets age out as programmed, and the late install took effect
      flowing_traffic(60, 0, sessions.size());
      read_context(late_teid);
      wait_released(3 * 1024);
      install(fresh_teid(2));
      reg_write(REG_CONTROL, 32'd0);

      // a second reg reset with the bus idle, and a command right after it
      wait_cycles(20);
      reg_reset_assert();
      wait_cycles(4);
      reg_reset_release();
      read_context(t[3]);
      flowing_traffic(40, 0, sessions.size());
      final_checks(1);
    endtask

    //------------------------------------------------------------------
    // run 9: idle partitions wake up

    // The parser's clock stops once it has been idle for a few cycles, and hdr_tready is low
    // while it sleeps, so a wake-up check after idle proves something only if this holds.
    task automatic expect_asleep();
      if (hdr_tready)
        $error("cycle %0d: hdr_tready still high after 200 idle cycles, so the parser never went to sleep", cycle);
    endtask

    // Each lane in turn gets one packet while the next lane is held up by egress
    // back-pressure, so the packet waits behind heads without credit for longer than an
    // idle lane's gate stays open. We send every lane one more packet before each of the
    // 16 rounds, because the requests counted per lane must reach every value of their low
    // four bits while a packet waits.
    task automatic wait_behind_stall(input logic [31:0] t[0:3]);
      for (int waiting = 0; waiting < 4; waiting++) begin
        for (int round = 0; round < 16; round++) begin
          for (int lane = 0; lane < 4; lane++)
            void'(send_next(t[lane]));
          drain(300);

          desc_ready_percent = 0;
          fill_lane_until_stalled((waiting + 1) % 4);
          void'(send_next(t[waiting]));

          // Records leave at a trickle, which lets the packet in and keeps the heads ahead
          // of it short of credit.
          desc_ready_percent = 4;
          wait_source_empty(3000);
          wait_cycles(60);
          drain(2000);
        end
      end
    endtask

    task automatic test_idle();
      logic [31:0] t[0:3];
      for (int lane = 0; lane < 4; lane++) begin
        t[lane] = fresh_teid(lane);
        install(t[lane]);
      end
      check_wake = 1'b1;

      // one packet into each idle lane
      for (int lane = 0; lane < 4; lane++) begin
        wait_cycles(200);
        expect_asleep();
        wake_wait = 0;
        void'(send_next(t[lane]));
        drain(200);
      end

      // an exception alone, and a command alone, into an idle block
      wait_cycles(200);
      expect_asleep();
      void'(send_exception());
      drain(200);
      wait_cycles(200);
      read_context(t[2]);
      wait_cycles(200);
      read_counters(3, 0);

      // back-pressure at the end of a burst: each lane's last record leaves exactly once
      for (int round = 0; round < 2; round++) begin
        for (int i = 0; i < 12; i++)
          void'(send_next(t[(i + round) % 4]));
        void'(send_exception());
        while (source.size() > 2)
          @(sampled);
        desc_ready_percent = 0;
        exc_ready_percent = 0;
        check_wake = 1'b0;
        wait_source_empty(200);
        wait_cycles(300);
        desc_ready_percent = 100;
        exc_ready_percent = 100;
        drain(300);
        check_wake = 1'b1;
      end
      wait_cycles(200);
      expect_asleep();
      void'(send_next(t[1]));
      void'(send_next(t[1]));
      drain(200);

      // waits behind a stalled lane
      cycle_limit = cycle + 60000;
      check_wake = 1'b0;
      wait_behind_stall(t);
      check_wake = 1'b1;
      $display("idle: longest wait for hdr_tready after idle was %0d cycles", worst_wake);
      final_checks(0);
    endtask

    //------------------------------------------------------------------
    // run 10: misses with the exception stream stalled

    task automatic test_miss_deadlock();
      logic [31:0] t[0:3];
      logic [31:0] missed[$];
      logic [31:0] chosen;
      bit sending;
      for (int lane = 0; lane < 4; lane++) begin
        t[lane] = fresh_teid(lane);
        install(t[lane]);
      end
      exc_ready_percent = 0;
      sending = 1'b1;
      fork
        begin
          for (int i = 0; i < 90; i++) begin
            logic [31:0] teid;
            wait_source_below(6);
            if (i % 3 == 0) begin
              void'(send_next(t[i % 4]));
            end else begin
              teid = teid_for(i % 4, gen.range(0, 255));
              if (!model.installed(teid) && !locked.exists(teid)) begin
                missed.push_back(teid);
                void'(send_seq(teid, 16'(i)));
              end
            end
          end
          wait_source_empty(2000);
          sending = 1'b0;
        end
        begin
          // a missed TEID whose miss went out on the descriptor stream is installed while misses flow
          chosen = 32'd0;
          while (chosen == 32'd0 && sending) begin
            @(sampled);
            foreach (missed[i])
              if (!teid_busy(missed[i]) && model.diverted_seen > 0) begin
                chosen = missed[i];
                break;
              end
          end
          if (chosen == 32'd0)
            $error("cycle %0d: no missed TEID left the exception path while it was stalled", cycle);
          else
            install(chosen);
        end
      join
      if (chosen != 32'd0) begin
        void'(send_next(chosen));
        void'(send_next(chosen));
      end
      void'(send_next(t[0]));
      wait_source_empty(1000);
      wait_cycles(100);
      exc_ready_percent = 100;
      final_checks(1);
      if (model.diverted_seen == 0)
        $error("no miss was diverted to the descriptor stream");
      $display("misses diverted to the descriptor stream: %0d", model.diverted_seen);
    endtask

    //------------------------------------------------------------------
    // run 11: seeded random mix

    typedef struct packed {
      logic [31:0] teid;
      logic [15:0] seq;
      logic [7:0]  countdown;
    } deferred_t;

    deferred_t deferred[$];
    bit random_traffic_done;

    task automatic random_traffic(input int packets);
      int sent;
      sent = 0;
      while (sent < packets) begin
        int pick;
        logic [31:0] teid;
        wait_source_below(gen.range(2, 8));
        if (gen.chance(3))
          wait_cycles(gen.range(1, 30));

        // deferred packets go out when their countdown ends
        foreach (deferred[i])
          if (deferred[i].countdown > 0)
            deferred[i].countdown = deferred[i].countdown - 8'd1;
        if (deferred.size() > 0 && deferred[0].countdown == 0 && !locked.exists(deferred[0].teid)) begin
          deferred_t d;
          d = deferred.pop_front();
          if (next_seq.exists(d.teid)) begin
            void'(send_seq(d.teid, d.seq));
            sent++;
          end
          continue;
        end

        if (sessions.size() == 0) begin
          void'(send_miss());
          sent++;
          continue;
        end
        teid = sessions[gen.range(0, sessions.size() - 1)];
        if (locked.exists(teid)) begin
          @(sampled);
          continue;
        end
        pick = gen.range(0, 99);
        if (pick < 70) begin
          void'(send_next(teid));
        end else if (pick < 80) begin
          deferred_t d;
          logic [15:0] s;
          int span;
          span = gen.range(1, 3);
          s = next_seq[teid];
          for (int k = span; k >= 1; k--)
            void'(send_seq(teid, s + 16'(k)));
          d.teid = teid;
          d.seq = s;
          d.countdown = 8'(gen.range(0, 6));
          deferred.push_back(d);
          next_seq[teid] = s + 16'(span + 1);
        end else if (pick < 83) begin
          void'(send_seq(teid, next_seq[teid] - 16'(gen.range(1, 6))));
        end else if (pick < 86) begin
          logic [15:0] s;
          s = next_seq[teid];
          void'(send_seq(teid, s + 16'd1));
          void'(send_seq(teid, s + 16'd1));
          void'(send_seq(teid, s));
          next_seq[teid] = s + 16'd2;
        end else if (pick < 88) begin
          next_seq[teid] = next_seq[teid] + 16'(gen.range(8, 60));
          void'(send_next(teid));
        end else if (pick < 91) begin
          void'(send_unsequenced(teid));
        end else if (pick < 95) begin
          void'(send_miss());
        end else begin
          void'(send_exception());
        end
        sent++;
      end
      random_traffic_done = 1'b1;
    endtask

    task automatic random_registers();
      logic [31:0] status;
      while (!random_traffic_done) begin
        int pick;
        bready_percent = gen.chance(50) ? 100 : 60;
        rready_percent = gen.chance(50) ? 100 : 60;
        pick = gen.range(0, 99);
        if (pick < 20) begin
          case (gen.range(0, 6))
            0: reg_check(REG_ID);
            1: reg_check(REG_PARSED);
            2: reg_check(REG_EXCEPTIONS);
            3: reg_check(REG_MISS_DIVERTED);
            4: reg_check(REG_TIMEOUT);
            5: reg_check(REG_HASH);
            default: reg_check(12'h040 + 12'(4 * gen.range(0, 100)));
          endcase
        end else if (pick < 40 && sessions.size() > 0) begin
          read_context(sessions[gen.range(0, sessions.size() - 1)]);
        end else if (pick < 60) begin
          read_counters(gen.range(0, 3), gen.range(0, 3));
        end else if (pick < 72) begin
          install(fresh_teid(gen.range(0, 3)), 4'(gen.word()), 6'(gen.word()));
        end else if (pick < 80 && sessions.size() > 4) begin
          remove(sessions[gen.range(0, sessions.size() - 1)]);
        end else if (pick < 88 && sessions.size() > 0) begin
          install(sessions[gen.range(0, sessions.size() - 1)], 4'(gen.word()), 6'(gen.word()));
        end else begin
          wait_cycles(gen.range(10, 80));
        end
        // back-pressure comes in phases
        case (gen.range(0, 4))
          0: desc_ready_percent = 100;
          1: desc_ready_percent = 70;
          2: desc_ready_percent = 30;
          3: begin
            desc_ready_percent = 0;
            wait_cycles(gen.range(10, 100));
            desc_ready_percent = 100;
          end
          default: desc_ready_percent = 90;
        endcase
        exc_ready_percent = gen.chance(70) ? 100 : gen.range(20, 80);
      end
      bready_percent = 100;
      rready_percent = 100;
    endtask

    task automatic test_random();
      install_sessions(5);
      chain_percent = 25;
      if (seed % 2 == 0) begin
        reg_write(REG_TIMEOUT, 32'd1);
        reg_write(REG_CONTROL, 32'd1);
      end
      random_traffic_done = 1'b0;
      fork
        random_traffic(1200);
        random_registers();
      join
      // what is still deferred goes out, so sessions end without gaps where possible
      while (deferred.size() > 0) begin
        deferred_t d;
        d = deferred.pop_front();
        if (next_seq.exists(d.teid))
          void'(send_seq(d.teid, d.seq));
      end
      if (seed % 2 == 0)
        wait_released(4 * 1024);
      final_checks(1);
    endtask

    //------------------------------------------------------------------
    // run 12: malformed commands

    task automatic test_reject();
      logic [31:0] teid;
      logic [31:0] other;
      logic [31:0] waiting_teid;
      logic [31:0] status;

      // TEID 0x0000_0401 hashes to lane 0 and set 0
      teid = 32'h0000_0401;
      command(teid, 32'd0, 3'd1, status);
      if (status !== 32'h8000_0000)
        $error("cycle %0d: install of TEID %h reads CMD_STATUS %h, expected 80000000", cycle, teid, status);
      sessions.push_back(teid);
      next_seq[teid] = 16'(gen.word());
      reg_check(REG_STATUS);

      // operation 0 with nothing outstanding
      reg_write(REG_CMD, 32'h0000_0000);
      reg_check(REG_CMD_STATUS);
      reg_check(REG_RESULT_LO);
      reg_check(REG_RESULT_HI);
      reg_check(REG_STATUS);

      // a read leaves results, which the reject then clears
      for (int i = 0; i < 5; i++)
        void'(send_next(teid));
      drain(500);
      read_context(teid);
      reg_write(REG_CMD, 32'h0000_0004);
      reg_check(REG_CMD_STATUS);
      reg_check(REG_RESULT_LO);
      reg_check(REG_RESULT_HI);
      reg_check(REG_STATUS);

      // commands after a reject work as usual, and a reject names no lane or set
      read_context(teid);
      other = fresh_teid(2);
      install(other, 4'd6, 6'd12);
      reg_write(REG_CMD, 32'h0000_0000);
      reg_check(REG_CMD_STATUS);
      remove(other);
      void'(send_next(teid));
      drain(500);

      // operation 0 while an install waits behind a stalled lane
      desc_ready_percent = 0;
      fill_lane_until_stalled(0);
      waiting_teid = fresh_teid(0);
      reg_write(REG_CMD_TEID, waiting_teid);
      reg_write(REG_CMD_ARG, 32'd3);
      reg_write(REG_CMD, 32'd1);
      model.command_stuck = 1'b1;
      wait_cycles(40);
      reg_write(REG_CMD, 32'h0000_0000);
      reg_write(REG_CMD, 32'h0000_0004);
      reg_check(REG_STATUS);
      reg_check(REG_CMD_STATUS);
      desc_ready_percent = 100;
      wait_command(4000, status);
      sessions.push_back(waiting_teid);
      next_seq[waiting_teid] = 16'd1;
      void'(send_next(waiting_teid));
      read_context(waiting_teid);
      final_checks(1);
    endtask

    //------------------------------------------------------------------
    // runs 13 and 14: aging against egress back-pressure

    // Waits until a descriptor-stream record of this kind, whose first handle is the given one,
    // has left, and returns the cycle, or -1 once the deadline has passed.
    task automatic wait_record(input kind_t kind, input logic [15:0] handle, input longint deadline,
                               output longint left, output logic [127:0] rec);
      int scanned;
      scanned = 0;
      left = -1;
      rec = '0;
      forever begin
        while (left < 0 && scanned < desc_log_record.size()) begin
          if (desc_log_record[scanned][127:125] == kind && desc_log_record[scanned][111:96] == handle) begin
            left = desc_log_cycle[scanned];
            rec = desc_log_record[scanned];
          end
          scanned++;
        end
        if (left >= 0 || cycle >= deadline)
          break;
        @(sampled);
      end
    endtask

    // A request always waits at L0, because each pair of B packets gives three records and the
    // egress takes a record in half of the cycles. Q is due at most one tick after its hold. A
    // full sweep then takes at most 2,048 admitted tokens, and with at most 1,536 of them
    // requests of 1.5 records each it costs about 4,600 cycles at this egress rate, so we allow
    // eight ticks.
    localparam int BACKPRESSURE_BOUND = 8 * TICK_CYCLES;

    task automatic test_aging_backpressure();
      logic [31:0] q;
      logic [31:0] b[8];
      logic [15:0] n;
      logic [15:0] held_first;
      logic [127:0] rec;
      longint hold_left;
      longint release_left;
      int lane;
      int blocked;
      bit stop;
      lane = 1;
      cycle_limit = cycle + 60000;
      reg_write(REG_CONTROL, 32'd1);
      reg_write(REG_TIMEOUT, 32'd1);
      q = fresh_teid(lane);
      install(q);
      for (int i = 0; i < 8; i++) begin
        b[i] = fresh_teid(lane);
        install(b[i]);
        void'(send_next(b[i]));
      end
      n = next_seq[q];
      void'(send_seq(q, n));
      drain(500);

      desc_log_record.delete();
      desc_log_cycle.delete();
      desc_log_enable = 1'b1;
      desc_ready_percent = 50;
      exc_ready_percent = 100;
      stop = 1'b0;
      hold_left = -1;
      release_left = -1;
      fork
        // B pairs at the full input rate, m + 1 held and then released by m
        begin
          int k;
          k = 0;
          while (!stop) begin
            logic [31:0] teid;
            logic [15:0] m;
            wait_source_below(4);
            teid = b[k % 8];
            m = next_seq[teid];
            void'(send_seq(teid, m + 16'd1));
            void'(send_seq(teid, m));
            next_seq[teid] = m + 16'd2;
            k++;
          end
        end

        // Q's holds go in once the header port is back-pressured, so no idle slot follows them
        begin
          blocked = 0;
          while (blocked < 100) begin
            @(sampled);
            if (hdr_tvalid && !hdr_tready)
              blocked++;
          end
          held_first = send_seq(q, n + 16'd2);
          void'(send_seq(q, n + 16'd3));
          next_seq[q] = n + 16'd4;
          wait_record(KIND_HOLD, held_first, cycle + 4000, hold_left, rec);
          if (hold_left < 0) begin
            $error("cycle %0d: no HOLD record for Q's packet %0d", cycle, n + 16'd2);
          end else begin
            wait_record(KIND_RELEASE, held_first, hold_left + BACKPRESSURE_BOUND, release_left, rec);
            if (release_left < 0)
              $error("cycle %0d: Q's held packets not released by aging within %0d cycles of the hold",
                     cycle, BACKPRESSURE_BOUND);
            else if (!rec[112] || rec[115:113] != 3'd2)
              $error("cycle %0d: Q's release %s is not one aged release of both packets", cycle, record_text(rec));
            else
              $display("aging_backpressure: aged release %0d cycles after the hold", release_left - hold_left);
          end
          stop = 1'b1;
        end
      join
      desc_log_enable = 1'b0;
      drain(6000);
      read_context(q);
      for (int i = 0; i < 8; i++)
        read_context(b[i]);
      final_checks(1);
    endtask

    // The stall covers tick hold + 4,095, the first tick at which Q is due, so a release after the
    // stall shows that Q is still due later. After the stall the lane admits about one token per
    // cycle, and the 80 queued packets and a full sweep of 2,048 tokens fit in three ticks.
    localparam int OVERDUE_STALL_FROM = 4093;
    localparam int OVERDUE_STALL_TO = 4097;
    localparam int OVERDUE_BOUND = 3 * TICK_CYCLES;

    task automatic test_aging_overdue();
      logic [31:0] q;
      logic [31:0] b;
      logic [15:0] n;
      logic [15:0] held;
      logic [127:0] rec;
      longint hold_left;
      longint release_left;
      longint rise;
      int lane;
      lane = 2;
      reg_write(REG_CONTROL, 32'd1);
      reg_write(REG_TIMEOUT, 32'h0000_0FFF);
      q = fresh_teid(lane);
      b = fresh_teid(lane);
      install(q);
      install(b);
      void'(send_next(b));
      n = next_seq[q];
      void'(send_seq(q, n));
      drain(500);

      desc_log_record.delete();
      desc_log_cycle.delete();
      desc_log_enable = 1'b1;
      held = send_seq(q, n + 16'd2);
      next_seq[q] = n + 16'd3;
      wait_record(KIND_HOLD, held, cycle + 2000, hold_left, rec);
      if (hold_left < 0) begin
        $error("cycle %0d: no HOLD record for Q's packet", cycle);
        hold_left = cycle;
      end
      drain(500);
      cycle_limit = hold_left + longint'(OVERDUE_STALL_TO) * TICK_CYCLES + OVERDUE_BOUND + 30000;

      // egress stalled with the lane's queues full across Q's first due tick
      while (cycle < hold_left + longint'(OVERDUE_STALL_FROM) * TICK_CYCLES)
        @(sampled);
      desc_ready_percent = 0;
      for (int i = 0; i < 80; i++)
        void'(send_next(b));
      while (cycle < hold_left + longint'(OVERDUE_STALL_TO) * TICK_CYCLES)
        @(sampled);
      expect_seen(source.size() > 0, "a header port still back-pressured at the end of the stall");
      rise = cycle;
      desc_ready_percent = 100;

      wait_record(KIND_RELEASE, held, rise + OVERDUE_BOUND, release_left, rec);
      if (release_left < 0)
        $error("cycle %0d: Q's held packet not released by aging within %0d cycles of the stall's end",
               cycle, OVERDUE_BOUND);
      else if (!rec[112])
        $error("cycle %0d: Q's release %s is not aged", cycle, record_text(rec));
      else
        $display("aging_overdue: aged release %0d cycles after the hold, %0d after the stall", release_left - hold_left,
                 release_left - rise);
      desc_log_enable = 1'b0;
      drain(2000);
      read_context(q);
      read_context(b);
      final_checks(1);
    endtask

    //------------------------------------------------------------------
    // run selection

    function new(input string name, input int run_seed, input longint start_cycle = 0);
      hdr_tvalid = 1'b0;
      hdr_tdata = '0;
      hdr_tuser = '0;
      hdr_tlast = 1'b0;
      desc_tready = 1'b0;
      exc_tready = 1'b0;
      axil_awaddr = '0;
      axil_awvalid = 1'b0;
      axil_wdata = '0;
      axil_wstrb = '0;
      axil_wvalid = 1'b0;
      axil_bready = 1'b0;
      axil_araddr = '0;
      axil_arvalid = 1'b0;
      axil_rready = 1'b0;
      core_rst_n = 1'b0;
      reg_rst_n = 1'b0;
      source_taken = 1'b0;
      first_accept_cycle = start_cycle;
      last_accept_cycle = start_cycle;
      beats_accepted = 0;
      packets_accepted = 0;
      desc_ready_percent = 100;
      exc_ready_percent = 100;
      desc_log_enable = 1'b0;
      desc_records = 0;
      exc_records = 0;
      foreach (kinds_seen[i])
        kinds_seen[i] = 0;
      foreach (reasons_seen[i])
        reasons_seen[i] = 0;
      aged_seen = 0;
      full_bursts_seen = 0;
      desc_waiting = 1'b0;
      exc_waiting = 1'b0;
      check_wake = 1'b0;
      wake_wait = 0;
      worst_wake = 0;
      core_fall_cycle = start_cycle;
      core_rise_cycle = start_cycle - 1000;
      reg_fall_cycle = start_cycle;
      reg_rise_cycle = start_cycle - 1000;
      core_model_reset_done = 1'b0;
      reg_model_reset_done = 1'b0;
      phase_previous = 1'b0;
      phase_checked_from = start_cycle + 1000000;
      axi_busy = 1'b0;
      axi_edge = 1'b0;
      aw_done = 1'b0;
      w_done = 1'b0;
      ar_done = 1'b0;
      axi_started = 0;
      axi_finished = 0;
      axi_data = '0;
      axi_resp = '0;
      axi_aborted = 1'b0;
      axi_write_cycle = -1;
      bready_percent = 100;
      rready_percent = 100;
      b_waiting = 1'b0;
      r_waiting = 1'b0;
      random_traffic_done = 1'b0;
      chain_percent = 0;
      next_handle = 1;
      judging = 1'b0;
      trace = 1'b0;

      core_pin = 1'b0;
      reg_pin = 1'b0;
      hdr_tready = 1'b0;
      desc_tdata = '0;
      desc_tvalid = 1'b0;
      exc_tdata = '0;
      exc_tvalid = 1'b0;
      axil_awready = 1'b0;
      axil_wready = 1'b0;
      axil_bresp = '0;
      axil_bvalid = 1'b0;
      axil_arready = 1'b0;
      axil_rdata = '0;
      axil_rresp = '0;
      axil_rvalid = 1'b0;
      reg_clk_phase = 1'b0;
      cycle = start_cycle;
      first_cycle = start_cycle;
      test_name = name;
      seed = run_seed;
      gen = new(seed);
      model = new();
      cycle_limit = start_cycle + 30000;
    endfunction

    task automatic run();
      power_on();
      case (test_name)
        "workload": test_workload();
        "catchup": test_catchup();
        "catchup_held": test_catchup_held();
        "reorder": test_reorder();
        "aging": test_aging();
        "exceptions": test_exceptions();
        "maintenance": test_maintenance();
        "core_reset": test_core_reset();
        "reg_reset": test_reg_reset();
        "idle": test_idle();
        "miss_deadlock": test_miss_deadlock();
        "random": test_random();
        "reject": test_reject();
        "aging_backpressure": test_aging_backpressure();
        "aging_overdue": test_aging_overdue();
        default: $error("unknown test %s", test_name);
      endcase
      $display("test %s: %0d packets accepted, %0d descriptor and %0d exception records, %0d cycles", test_name,
               packets_accepted, desc_records, exc_records, cycle - first_cycle);
      $display("records by kind: forward %0d hold %0d release %0d drop %0d late %0d duplicate %0d miss %0d exception %0d; aged %0d, full bursts %0d",
               kinds_seen[0], kinds_seen[1], kinds_seen[2], kinds_seen[3], kinds_seen[4], kinds_seen[5], kinds_seen[6],
               kinds_seen[7], aged_seen, full_bursts_seen);
    endtask

  endclass

endpackage
