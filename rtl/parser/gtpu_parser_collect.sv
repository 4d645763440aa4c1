// Header beat collection (P0)
module gtpu_parser_collect (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic [511:0] hdr_tdata,
  input  logic [31:0]  hdr_tuser,
  input  logic         hdr_tlast,
  input  logic         hdr_tvalid,
  input  logic         hdr_accept,
  output logic         occupied_next,
  output logic         packet_valid,
  output logic [511:0] first_data,
  output logic [31:0]  first_user,
  output logic [511:0] second_data,
  output logic         framing,
  output logic [15:0]  sum_a,
  output logic [15:0]  sum_b,
  output logic [15:0]  sum_c
);

  logic        take;
  logic        take_first;
  logic        take_second;
  logic        load_first;
  logic        load_second;
  logic        expect_second;
  logic [15:0] header_sum_a;
  logic [15:0] header_sum_b;
  logic [15:0] header_sum_c;
  logic [14:5] pair_used;

  // beat order
  // A beat with hdr_tlast high where a first beat is due is the tail of a packet cut by a
  // core reset. It is taken and dropped, and the next beat starts a packet.
  assign take = hdr_tvalid && hdr_accept;
  assign take_first = take && !expect_second && !hdr_tlast;
  assign take_second = take && expect_second;
  assign occupied_next = expect_second || (take && !hdr_tlast);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      expect_second <= 1'b0;
      packet_valid <= 1'b0;
    end else begin
      expect_second <= expect_second ? !take : take_first;
      packet_valid <= take_second;
    end
  end

  // beat registers
  // They load whenever the top accepts, whether a beat is valid or not, so that the
  // enables of these 1,100 flops come from registers and not from the header ports.
  // The state above decides which beat counts. A first beat is kept until P1 has read
  // it and a second beat until P2 has, because the next beat of the same kind can
  // overwrite it two cycles after it was taken at the earliest.
  assign load_first = hdr_accept && !expect_second;
  assign load_second = hdr_accept && expect_second;

  // Header word pair k counts in the checksum when the IHL is above k. The mask is
  // registered with the beat because decoding it from first_data ahead of the tree
  // does not fit the cycle.
  always_ff @(posedge core_clk) begin
    if (load_first) begin
      first_data <= hdr_tdata;
      first_user <= hdr_tuser;
      for (int k = 5; k <= 14; k++) begin
        pair_used[k] <= hdr_tdata[3:0] > 4'(k);
      end
    end
  end

  // The first beat holds the whole IPv4 header, so its checksum tree runs while the
  // second beat is on its way and is registered with it.
  gtpu_parser_checksum u_checksum (
    .header    (first_data[479:0]),
    .pair_used (pair_used),
    .sum_a     (header_sum_a),
    .sum_b     (header_sum_b),
    .sum_c     (header_sum_c)
  );

  always_ff @(posedge core_clk) begin
    if (load_second) begin
      second_data <= hdr_tdata;
      framing <= !hdr_tlast;
      sum_a <= header_sum_a;
      sum_b <= header_sum_b;
      sum_c <= header_sum_c;
    end
  end

endmodule
