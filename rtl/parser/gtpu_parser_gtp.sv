// UDP and GTP-U header checks (P3)
module gtpu_parser_gtp
  import gtpu_pkg::*;
(
  input  logic              core_clk,
  input  logic              core_rst,
  input  logic              in_valid,
  input  logic [4:0][31:0]  in_words,
  input  logic [26:5][7:0]  in_length_bytes,
  input  logic [26:5][5:0]  in_qfi_bits,
  input  logic [26:5][7:0]  in_type_bytes,
  input  logic [15:0]       in_handle,
  input  logic [15:0]       in_length,
  input  logic              in_framing,
  input  logic              in_fault,
  input  logic [15:0]       in_ip_payload,
  input  logic [3:0]        in_header_words,
  input  logic [4:0]        in_segment_limit,
  output logic              out_valid,
  output logic [15:0]       out_handle,
  output logic [15:0]       out_length,
  output logic              out_framing,
  output logic [31:0]       out_teid,
  output logic [15:0]       out_seq,
  output logic              out_seq_valid,
  output logic [7:0]        out_msg_type,
  output logic [15:0]       out_gtp_length,
  output logic              out_early_fault,
  output reason_t           out_early_reason,
  output logic [7:0]        out_early_offset,
  output reason_t           out_message_reason,
  output logic              out_walk,
  output logic [5:0]        out_segment_word,
  output logic [4:0]        out_limit,
  output logic              out_chain_fault,
  output logic [5:0]        out_fault_word,
  output logic [26:4][7:0]  out_type_bytes,
  output logic [26:5][7:0]  out_length_bytes,
  output logic [26:5][5:0]  out_qfi_bits
);

  // Words are counted from the UDP header: 0 and 1 are UDP, 2 and 3 the mandatory GTP-U
  // header, 4 the optional fields and 5 on the extension headers. out_limit is the first
  // word past both the segment and the GTP-U length.

  logic [19:0][7:0] head;
  logic [15:0]      dst_port;
  logic [15:0]      udp_length;
  logic [7:0]       flags;
  logic [7:0]       msg_type;
  logic [15:0]      gtp_length;
  logic [31:0]      teid;
  logic [15:0]      seq;
  logic             udp_bad;
  logic             bad_ip;
  logic             not_gtpu;
  logic             bad_gtpu;
  logic             reached;
  logic             options;
  logic             options_short;
  logic [5:0]       gtp_words;
  logic [4:0]       limit;
  logic [7:0]       udp_offset;
  reason_t          early_reason;
  logic [7:0]       early_offset;
  reason_t          message_reason;

  assign head = in_words;
  assign dst_port = {head[2], head[3]};
  assign udp_length = {head[4], head[5]};
  assign flags = head[8];
  assign msg_type = head[9];
  assign gtp_length = {head[10], head[11]};
  assign teid = {head[12], head[13], head[14], head[15]};
  assign seq = {head[16], head[17]};

  // header checks
  assign udp_bad = (udp_length < 16'd16) || (udp_length > in_ip_payload);
  assign bad_ip = in_fault || udp_bad;
  assign not_gtpu = dst_port != 16'd2152;
  assign bad_gtpu = (flags[7:5] != 3'd1) || !flags[4] || ({1'b0, gtp_length} + 17'd16 > {1'b0, udp_length});
  assign reached = !bad_ip && !not_gtpu;

  // first check that fails
  assign udp_offset = {2'b00, in_header_words, 2'b00};
  always_comb begin
    if (bad_ip) begin
      early_reason = REASON_BAD_IP;
      early_offset = 8'd0;
    end else if (not_gtpu) begin
      early_reason = REASON_NOT_GTPU;
      early_offset = udp_offset;
    end else begin
      early_reason = REASON_BAD_GTPU;
      early_offset = udp_offset + 8'd8;
    end
  end

  // message type
  always_comb begin
    case (msg_type)
      8'd1:    message_reason = REASON_ECHO_REQUEST;
      8'd2:    message_reason = REASON_ECHO_RESPONSE;
      8'd26:   message_reason = REASON_ERROR_IND;
      8'd254:  message_reason = REASON_END_MARKER;
      8'd255:  message_reason = reason_t'(4'd0);
      default: message_reason = REASON_OTHER_MESSAGE;
    endcase
  end

  // walk limit
  // The optional fields count against the GTP-U length, so a length below 4 with E, S or
  // PN set leaves them outside the message and fails like an extension header would.
  assign options = |flags[2:0];
  assign options_short = options && (gtp_length < 16'd4);
  assign gtp_words = 6'd4 + {1'b0, gtp_length[6:2]};
  always_comb begin
    if ((gtp_length[15:7] != 9'd0) || (gtp_words > {1'b0, in_segment_limit})) begin
      limit = in_segment_limit;
    end else begin
      limit = gtp_words[4:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (in_valid) begin
      out_handle <= in_handle;
      out_length <= in_length;
      out_framing <= in_framing;
      out_teid <= reached ? teid : 32'd0;
      out_seq <= (reached && flags[1]) ? seq : 16'd0;
      out_seq_valid <= reached && flags[1];
      out_msg_type <= reached ? msg_type : 8'd0;
      out_gtp_length <= reached ? gtp_length : 16'd0;
      out_early_fault <= bad_ip || not_gtpu || bad_gtpu;
      out_early_reason <= early_reason;
      out_early_offset <= early_offset;
      out_message_reason <= message_reason;
      out_walk <= flags[2] && !options_short;
      out_segment_word <= {2'b00, in_header_words} + (options ? 6'd5 : 6'd4);
      out_limit <= limit;
      out_chain_fault <= options_short;
      out_fault_word <= {2'b00, in_header_words} + 6'd4;
      out_type_bytes <= {in_type_bytes, head[19]};
      out_length_bytes <= in_length_bytes;
      out_qfi_bits <= in_qfi_bits;
    end
  end

endmodule
