// GTP-U parser partition
module gtpu_parser
  import gtpu_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic [511:0] hdr_tdata,
  input  logic [31:0]  hdr_tuser,
  input  logic         hdr_tlast,
  input  logic         hdr_tvalid,
  input  logic         hdr_accept,
  output logic         pd_valid,
  output parsed_t      pd_data,
  output logic         pe_valid,
  output logic [63:0]  pe_data,
  output logic         busy,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  // A fixed pipeline with no stalls that takes a packet every two cycles. P0 collects the
  // two beats, P1 checks the IP header, P2 shifts the segment once so that UDP starts at
  // word 0, P3 checks UDP and GTP-U, P4 to P7 walk one extension header each by word
  // lookups, and P8 sends a descriptor or a two-cycle exception record.

  localparam int META_WIDTH = 123;

  // P0
  logic         collect_next;
  logic         collect_valid;
  logic [511:0] first_data;
  logic [31:0]  first_user;
  logic [511:0] second_data;
  logic         collect_framing;
  logic [15:0]  sum_a;
  logic [15:0]  sum_b;
  logic [15:0]  sum_c;

  // P1
  logic              ip_valid;
  logic [15:5][31:0] ip_words;
  logic [15:0]       ip_handle;
  logic [15:0]       ip_length;
  logic              ip_framing;
  logic              ip_fault;
  logic [15:0]       ip_payload;
  logic [3:0]        ip_header_words;
  logic [15:5]       ip_select;

  // P2
  logic              align_valid;
  logic [4:0][31:0]  align_words;
  logic [26:5][7:0]  align_length_bytes;
  logic [26:5][5:0]  align_qfi_bits;
  logic [26:5][7:0]  align_type_bytes;
  logic [15:0]       align_handle;
  logic [15:0]       align_length;
  logic              align_framing;
  logic              align_fault;
  logic [15:0]       align_ip_payload;
  logic [3:0]        align_header_words;
  logic [4:0]        align_segment_limit;

  // P3
  logic              gtp_valid;
  logic [15:0]       gtp_handle;
  logic [15:0]       gtp_length;
  logic              gtp_framing;
  logic [31:0]       gtp_teid;
  logic [15:0]       gtp_seq;
  logic              gtp_seq_valid;
  logic [7:0]        gtp_msg_type;
  logic [15:0]       gtp_gtp_length;
  logic              gtp_early_fault;
  reason_t           gtp_early_reason;
  logic [7:0]        gtp_early_offset;
  reason_t           gtp_message_reason;

  // walk state after each step, step 0 being P3
  logic                  walk_valid       [0:4];
  logic [META_WIDTH-1:0] walk_meta        [0:4];
  logic                  walk_active      [0:4];
  logic [27:5]           walk_select      [0:4];
  logic [4:0]            walk_word        [0:4];
  logic [5:0]            walk_segment_word [0:4];
  logic [4:0]            walk_limit       [0:4];
  logic                  walk_chain_fault [0:4];
  logic [7:0]            walk_fault_type  [0:4];
  logic [5:0]            walk_fault_word  [0:4];
  logic                  walk_unknown     [0:4];
  logic [7:0]            walk_unknown_type [0:4];
  logic [5:0]            walk_unknown_word [0:4];
  logic                  walk_qfi_valid   [0:4];
  logic [5:0]            walk_qfi         [0:4];
  logic [26:4][7:0]      walk_type_bytes  [0:4];
  logic [26:5][7:0]      walk_length_bytes [0:4];
  logic [26:5][5:0]      walk_qfi_bits    [0:4];

  // P8 inputs
  logic [15:0]       emit_handle;
  logic [15:0]       emit_length;
  logic              emit_framing;
  logic [31:0]       emit_teid;
  logic [15:0]       emit_seq;
  logic              emit_seq_valid;
  logic [7:0]        emit_msg_type;
  logic [15:0]       emit_gtp_length;
  logic              emit_early_fault;
  reason_t           emit_early_reason;
  logic [7:0]        emit_early_offset;
  reason_t           emit_message_reason;
  logic              emit_pending;

  logic              busy_next;

  gtpu_parser_collect u_collect (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .hdr_tdata     (hdr_tdata),
    .hdr_tuser     (hdr_tuser),
    .hdr_tlast     (hdr_tlast),
    .hdr_tvalid    (hdr_tvalid),
    .hdr_accept    (hdr_accept),
    .occupied_next (collect_next),
    .packet_valid  (collect_valid),
    .first_data    (first_data),
    .first_user    (first_user),
    .second_data   (second_data),
    .framing       (collect_framing),
    .sum_a         (sum_a),
    .sum_b         (sum_b),
    .sum_c         (sum_c)
  );

  gtpu_parser_ip u_ip (
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .in_valid         (collect_valid),
    .in_data          (first_data),
    .in_user          (first_user),
    .in_framing       (collect_framing),
    .in_sum_a         (sum_a),
    .in_sum_b         (sum_b),
    .in_sum_c         (sum_c),
    .out_valid        (ip_valid),
    .out_words        (ip_words),
    .out_handle       (ip_handle),
    .out_length       (ip_length),
    .out_framing      (ip_framing),
    .out_fault        (ip_fault),
    .out_ip_payload   (ip_payload),
    .out_header_words (ip_header_words),
    .out_select       (ip_select)
  );

  gtpu_parser_align u_align (
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .in_valid          (ip_valid),
    .in_words          (ip_words),
    .in_second         (second_data),
    .in_select         (ip_select),
    .in_handle         (ip_handle),
    .in_length         (ip_length),
    .in_framing        (ip_framing),
    .in_fault          (ip_fault),
    .in_ip_payload     (ip_payload),
    .in_header_words   (ip_header_words),
    .out_valid         (align_valid),
    .out_words         (align_words),
    .out_length_bytes  (align_length_bytes),
    .out_qfi_bits      (align_qfi_bits),
    .out_type_bytes    (align_type_bytes),
    .out_handle        (align_handle),
    .out_length        (align_length),
    .out_framing       (align_framing),
    .out_fault         (align_fault),
    .out_ip_payload    (align_ip_payload),
    .out_header_words  (align_header_words),
    .out_segment_limit (align_segment_limit)
  );

  gtpu_parser_gtp u_gtp (
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .in_valid           (align_valid),
    .in_words           (align_words),
    .in_length_bytes    (align_length_bytes),
    .in_qfi_bits        (align_qfi_bits),
    .in_type_bytes      (align_type_bytes),
    .in_handle          (align_handle),
    .in_length          (align_length),
    .in_framing         (align_framing),
    .in_fault           (align_fault),
    .in_ip_payload      (align_ip_payload),
    .in_header_words    (align_header_words),
    .in_segment_limit   (align_segment_limit),
    .out_valid          (gtp_valid),
    .out_handle         (gtp_handle),
    .out_length         (gtp_length),
    .out_framing        (gtp_framing),
    .out_teid           (gtp_teid),
    .out_seq            (gtp_seq),
    .out_seq_valid      (gtp_seq_valid),
    .out_msg_type       (gtp_msg_type),
    .out_gtp_length     (gtp_gtp_length),
    .out_early_fault    (gtp_early_fault),
    .out_early_reason   (gtp_early_reason),
    .out_early_offset   (gtp_early_offset),
    .out_message_reason (gtp_message_reason),
    .out_walk           (walk_active[0]),
    .out_segment_word   (walk_segment_word[0]),
    .out_limit          (walk_limit[0]),
    .out_chain_fault    (walk_chain_fault[0]),
    .out_fault_word     (walk_fault_word[0]),
    .out_type_bytes     (walk_type_bytes[0]),
    .out_length_bytes   (walk_length_bytes[0]),
    .out_qfi_bits       (walk_qfi_bits[0])
  );

  // walk entry
  // The first extension header always starts at word 5, so step 1 needs no lookup.
  assign walk_valid[0] = gtp_valid;
  assign walk_meta[0] = {gtp_handle, gtp_length, gtp_framing, gtp_teid, gtp_seq, gtp_seq_valid, gtp_msg_type, gtp_gtp_length, gtp_early_fault, gtp_early_reason, gtp_early_offset, gtp_message_reason};
  assign walk_select[0] = 23'd1;
  assign walk_word[0] = 5'd5;
  assign walk_fault_type[0] = 8'd0;
  assign walk_unknown[0] = 1'b0;
  assign walk_unknown_type[0] = 8'd0;
  assign walk_unknown_word[0] = 6'd0;
  assign walk_qfi_valid[0] = 1'b0;
  assign walk_qfi[0] = 6'd0;

  for (genvar k = 1; k <= 4; k++) begin : step
    gtpu_parser_walk #(
      .FIRST      (4 + k),
      .META_WIDTH (META_WIDTH),
      .LAST       (k == 4)
    ) u_walk (
      .core_clk         (core_clk),
      .core_rst         (core_rst),
      .in_valid         (walk_valid[k-1]),
      .in_meta          (walk_meta[k-1]),
      .in_walk          (walk_active[k-1]),
      .in_select        (walk_select[k-1]),
      .in_word          (walk_word[k-1]),
      .in_segment_word  (walk_segment_word[k-1]),
      .in_limit         (walk_limit[k-1]),
      .in_chain_fault   (walk_chain_fault[k-1]),
      .in_fault_type    (walk_fault_type[k-1]),
      .in_fault_word    (walk_fault_word[k-1]),
      .in_unknown       (walk_unknown[k-1]),
      .in_unknown_type  (walk_unknown_type[k-1]),
      .in_unknown_word  (walk_unknown_word[k-1]),
      .in_qfi_valid     (walk_qfi_valid[k-1]),
      .in_qfi           (walk_qfi[k-1]),
      .in_type_bytes    (walk_type_bytes[k-1]),
      .in_length_bytes  (walk_length_bytes[k-1]),
      .in_qfi_bits      (walk_qfi_bits[k-1]),
      .out_valid        (walk_valid[k]),
      .out_meta         (walk_meta[k]),
      .out_walk         (walk_active[k]),
      .out_select       (walk_select[k]),
      .out_word         (walk_word[k]),
      .out_segment_word (walk_segment_word[k]),
      .out_limit        (walk_limit[k]),
      .out_chain_fault  (walk_chain_fault[k]),
      .out_fault_type   (walk_fault_type[k]),
      .out_fault_word   (walk_fault_word[k]),
      .out_unknown      (walk_unknown[k]),
      .out_unknown_type (walk_unknown_type[k]),
      .out_unknown_word (walk_unknown_word[k]),
      .out_qfi_valid    (walk_qfi_valid[k]),
      .out_qfi          (walk_qfi[k]),
      .out_type_bytes   (walk_type_bytes[k]),
      .out_length_bytes (walk_length_bytes[k]),
      .out_qfi_bits     (walk_qfi_bits[k])
    );
  end

  assign {emit_handle, emit_length, emit_framing, emit_teid, emit_seq, emit_seq_valid, emit_msg_type, emit_gtp_length, emit_early_fault, emit_early_reason, emit_early_offset, emit_message_reason} = walk_meta[4];

  gtpu_parser_emit u_emit (
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .in_valid          (walk_valid[4]),
    .in_handle         (emit_handle),
    .in_length         (emit_length),
    .in_framing        (emit_framing),
    .in_teid           (emit_teid),
    .in_seq            (emit_seq),
    .in_seq_valid      (emit_seq_valid),
    .in_msg_type       (emit_msg_type),
    .in_gtp_length     (emit_gtp_length),
    .in_early_fault    (emit_early_fault),
    .in_early_reason   (emit_early_reason),
    .in_early_offset   (emit_early_offset),
    .in_message_reason (emit_message_reason),
    .in_walk           (walk_active[4]),
    .in_select         (walk_select[4][27:9]),
    .in_segment_word   (walk_segment_word[4]),
    .in_chain_fault    (walk_chain_fault[4]),
    .in_fault_type     (walk_fault_type[4]),
    .in_fault_word     (walk_fault_word[4]),
    .in_unknown        (walk_unknown[4]),
    .in_unknown_type   (walk_unknown_type[4]),
    .in_unknown_word   (walk_unknown_word[4]),
    .in_qfi_valid      (walk_qfi_valid[4]),
    .in_qfi            (walk_qfi[4]),
    .in_type_bytes     (walk_type_bytes[4][26:8]),
    .pd_valid          (pd_valid),
    .pd_data           (pd_data),
    .pe_valid          (pe_valid),
    .pe_data           (pe_data),
    .pe_pending        (emit_pending)
  );

  // busy
  // Computed from the next state of every valid bit, so that the register is high in
  // exactly the cycles in which a beat, a packet or a record half is inside.
  assign busy_next = collect_next
                  || collect_valid
                  || ip_valid
                  || align_valid
                  || walk_valid[0]
                  || walk_valid[1]
                  || walk_valid[2]
                  || walk_valid[3]
                  || walk_valid[4]
                  || emit_pending;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      busy <= 1'b0;
    end else begin
      busy <= busy_next;
    end
  end

  // scan chains are stitched by the flow
  assign scan_out = 2'b00;

endmodule
