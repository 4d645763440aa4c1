// Header segments for the testbench: a packet builder with fault injection and a seeded generator
package gtpu_stimulus_pkg;
  import gtpu_pkg::*;

  // faults that the builder can put into a packet
  typedef enum logic [4:0] {
    FAULT_NONE = 5'd0,
    FAULT_IP_VERSION,
    FAULT_IHL,
    FAULT_CHECKSUM,
    FAULT_TOTAL_SHORT,
    FAULT_TOTAL_LONG,
    FAULT_MORE_FRAGMENTS,
    FAULT_FRAGMENT_OFFSET,
    FAULT_PROTOCOL,
    FAULT_V6_NEXT_HEADER,
    FAULT_V6_LENGTH,
    FAULT_UDP_SHORT,
    FAULT_UDP_LONG,
    FAULT_PORT,
    FAULT_GTP_VERSION,
    FAULT_GTP_PT,
    FAULT_GTP_LENGTH,
    FAULT_EXT_ZERO,
    FAULT_EXT_FIVE,
    FAULT_EXT_PAST_GTP,
    FAULT_EXT_PAST_SEGMENT,
    FAULT_EXT_UNKNOWN,
    FAULT_EXT_UNKNOWN_THEN_ZERO,
    FAULT_GTP_SHORT
  } fault_t;

  localparam int FAULT_LAST = 23;

  typedef struct packed {
    logic            ipv6;
    logic [3:0]      ihl;
    logic [31:0]     teid;
    logic [7:0]      message;
    logic            e_flag;
    logic            s_flag;
    logic            pn_flag;
    logic [15:0]     seq;
    logic [2:0]      ext_count;
    logic [4:0][7:0] ext_type;
    logic [4:0][7:0] ext_length;
    logic [5:0]      qfi;
    logic [15:0]     payload;
    logic [15:0]     padding;
    logic [7:0]      gtp_trim;
    logic [15:0]     handle;
    fault_t          fault;
    logic            framing;
  } packet_spec_t;

  typedef struct packed {
    logic [1023:0] seg;
    logic [31:0]   user;
    logic          framing;
    logic [3:0]    reason;
  } packet_t;

  function automatic logic [63:0] random_step(inout logic [63:0] state);
    /* verilator no_inline_task */
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction


  // Byte image of a segment under construction. We keep it in an object rather than pass a
  // 1024-bit vector to inout helpers, because Verilator 5.046 drops some of those writes when it
  // optimises (its localize pass; -fno-localize or -O0 hides the fault).
  class segment;
    logic [7:0] b[128];

    function new(input logic [1023:0] fill);
      for (int i = 0; i < 128; i++)
        b[i] = fill[8*i +: 8];
    endfunction

    function void put_byte(input int n, input logic [7:0] v);
      if (n >= 0 && n < 128)
        b[n] = v;
    endfunction

    function void put_word(input int n, input logic [15:0] v);
      put_byte(n, v[15:8]);
      put_byte(n + 1, v[7:0]);
    endfunction

    function logic [7:0] get(input int n);
      return (n >= 0 && n < 128) ? b[n] : 8'h00;
    endfunction

    function logic [1023:0] image();
      logic [1023:0] v;
      for (int i = 0; i < 128; i++)
        v[8*i +: 8] = b[i];
      return v;
    endfunction

    function logic [15:0] ipv4_checksum(input int header_length);
      logic [31:0] sum;
      sum = 0;
      for (int i = 0; i < header_length; i += 2)
        if (i != 10)
          sum += {16'd0, b[i], b[i + 1]};
      while (sum[31:16] != 0)
        sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
      return ~sum[15:0];
    endfunction
  endclass

  // a G-PDU spec with in-order defaults
  function automatic packet_spec_t gpdu(input logic [31:0] teid, input logic [15:0] seq, input logic [15:0] handle);
    /* verilator no_inline_task */
    packet_spec_t p;
    p = '0;
    p.ihl = 4'd5;
    p.teid = teid;
    p.message = 8'd255;
    p.s_flag = 1'b1;
    p.seq = seq;
    p.payload = 16'd64;
    p.handle = handle;
    return p;
  endfunction

  function automatic void add_extension(inout packet_spec_t p, input logic [7:0] kind, input int length);
    /* verilator no_inline_task */
    p.e_flag = 1'b1;
    p.ext_type[p.ext_count] = kind;
    p.ext_length[p.ext_count] = 8'(length);
    p.ext_count = p.ext_count + 3'd1;
  endfunction

  // the reason the builder meant to cause, from the order of the packet checks
  function automatic logic [3:0] intended_reason(input packet_spec_t p);
    /* verilator no_inline_task */
    case (p.fault)
      FAULT_IP_VERSION, FAULT_IHL, FAULT_CHECKSUM, FAULT_TOTAL_SHORT, FAULT_TOTAL_LONG, FAULT_MORE_FRAGMENTS,
      FAULT_FRAGMENT_OFFSET, FAULT_PROTOCOL, FAULT_V6_NEXT_HEADER, FAULT_V6_LENGTH, FAULT_UDP_SHORT,
      FAULT_UDP_LONG:
        return REASON_BAD_IP;
      FAULT_PORT:
        return REASON_NOT_GTPU;
      FAULT_GTP_VERSION, FAULT_GTP_PT, FAULT_GTP_LENGTH:
        return REASON_BAD_GTPU;
      FAULT_EXT_ZERO, FAULT_EXT_FIVE, FAULT_EXT_PAST_GTP, FAULT_EXT_PAST_SEGMENT, FAULT_EXT_UNKNOWN_THEN_ZERO,
      FAULT_GTP_SHORT:
        return REASON_BAD_EXT_CHAIN;
      FAULT_EXT_UNKNOWN:
        return REASON_UNKNOWN_EXT;
      default: begin
        case (p.message)
          8'd255: return p.framing ? REASON_FRAMING : 4'd0;
          8'd1: return REASON_ECHO_REQUEST;
          8'd2: return REASON_ECHO_RESPONSE;
          8'd26: return REASON_ERROR_IND;
          8'd254: return REASON_END_MARKER;
          default: return REASON_OTHER_MESSAGE;
        endcase
      end
    endcase
  endfunction

  class generator;
    logic [63:0] state;

    function new(input int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
      if (state == 0)
        state = 64'd1;
      repeat (4) void'(random_step(state));
    endfunction

    function logic [31:0] word();
      logic [63:0] v;
      v = random_step(state);
      return v[47:16];
    endfunction

    // uniform in [low, high]
    function int range(input int low, input int high);
      if (high <= low)
        return low;
      return low + int'(word() % 32'(high - low + 1));
    endfunction

    // true with the given chance in percent
    function bit chance(input int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [1023:0] noise();
      logic [1023:0] v;
      for (int i = 0; i < 32; i++)
        v[32*i +: 32] = word();
      return v;
    endfunction
    function packet_t build(input packet_spec_t p);
      packet_t out;
      segment seg;
      int header_length;
      int optional_bytes;
      int chain;
      int gtp_length;
      int udp_length;
      int ip_total;
      int length;
      int udp;
      int gtp;
      int offset;
      int count;
      int containers;
      logic [7:0] flags;

      seg = new(noise());
      header_length = p.ipv6 ? 40 : 4 * int'(p.ihl);
      optional_bytes = (p.e_flag || p.s_flag || p.pn_flag || p.ext_count != 0) ? 4 : 0;
      count = int'(p.ext_count);
      chain = 0;
      for (int i = 0; i < count; i++)
        chain += 4 * int'(p.ext_length[i]);
      gtp_length = optional_bytes + chain + int'(p.payload) - int'(p.gtp_trim);
      if (gtp_length < 0)
        gtp_length = 0;
      if (p.fault == FAULT_EXT_PAST_GTP)
        gtp_length = optional_bytes + chain - 4;
      udp_length = 16 + gtp_length;
      ip_total = header_length + udp_length;
      length = ip_total + int'(p.padding);

      // outer IP header
      if (p.ipv6) begin
        seg.put_byte(0, 8'h60 | (seg.get(0) & 8'h0F));
        seg.put_word(4, 16'(udp_length));
        seg.put_byte(6, 8'd17);
      end else begin
        seg.put_byte(0, {4'd4, p.ihl});
        seg.put_word(2, 16'(ip_total));
        seg.put_word(6, {1'b0, seg.get(6)[6], 14'd0});
        seg.put_byte(9, 8'd17);
      end

      // UDP and GTP-U headers
      udp = header_length;
      seg.put_word(udp + 2, 16'd2152);
      seg.put_word(udp + 4, 16'(udp_length));
      gtp = udp + 8;
      flags = {3'd1, 1'b1, 1'b0, p.e_flag, p.s_flag, p.pn_flag};
      seg.put_byte(gtp, flags);
      seg.put_byte(gtp + 1, p.message);
      seg.put_word(gtp + 2, 16'(gtp_length));
      seg.put_word(gtp + 4, p.teid[31:16]);
      seg.put_word(gtp + 6, p.teid[15:0]);
      if (optional_bytes != 0) begin
        seg.put_word(gtp + 8, p.seq);
        seg.put_byte(gtp + 11, (count != 0) ? p.ext_type[0] : 8'd0);
      end

      // extension chain
      offset = gtp + 12;
      containers = 0;
      for (int i = 0; i < count; i++) begin
        int ext_bytes;
        ext_bytes = 4 * int'(p.ext_length[i]);
        seg.put_byte(offset, 8'(p.ext_length[i]));
        // a second container carries the complement, so it shows if it were taken
        if (p.ext_type[i] == 8'h85) begin
          seg.put_byte(offset + 1, {3'd0, word() % 2 == 0, 4'd0});
          seg.put_byte(offset + 2, {word() % 4 == 0, word() % 2 == 0, containers == 0 ? p.qfi : ~p.qfi});
          containers++;
        end
        if (ext_bytes > 0)
          seg.put_byte(offset + ext_bytes - 1, (i + 1 < count) ? p.ext_type[i + 1] : 8'd0);
        offset += ext_bytes;
      end

      // faults
      case (p.fault)
        FAULT_IP_VERSION: seg.put_byte(0, {(word() % 2 == 0) ? 4'd5 : 4'd0, seg.get(0)[3:0]});
        FAULT_IHL: seg.put_byte(0, {4'd4, 4'(range(0, 4))});
        FAULT_TOTAL_SHORT: seg.put_word(2, 16'(header_length + range(0, 15)));
        FAULT_TOTAL_LONG: length = ip_total - range(1, 8);
        FAULT_MORE_FRAGMENTS: seg.put_byte(6, seg.get(6) | 8'h20);
        FAULT_FRAGMENT_OFFSET: seg.put_word(6, {seg.get(6)[7:5], 13'(range(1, 8191))});
        FAULT_PROTOCOL: seg.put_byte(9, 8'd6);
        FAULT_V6_NEXT_HEADER: seg.put_byte(6, 8'd0);
        FAULT_V6_LENGTH: length = 40 + udp_length - range(1, 8);
        FAULT_UDP_SHORT: seg.put_word(udp + 4, 16'(range(0, 15)));
        FAULT_UDP_LONG: seg.put_word(udp + 4, 16'(udp_length + range(1, 8)));
        FAULT_PORT: seg.put_word(udp + 2, 16'd2153);
        FAULT_GTP_VERSION: seg.put_byte(gtp, {3'd2, flags[4:0]});
        FAULT_GTP_PT: seg.put_byte(gtp, {flags[7:5], 1'b0, flags[3:0]});
        FAULT_GTP_LENGTH: seg.put_word(gtp + 2, 16'(gtp_length + range(1, 8)));
        FAULT_GTP_SHORT: seg.put_word(gtp + 2, 16'(range(0, 3)));
        default: begin
        end
      endcase
      if (!p.ipv6 && p.ihl >= 4'd5)
        seg.put_word(10, seg.ipv4_checksum(header_length));
      if (p.fault == FAULT_CHECKSUM)
        seg.put_byte(10, seg.get(10) ^ 8'(range(1, 255)));

      out.seg = seg.image();
      out.user = {16'(length), p.handle};
      out.framing = p.framing;
      out.reason = intended_reason(p);
      return out;
    endfunction

    // extension types by how the walk treats them
    function logic [7:0] known_type();
      case (range(0, 5))
        0: return 8'h81;
        1: return 8'h82;
        2: return 8'h83;
        3: return 8'h84;
        4: return 8'h85;
        default: return 8'hC0;
      endcase
    endfunction

    // Half of these have a single bit set, so that a bit lost on the way ends the chain.
    function logic [7:0] free_type();
      if (chance(50))
        return 8'd1 << range(0, 6);
      return 8'(range(1, 127));
    endfunction

    function logic [7:0] unknown_type();
      logic [7:0] t;
      t = 8'h80 | 8'(range(0, 127));
      while (t == 8'h81 || t == 8'h82 || t == 8'h83 || t == 8'h84 || t == 8'h85 || t == 8'hC0)
        t = 8'h80 | 8'(range(0, 127));
      return t;
    endfunction

    function logic [7:0] chain_type(input bit unknown_allowed);
      int pick;
      pick = range(0, 99);
      if (pick < 30)
        return 8'h85;
      if (pick < 65)
        return known_type();
      if (pick < 90 || !unknown_allowed)
        return free_type();
      return unknown_type();
    endfunction

    // A random extension chain behind a random outer header. A valid chain fits the segment
    // and the GTP-U length and has only types that pass. Otherwise the chain gets one of these
    // faults: a zero length, a fifth header, a header past the segment or the GTP-U length, a
    // length that fits only without one of its bits 3 to 7, or an unknown type. The model
    // decides the outcome in every case.
    function packet_spec_t random_chain(input packet_spec_t p, input bit valid);
      packet_spec_t q;
      int room;
      int used;
      int count;
      int fault;
      int place;
      q = p;
      q.ipv6 = chance(25);
      q.ihl = 4'(range(5, 15));
      q.qfi = 6'(word());
      q.gtp_trim = 8'd0;
      q.ext_count = 0;
      q.e_flag = chance(50);
      // words from the first extension header to byte 128
      room = 27 - (q.ipv6 ? 10 : int'(q.ihl));
      fault = valid ? -1 : range(0, 5);
      count = (fault == 1) ? 5 : range(valid ? 0 : 1, 4);
      place = range(0, count - 1);
      used = 0;
      for (int i = 0; i < count; i++) begin
        int left;
        int length;
        left = room - used - (count - 1 - i);
        if (left < 1)
          left = 1;
        length = range(1, (left < 12) ? left : 12);
        if (i == count - 1 && chance(25))
          length = left;
        if (fault == 2 && i == count - 1)
          length = left + range(1, 4);
        if (fault == 4 && i == place)
          length = range(1, (left < 7) ? left : 7) | (1 << range(3, 7));
        add_extension(q, chain_type(fault == 5 && i == place), length);
        if (fault == 5 && i == place)
          q.ext_type[i] = unknown_type();
        used += length;
      end
      if (fault == 0)
        q.ext_length[count - 1] = 8'd0;
      q.payload = chance(30) ? 16'(range(0, 3)) : 16'(range(4, 1400));
      if (fault == 3) begin
        q.payload = 16'd0;
        q.gtp_trim = 8'(range(1, 4 * int'(q.ext_length[count - 1])));
      end
      return q;
    endfunction

    // fills in the extension chain that a fault needs
    function packet_spec_t with_fault(input packet_spec_t p, input fault_t fault);
      packet_spec_t q;
      q = p;
      q.fault = fault;
      case (fault)
        FAULT_IHL, FAULT_IP_VERSION, FAULT_CHECKSUM, FAULT_TOTAL_SHORT, FAULT_TOTAL_LONG, FAULT_MORE_FRAGMENTS,
        FAULT_FRAGMENT_OFFSET, FAULT_PROTOCOL: begin
          q.ipv6 = (fault == FAULT_IP_VERSION) ? q.ipv6 : 1'b0;
          if (q.ihl < 4'd5)
            q.ihl = 4'd5;
        end
        FAULT_V6_NEXT_HEADER, FAULT_V6_LENGTH: q.ipv6 = 1'b1;
        FAULT_EXT_ZERO: begin
          q.ext_count = 0;
          for (int i = 0; i < range(0, 2); i++)
            add_extension(q, 8'h85, 1);
          add_extension(q, 8'h84, 0);
          q.ext_length[q.ext_count - 1] = 8'd0;
        end
        FAULT_EXT_FIVE: begin
          q.ipv6 = 1'b0;
          q.ihl = 4'd5;
          q.ext_count = 0;
          for (int i = 0; i < 5; i++)
            add_extension(q, (i == 2) ? 8'h85 : 8'h82, 1);
          q.payload = 16'd8;
        end
        FAULT_EXT_PAST_GTP: begin
          q.ext_count = 0;
          add_extension(q, 8'h85, 1);
          add_extension(q, 8'h83, 2);
          q.payload = 16'd0;
        end
        FAULT_EXT_PAST_SEGMENT: begin
          q.ipv6 = 1'b1;
          q.ext_count = 0;
          add_extension(q, 8'h85, 1);
          add_extension(q, 8'hC0, 17);
          q.payload = 16'd32;
        end
        FAULT_EXT_UNKNOWN: begin
          q.ext_count = 0;
          add_extension(q, 8'h85, 1);
          add_extension(q, 8'h90 + 8'(range(0, 15)), range(1, 2));
        end
        FAULT_EXT_UNKNOWN_THEN_ZERO: begin
          q.ext_count = 0;
          add_extension(q, 8'hA1, 1);
          add_extension(q, 8'h85, 1);
          add_extension(q, 8'h82, 0);
          q.ext_length[2] = 8'd0;
        end
        // the optional word is announced but the GTP-U length cannot hold it
        FAULT_GTP_SHORT: begin
          if (!(q.e_flag || q.s_flag || q.pn_flag))
            q.s_flag = 1'b1;
          if (word() % 4 == 0)
            q.pn_flag = 1'b1;
        end
        default: begin
        end
      endcase
      return q;
    endfunction
  endclass

endpackage
