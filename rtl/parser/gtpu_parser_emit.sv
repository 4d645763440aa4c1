// Record selection and output registers (P8)
module gtpu_parser_emit
  import gtpu_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst,
  input  logic                 in_valid,
  input  logic [15:0]          in_handle,
  input  logic [15:0]          in_length,
  input  logic                 in_framing,
  input  logic [31:0]          in_teid,
  input  logic [15:0]          in_seq,
  input  logic                 in_seq_valid,
  input  logic [7:0]           in_msg_type,
  input  logic [15:0]          in_gtp_length,
  input  logic                 in_early_fault,
  input  reason_t              in_early_reason,
  input  logic [7:0]           in_early_offset,
  input  reason_t              in_message_reason,
  input  logic                 in_walk,
  input  logic [27:9]          in_select,
  input  logic [5:0]           in_segment_word,
  input  logic                 in_chain_fault,
  input  logic [7:0]           in_fault_type,
  input  logic [5:0]           in_fault_word,
  input  logic                 in_unknown,
  input  logic [7:0]           in_unknown_type,
  input  logic [5:0]           in_unknown_word,
  input  logic                 in_qfi_valid,
  input  logic [5:0]           in_qfi,
  input  logic [26:8][7:0]     in_type_bytes,
  output logic                 pd_valid,
  output parsed_t              pd_data,
  output logic                 pe_valid,
  output logic [63:0]          pe_data,
  output logic                 pe_pending
);

  logic [7:0]        fifth_type;
  logic              too_long;
  logic              chain_fault;
  logic [7:0]        chain_type;
  logic [5:0]        chain_word;
  logic [7:0]        payload_offset;
  reason_t           reason;
  logic [7:0]        next_type;
  logic [7:0]        fault_offset;
  logic              exception;
  logic [9:0]        hash;
  parsed_t           descriptor;
  exception_record_t record;
  logic [63:0]       record_low;

  // a fifth header makes the chain too long
  always_comb begin
    fifth_type = 8'd0;
    for (int w = 9; w <= 27; w++) begin
      fifth_type = fifth_type | ({8{in_select[w]}} & in_type_bytes[w-1]);
    end
  end

  assign too_long = in_walk && (fifth_type != 8'd0);
  assign chain_fault = in_chain_fault || too_long;
  assign chain_type = in_chain_fault ? in_fault_type : fifth_type;
  assign chain_word = in_chain_fault ? in_fault_word : in_segment_word;
  assign payload_offset = {in_segment_word, 2'b00};

  // reason, in the order of the packet checks
  always_comb begin
    next_type = 8'd0;
    if (in_early_fault) begin
      reason = in_early_reason;
      fault_offset = in_early_offset;
    end else if (chain_fault) begin
      reason = REASON_BAD_EXT_CHAIN;
      next_type = chain_type;
      fault_offset = {chain_word, 2'b00};
    end else if (in_unknown) begin
      reason = REASON_UNKNOWN_EXT;
      next_type = in_unknown_type;
      fault_offset = {in_unknown_word, 2'b00};
    end else if (in_message_reason != reason_t'(4'd0)) begin
      reason = in_message_reason;
      fault_offset = payload_offset;
    end else if (in_framing) begin
      reason = REASON_FRAMING;
      fault_offset = payload_offset;
    end else begin
      reason = reason_t'(4'd0);
      fault_offset = payload_offset;
    end
  end

  assign exception = reason != reason_t'(4'd0);

  // records
  assign hash = teid_hash(in_teid);

  always_comb begin
    descriptor.lane = hash[1:0];
    descriptor.set = hash[9:2];
    descriptor.handle = in_handle;
    descriptor.teid = in_teid;
    descriptor.seq = in_seq;
    descriptor.seq_valid = in_seq_valid;
    descriptor.qfi = in_qfi;
    descriptor.qfi_valid = in_qfi_valid;
    descriptor.offset = payload_offset;
  end

  always_comb begin
    record.kind = KIND_EXCEPTION;
    record.reason = reason;
    record.msg_type = in_msg_type;
    record.seq_valid = in_seq_valid;
    record.handle = in_handle;
    record.teid = in_teid;
    record.seq = in_seq;
    record.next_type = next_type;
    record.fault_offset = fault_offset;
    record.packet_length = in_length;
    record.gtp_length = in_gtp_length;
  end

  // outputs
  // Both data registers load for every packet and only the valid bits depend on the
  // check result, because the fifth-header lookup decides it late in the cycle. An
  // exception leaves as two halves in consecutive cycles. Packets are at least two
  // cycles apart, so the second half never meets the next packet's record.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      pd_valid <= 1'b0;
      pe_valid <= 1'b0;
      pe_pending <= 1'b0;
    end else begin
      pd_valid <= in_valid && !exception;
      pe_valid <= (in_valid && exception) || pe_pending;
      pe_pending <= in_valid && exception;
    end
  end

  always_ff @(posedge core_clk) begin
    if (in_valid) begin
      pd_data <= descriptor;
      record_low <= record[63:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (in_valid || pe_pending) begin
      pe_data <= pe_pending ? record_low : record[127:64];
    end
  end

endmodule
