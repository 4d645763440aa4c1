// Outer IP header checks and UDP offset (P1)
module gtpu_parser_ip (
  input  logic              core_clk,
  input  logic              core_rst,
  input  logic              in_valid,
  input  logic [511:0]      in_data,
  input  logic [31:0]       in_user,
  input  logic              in_framing,
  input  logic [15:0]       in_sum_a,
  input  logic [15:0]       in_sum_b,
  input  logic [15:0]       in_sum_c,
  output logic              out_valid,
  output logic [15:5][31:0] out_words,
  output logic [15:0]       out_handle,
  output logic [15:0]       out_length,
  output logic              out_framing,
  output logic              out_fault,
  output logic [15:0]       out_ip_payload,
  output logic [3:0]        out_header_words,
  output logic [15:5]       out_select
);

  logic [63:0][7:0] header;
  logic [15:0]      packet_length;
  logic [3:0]       version;
  logic [3:0]       ihl;
  logic [15:0]      header_bytes;
  logic [15:0]      total_length;
  logic [15:0]      v6_payload;
  logic [15:0]      sum_low;
  logic [15:0]      sum_high;
  logic [15:0]      sum_carry;
  logic             checksum_ok;
  logic             v4_ok;
  logic             v6_ok;
  logic [15:0]      ip_payload;
  logic [3:0]       header_words;

  assign header = in_data;
  assign packet_length = in_user[31:16];
  assign version = header[0][7:4];
  assign ihl = header[0][3:0];
  assign header_bytes = {10'd0, ihl, 2'b00};
  assign total_length = {header[2], header[3]};
  assign v6_payload = {header[4], header[5]};

  // checksum
  // The last compressor of the P0 tree, with the carry out of bit 15 wrapped to bit 0.
  // Two 16-bit values add to 0 modulo 0xFFFF only as 0 + 0, x + ~x or 0xFFFF + 0xFFFF.
  assign sum_carry = (in_sum_a & in_sum_b) | (in_sum_a & in_sum_c) | (in_sum_b & in_sum_c);
  assign sum_low = in_sum_a ^ in_sum_b ^ in_sum_c;
  assign sum_high = {sum_carry[14:0], sum_carry[15]};
  assign checksum_ok = ((sum_low ^ sum_high) == 16'hFFFF) || ((sum_low & sum_high) == 16'hFFFF) || ((sum_low | sum_high) == 16'h0000);

  // IPv4
  assign v4_ok = (version == 4'd4)
              && (ihl >= 4'd5)
              && checksum_ok
              && (total_length >= header_bytes + 16'd16)
              && (total_length <= packet_length)
              && !header[6][5]
              && (header[6][4:0] == 5'd0)
              && (header[7] == 8'd0)
              && (header[9] == 8'd17);

  // IPv6
  assign v6_ok = (version == 4'd6)
              && (header[6] == 8'd17)
              && ({1'b0, v6_payload} + 17'd40 <= {1'b0, packet_length});

  // UDP offset in words
  assign ip_payload = (version == 4'd6) ? v6_payload : total_length - header_bytes;
  always_comb begin
    if (version == 4'd6) begin
      header_words = 4'd10;
    end else if (ihl < 4'd5) begin
      header_words = 4'd5;
    end else begin
      header_words = ihl;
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
      out_words <= in_data[511:160];
      out_handle <= in_user[15:0];
      out_length <= packet_length;
      out_framing <= in_framing;
      out_fault <= !(v4_ok || v6_ok);
      out_ip_payload <= ip_payload;
      out_header_words <= header_words;
      for (int w = 5; w <= 15; w++) begin
        out_select[w] <= (header_words == 4'(w));
      end
    end
  end

endmodule
