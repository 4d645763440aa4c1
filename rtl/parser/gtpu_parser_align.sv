// Realignment of the segment to the UDP header (P2)
module gtpu_parser_align (
  input  logic              core_clk,
  input  logic              core_rst,
  input  logic              in_valid,
  input  logic [15:5][31:0] in_words,
  input  logic [511:0]      in_second,
  input  logic [15:5]       in_select,
  input  logic [15:0]       in_handle,
  input  logic [15:0]       in_length,
  input  logic              in_framing,
  input  logic              in_fault,
  input  logic [15:0]       in_ip_payload,
  input  logic [3:0]        in_header_words,
  output logic              out_valid,
  output logic [4:0][31:0]  out_words,
  output logic [26:5][7:0]  out_length_bytes,
  output logic [26:5][5:0]  out_qfi_bits,
  output logic [26:5][7:0]  out_type_bytes,
  output logic [15:0]       out_handle,
  output logic [15:0]       out_length,
  output logic              out_framing,
  output logic              out_fault,
  output logic [15:0]       out_ip_payload,
  output logic [3:0]        out_header_words,
  output logic [4:0]        out_segment_limit
);

  // Every IP header length is a whole number of 32-bit words, so the shift is an 11-way
  // word select. Words past byte 127 read as zero. Beyond word 4 only the bytes that the
  // extension walk reads are kept: the length (byte 0), the QFI (byte 2) and the next
  // type (byte 3). in_second is still the second beat of this packet here, because the
  // next packet's second beat can be taken at the end of this cycle at the earliest.

  logic [31:5][31:0] segment;
  logic [26:0][31:0] aligned;
  logic [26:5][7:0]  length_bytes;
  logic [26:5][5:0]  qfi_bits;
  logic [26:5][7:0]  type_bytes;

  assign segment[15:5] = in_words;
  assign segment[31:16] = in_second;

  always_comb begin
    for (int j = 0; j <= 26; j++) begin
      aligned[j] = 32'd0;
      for (int s = 5; s <= 15; s++) begin
        if (j + s <= 31) begin
          aligned[j] = aligned[j] | ({32{in_select[s]}} & segment[j+s]);
        end
      end
    end
  end

  // bytes the walk reads
  for (genvar j = 5; j <= 26; j++) begin : walk_word
    assign length_bytes[j] = aligned[j][7:0];
    assign qfi_bits[j] = aligned[j][21:16];
    assign type_bytes[j] = aligned[j][31:24];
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
      out_words <= aligned[4:0];
      out_length_bytes <= length_bytes;
      out_qfi_bits <= qfi_bits;
      out_type_bytes <= type_bytes;
      out_handle <= in_handle;
      out_length <= in_length;
      out_framing <= in_framing;
      out_fault <= in_fault;
      out_ip_payload <= in_ip_payload;
      out_header_words <= in_header_words;
      out_segment_limit <= 5'(6'd32 - {2'b00, in_header_words});
    end
  end

endmodule
