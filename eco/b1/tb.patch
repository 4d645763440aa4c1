diff -ruN a/tb/gtpu_bench.sv b/tb/gtpu_bench.sv
--- a/tb/gtpu_bench.sv
+++ b/tb/gtpu_bench.sv
@@ -821,12 +821,17 @@
         queued[teid] = 1;
     endfunction
 
-    // a G-PDU with a realistic spread of outer headers and extensions
-    function automatic packet_spec_t varied_gpdu(input logic [31:0] teid, input logic [15:0] seq);
+    // A G-PDU with a realistic spread of outer headers and extensions. IPv4 options make an
+    // exception, so a packet gets them only when asked, and the draw of IHL 6 to 9 stays so
+    // that the rest of each seed's traffic does not shift.
+    function automatic packet_spec_t varied_gpdu(input logic [31:0] teid, input logic [15:0] seq,
+                                                 input bit options = 1'b0);
       packet_spec_t spec;
       spec = gpdu(teid, seq, 16'd0);
       spec.ipv6 = gen.chance(25);
       spec.ihl = gen.chance(80) ? 4'd5 : 4'(gen.range(6, 9));
+      if (!options)
+        spec.ihl = 4'd5;
       spec.payload = 16'(gen.range(0, 1400));
       spec.padding = gen.chance(10) ? 16'(gen.range(1, 20)) : 16'd0;
       spec.pn_flag = gen.chance(5);
@@ -877,7 +882,7 @@
 
     function automatic logic [15:0] send_exception(input int gap = 0);
       packet_spec_t spec;
-      spec = varied_gpdu(gen.word(), 16'(gen.word()));
+      spec = varied_gpdu(gen.word(), 16'(gen.word()), 1'b1);
       if (chain_percent > 0 && gen.chance(chain_percent))
         return push_packet(gen.random_chain(spec, 1'b0), gap);
       case (gen.range(0, 5))
@@ -1726,7 +1731,7 @@
         foreach (types[k]) begin
           wait_source_below(8);
           spec = chain_base(t, n);
-          void'(set_outer(spec, gen.range(0, 11)));
+          void'(set_outer(spec, gen.chance(50) ? 0 : 11));
           chain_prefix(spec, place, place + gen.range(0, 3));
           add_extension(spec, types[k], gen.range(1, 3));
           if (place < 3 && gen.chance(50))
@@ -1734,9 +1739,9 @@
           void'(push_packet(spec));
         end
 
-      // Each of the four headers starting at every word up to the segment end, behind every outer
-      // header. Its length fits, ends exactly at the segment end or runs one word past it.
-      for (int outer = 0; outer < 12; outer++)
+      // Each of the four headers starting at every word up to the segment end, behind IPv4 and
+      // IPv6. Its length fits, ends exactly at the segment end or runs one word past it.
+      for (int outer = 0; outer < 12; outer += 11)
         for (int place = 1; place <= 4; place++) begin
           limit = 32 - ((outer == 11) ? 10 : 5 + outer);
           for (int start = 4 + place; start <= limit; start++) begin
@@ -1760,7 +1765,7 @@
         end
 
       // a length byte at every word with one of bits 3 to 7 set, which would fit without that bit
-      for (int outer = 0; outer < 12; outer++) begin
+      for (int outer = 0; outer < 12; outer += 11) begin
         limit = 32 - ((outer == 11) ? 10 : 5 + outer);
         for (int start = 5; start < limit; start++)
           for (int bit_index = 3; bit_index <= 7; bit_index++) begin
@@ -1779,7 +1784,7 @@
 
       // chains that end at, just before and just past the segment end and the GTP-U length,
       // with the last header short so that one starts at byte 120 or 124
-      for (int outer = 0; outer < 12; outer++)
+      for (int outer = 0; outer < 12; outer += 11)
         for (int headers = 1; headers <= 4; headers++)
           for (int variant = 0; variant < 7; variant++) begin
             int room;
@@ -1809,7 +1814,7 @@
           end
 
       // five headers, and four that end at byte 128 with a type behind them
-      for (int outer = 0; outer < 12; outer++)
+      for (int outer = 0; outer < 12; outer += 11)
         for (int variant = 0; variant < 2; variant++) begin
           int room;
           wait_source_below(8);
@@ -1821,7 +1826,7 @@
         end
 
       // seeded random chains, valid and faulty
-      for (int i = 0; i < 400; i++) begin
+      for (int i = 0; i < 600; i++) begin
         wait_source_below(8);
         spec = gen.random_chain(chain_base(t, n), i % 2 == 0);
         void'(push_packet(spec));
@@ -1836,6 +1841,7 @@
 
     task automatic test_exceptions();
       logic [31:0] t[0:7];
+      logic [31:0] lanes[0:3];
       packet_spec_t spec;
       int good_before;
       for (int i = 0; i < 8; i++) begin
@@ -1891,17 +1897,16 @@
       spec.framing = 1'b1;
       void'(push_packet(spec));
 
-      // good G-PDUs: 0 to 4 extension headers, QFI, IHL 5 to 15, IPv6, short and padded packets
+      // good G-PDUs: 0 to 4 extension headers, QFI, IPv4 and IPv6, short and padded packets
       drain(1000);
       good_before = model.parsed_total;
       for (int n = 0; n <= 4; n++)
-        for (int v = 0; v < 3; v++) begin
+        for (int v = 0; v < 2; v++) begin
           logic [31:0] teid;
           teid = t[(n + v) % 8];
           spec = gpdu(teid, next_seq[teid], 16'd0);
           next_seq[teid] = next_seq[teid] + 16'd1;
           spec.ipv6 = (v == 1);
-          spec.ihl = (v == 2) ? 4'(5 + 2 * n) : 4'd5;
           spec.payload = 16'(gen.range(0, 40));
           spec.padding = 16'(gen.range(0, 3));
           spec.s_flag = (n != 3);
@@ -1918,29 +1923,15 @@
           end
           void'(push_packet(spec));
         end
-      for (int ihl = 5; ihl <= 15; ihl++) begin
-        spec = varied_gpdu(t[ihl % 8], next_seq[t[ihl % 8]]);
-        next_seq[t[ihl % 8]] = next_seq[t[ihl % 8]] + 16'd1;
-        spec.ipv6 = 1'b0;
-        spec.ihl = 4'(ihl);
-        spec.ext_count = 0;
-        spec.e_flag = 1'b0;
-        add_extension(spec, 8'h85, 1);
-        void'(push_packet(spec));
-      end
 
       drain(1000);
-      expect_seen(model.parsed_total - good_before == 26, $sformatf("26 good G-PDUs (got %0d)", model.parsed_total - good_before));
+      expect_seen(model.parsed_total - good_before == 10, $sformatf("10 good G-PDUs (got %0d)", model.parsed_total - good_before));
       exception_fields(t);
 
-      // extension chains that end past 128 bytes only because of a long IP header
-      spec = varied_gpdu(t[5], next_seq[t[5]]);
-      spec.ipv6 = 1'b0;
-      spec.ihl = 4'd15;
-      spec.ext_count = 0;
-      add_extension(spec, 8'h85, 1);
-      add_extension(spec, 8'hC0, 12);
-      void'(push_packet(spec));
+      // IPv4 options, one session per lane
+      for (int i = 0; i < 4; i++)
+        lanes[i] = t[i];
+      ip_options_cases(lanes);
 
       // misses with and without a PDU Session Container
       for (int i = 0; i < 6; i++)
@@ -1958,7 +1949,7 @@
           void'(send_next(t[gen.range(0, 7)]));
       end
       final_checks(0);
-      for (int reason = 1; reason <= 11; reason++)
+      for (int reason = 1; reason <= 12; reason++)
         expect_seen(reasons_seen[reason] > 0, $sformatf("exception reason %0d", reason));
       expect_seen(kinds_seen[KIND_MISS] > 0, "a miss");
       read_counters(0, 0);
@@ -2468,6 +2459,8 @@
     // 16 rounds, because the requests counted per lane must reach every value of their low
     // four bits while a packet waits.
     task automatic wait_behind_stall(input logic [31:0] t[0:3]);
+      int ready_percent;
+      ready_percent = desc_ready_percent;
       for (int waiting = 0; waiting < 4; waiting++) begin
         for (int round = 0; round < 16; round++) begin
           for (int lane = 0; lane < 4; lane++)
@@ -2486,6 +2479,7 @@
           drain(2000);
         end
       end
+      desc_ready_percent = ready_percent;
     endtask
 
     task automatic test_idle();
@@ -2769,6 +2763,151 @@
     endtask
 
     //------------------------------------------------------------------
+    // run 12: IPv4 options
+
+    // a G-PDU of the session that passes every check behind IPv4 without options or IPv6
+    function automatic packet_spec_t plain_gpdu(input logic [31:0] teid, input int outer);
+      packet_spec_t spec;
+      spec = gpdu(teid, next_seq.exists(teid) ? next_seq[teid] : 16'(gen.word()), 16'd0);
+      void'(set_outer(spec, outer));
+      spec.payload = 16'(gen.range(0, 40));
+      spec.padding = gen.chance(20) ? 16'(gen.range(1, 8)) : 16'd0;
+      spec.pn_flag = gen.chance(20);
+      spec.qfi = 6'(gen.word());
+      add_extension(spec, 8'h85, 1);
+      return spec;
+    endfunction
+
+    // counts the reason that the builder meant, beside the model's own judgement
+    function automatic void push_counted(input packet_spec_t spec, inout int meant[16]);
+      meant[intended_reason(spec)]++;
+      void'(push_packet(spec));
+    endfunction
+
+    // Every IHL from 6 to 15 comes between an IHL 5 and an IPv6 G-PDU of the same session, at
+    // full rate. The packet with options carries the sequence number that the session expects
+    // next, and the IPv6 packet behind it uses that number again. A BAD_IP fault still wins
+    // over the options, and the options win over every later check. Another UDP port and the
+    // later faults also go on IHL 5 or IPv6 beside them.
+    task automatic ip_options_cases(input logic [31:0] t[0:3]);
+      fault_t bad_ip[10];
+      fault_t later[10];
+      packet_spec_t spec;
+      int meant[16];
+      int seen_before[16];
+      int meant_exceptions;
+      logic [31:0] counted_before;
+      logic [31:0] counted_after;
+      bad_ip = '{FAULT_TOTAL_SHORT, FAULT_TOTAL_LONG, FAULT_MORE_FRAGMENTS, FAULT_FRAGMENT_OFFSET, FAULT_PROTOCOL,
+                 FAULT_IP_VERSION, FAULT_TOTAL_SHORT, FAULT_TOTAL_LONG, FAULT_PROTOCOL, FAULT_MORE_FRAGMENTS};
+      later = '{FAULT_GTP_VERSION, FAULT_GTP_PT, FAULT_GTP_LENGTH, FAULT_GTP_SHORT, FAULT_NONE, FAULT_NONE,
+                FAULT_EXT_ZERO, FAULT_EXT_UNKNOWN, FAULT_NONE, FAULT_NONE};
+      drain(1000);
+      reg_read_check(REG_EXCEPTIONS, counted_before);
+      foreach (meant[r]) begin
+        meant[r] = 0;
+        seen_before[r] = reasons_seen[r];
+      end
+
+      for (int ihl = 6; ihl <= 15; ihl++) begin
+        logic [31:0] teid;
+        logic [31:0] other;
+        int outer;
+        teid = t[ihl % 4];
+        other = t[(ihl + 1) % 4];
+        outer = ihl - 5;
+
+        // options between IHL 5 and IPv6
+        push_counted(plain_gpdu(teid, 0), meant);
+        next_seq[teid] = next_seq[teid] + 16'd1;
+        push_counted(plain_gpdu(teid, outer), meant);
+        push_counted(plain_gpdu(teid, 11), meant);
+        next_seq[teid] = next_seq[teid] + 16'd1;
+
+        // BAD_IP checks first, the UDP length read through the realignment included
+        spec = gen.with_fault(plain_gpdu(other, outer), FAULT_CHECKSUM);
+        spec.framing = (ihl % 3 == 0);
+        push_counted(spec, meant);
+        push_counted(gen.with_fault(plain_gpdu(other, outer), FAULT_UDP_SHORT), meant);
+        push_counted(gen.with_fault(plain_gpdu(other, outer), FAULT_UDP_LONG), meant);
+        push_counted(gen.with_fault(plain_gpdu(other, outer), bad_ip[ihl - 6]), meant);
+
+        // another UDP port, with options and without
+        push_counted(gen.with_fault(plain_gpdu(other, outer), FAULT_PORT), meant);
+        push_counted(gen.with_fault(plain_gpdu(other, 0), FAULT_PORT), meant);
+        push_counted(gen.with_fault(plain_gpdu(other, 11), FAULT_PORT), meant);
+
+        // a later fault, message type, framing error or miss, with options and without
+        for (int v = 0; v < 2; v++) begin
+          spec = plain_gpdu((ihl == 15) ? unused_teid() : other, (v == 0) ? outer : (ihl % 2 == 1) ? 11 : 0);
+          case (ihl)
+            10: spec.message = 8'd1;
+            11: spec.message = 8'd26;
+            14: spec.framing = 1'b1;
+            default: begin
+            end
+          endcase
+          if (later[ihl - 6] != FAULT_NONE)
+            spec = gen.with_fault(spec, later[ihl - 6]);
+          push_counted(spec, meant);
+        end
+      end
+
+      // IHL 10 has as many words as an IPv6 header, and the two alternate at full rate
+      // while the exception stream is slow
+      drain(1000);
+      exc_ready_percent = 30;
+      for (int i = 0; i < 16; i++) begin
+        logic [31:0] teid;
+        teid = t[i % 4];
+        push_counted(plain_gpdu(teid, (i % 4 < 2) ? 5 : 11), meant);
+        if (i % 4 >= 2)
+          next_seq[teid] = next_seq[teid] + 16'd1;
+      end
+      wait_source_empty(1000);
+      exc_ready_percent = 100;
+
+      // a chain that ends past byte 128 only because of the longest IP header
+      for (int v = 0; v < 2; v++) begin
+        spec = plain_gpdu(t[3], (v == 0) ? 10 : 0);
+        add_extension(spec, 8'hC0, 12);
+        push_counted(spec, meant);
+        if (v == 1)
+          next_seq[t[3]] = next_seq[t[3]] + 16'd1;
+      end
+
+      drain(1000);
+      meant_exceptions = 0;
+      for (int r = 1; r < 16; r++) begin
+        meant_exceptions += meant[r];
+        if (reasons_seen[r] - seen_before[r] != meant[r])
+          $error("cycle %0d: %0d exception records of reason %0d over the IPv4 options cases, the builder meant %0d",
+                 cycle, reasons_seen[r] - seen_before[r], r, meant[r]);
+      end
+      expect_seen(meant[REASON_IP_OPTIONS] >= 30, $sformatf("30 IP_OPTIONS records (got %0d)", meant[REASON_IP_OPTIONS]));
+      reg_read_check(REG_EXCEPTIONS, counted_after);
+      if (counted_after - counted_before != 32'(meant_exceptions))
+        $error("cycle %0d: EXCEPTIONS rose by %0d over the IPv4 options cases, expected %0d", cycle,
+               counted_after - counted_before, meant_exceptions);
+    endtask
+
+    task automatic test_ip_options();
+      logic [31:0] t[0:3];
+      for (int lane = 0; lane < 4; lane++) begin
+        t[lane] = fresh_teid(lane);
+        install(t[lane], 4'(lane), 6'(3 * lane));
+        void'(send_next(t[lane]));
+      end
+      ip_options_cases(t);
+
+      // the sequence numbers that the packets with options carried were never taken
+      if (kinds_seen[KIND_HOLD] + kinds_seen[KIND_LATE] + kinds_seen[KIND_DUPLICATE] != 0)
+        $error("test %s: %0d hold, %0d late and %0d duplicate records where every session is in order", test_name,
+               kinds_seen[KIND_HOLD], kinds_seen[KIND_LATE], kinds_seen[KIND_DUPLICATE]);
+      final_checks(1);
+    endtask
+
+    //------------------------------------------------------------------
     // run selection
 
     function new(input string name, input int run_seed);
@@ -2877,6 +3016,7 @@
         "idle": test_idle();
         "miss_deadlock": test_miss_deadlock();
         "random": test_random();
+        "ip_options": test_ip_options();
         default: $error("unknown test %s", test_name);
       endcase
       $display("test %s: %0d packets accepted, %0d descriptor and %0d exception records, %0d cycles", test_name,
diff -ruN a/tb/gtpu_model.sv b/tb/gtpu_model.sv
--- a/tb/gtpu_model.sv
+++ b/tb/gtpu_model.sv
@@ -197,6 +197,16 @@
       return result;
     end
 
+    // IPv4 options
+    if (seg_byte(seg, 0)[7:4] == 4'd4 && header_length > 20) begin
+      x.reason = REASON_IP_OPTIONS;
+      x.fault_offset = 8'd20;
+      result.exception = 1'b1;
+      result.record = x;
+      result.mask = mask;
+      return result;
+    end
+
     // UDP port
     if (seg_word(seg, udp + 2) != 16'd2152) begin
       x.reason = REASON_NOT_GTPU;
diff -ruN a/tb/gtpu_model_tb.sv b/tb/gtpu_model_tb.sv
--- a/tb/gtpu_model_tb.sv
+++ b/tb/gtpu_model_tb.sv
@@ -144,6 +144,41 @@
     end
   endtask
 
+  // IPv4 options: the record of an IHL 6 G-PDU, and the order against BAD_IP and NOT_GTPU
+  task automatic option_cases();
+    packet_spec_t spec;
+    packet_t pkt;
+    parse_result_t result;
+    exception_record_t x;
+    exception_record_t want;
+    spec = gpdu(32'h1234_5678, 16'd77, 16'd901);
+    spec.ihl = 4'd6;
+    add_extension(spec, 8'h85, 1);
+    pkt = gen.build(spec);
+    result = parse_packet(pkt.seg, pkt.user, 1'b0);
+    want = '0;
+    want.kind = KIND_EXCEPTION;
+    want.reason = REASON_IP_OPTIONS;
+    want.handle = 16'd901;
+    want.fault_offset = 8'd20;
+    want.packet_length = pkt.user[31:16];
+    expect_true(result.exception && result.record == want, $sformatf("IHL 6 G-PDU gave %s", record_text(result.record)));
+
+    pkt = gen.build(gen.with_fault(spec, FAULT_CHECKSUM));
+    x = parse_packet(pkt.seg, pkt.user, 1'b0).record;
+    expect_true(x.reason == REASON_BAD_IP && x.fault_offset == 8'd0, "checksum fault with options gives BAD_IP");
+
+    spec.ihl = 4'd15;
+    pkt = gen.build(gen.with_fault(spec, FAULT_PORT));
+    x = parse_packet(pkt.seg, pkt.user, 1'b0).record;
+    expect_true(x.reason == REASON_IP_OPTIONS && x.fault_offset == 8'd20, "IHL 15 on port 2153 gives IP_OPTIONS");
+
+    spec.ihl = 4'd5;
+    pkt = gen.build(gen.with_fault(spec, FAULT_PORT));
+    x = parse_packet(pkt.seg, pkt.user, 1'b0).record;
+    expect_true(x.reason == REASON_NOT_GTPU && x.fault_offset == 8'd20, "IHL 5 on port 2153 gives NOT_GTPU");
+  endtask
+
   // the sequence rules, worked by hand
   task automatic sequence_cases();
     logic [31:0] teid;
@@ -317,6 +352,7 @@
     expect_true(teid_hash(32'h0000_0401) == 10'd0, "hash example of the interface document");
     expect_true(teid_hash(32'hC000_0000) == 10'd3, "hash folds the top two bits");
     parser_cases();
+    option_cases();
     sequence_cases();
     aging_cases();
     $display("model checks: %0d, failures: %0d", checks, failures);
diff -ruN a/tb/gtpu_stimulus.sv b/tb/gtpu_stimulus.sv
--- a/tb/gtpu_stimulus.sv
+++ b/tb/gtpu_stimulus.sv
@@ -144,6 +144,15 @@
       FAULT_FRAGMENT_OFFSET, FAULT_PROTOCOL, FAULT_V6_NEXT_HEADER, FAULT_V6_LENGTH, FAULT_UDP_SHORT,
       FAULT_UDP_LONG:
         return REASON_BAD_IP;
+      default: begin
+      end
+    endcase
+
+    // options, behind every BAD_IP check
+    if (!p.ipv6 && p.ihl > 4'd5)
+      return REASON_IP_OPTIONS;
+
+    case (p.fault)
       FAULT_PORT:
         return REASON_NOT_GTPU;
       FAULT_GTP_VERSION, FAULT_GTP_PT, FAULT_GTP_LENGTH:
@@ -351,7 +360,7 @@
       return unknown_type();
     endfunction
 
-    // A random extension chain behind a random outer header. A valid chain fits the segment
+    // A random extension chain behind IPv4 without options or IPv6. A valid chain fits the segment
     // and the GTP-U length and has only types that pass. Otherwise the chain gets one of these
     // faults: a zero length, a fifth header, a header past the segment or the GTP-U length, a
     // length that fits only without one of its bits 3 to 7, or an unknown type. The model
@@ -365,7 +374,7 @@
       int place;
       q = p;
       q.ipv6 = chance(25);
-      q.ihl = 4'(range(5, 15));
+      q.ihl = 4'd5;
       q.qfi = 6'(word());
       q.gtp_trim = 8'd0;
       q.ext_count = 0;
