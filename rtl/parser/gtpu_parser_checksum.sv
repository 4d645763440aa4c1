// IPv4 header checksum as a carry-save sum modulo 0xFFFF
module gtpu_parser_checksum (
  input  logic [479:0] header,
  input  logic [14:5]  pair_used,
  output logic [15:0]  sum_a,
  output logic [15:0]  sum_b,
  output logic [15:0]  sum_c
);

  // A one's-complement sum is a sum modulo 0xFFFF, so each compressor feeds the carry
  // out of bit 15 back into bit 0. The tree stops at three 16-bit vectors to fit the
  // cycle, and P1 compresses them to two and tests those for zero modulo 0xFFFF.

  localparam int WORDS = 30;
  localparam int LEVELS = 7;

  // vectors left after a number of levels: 30, 20, 14, 10, 7, 5, 4, 3
  function automatic int terms(input int level);
    int count;
    count = WORDS;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic logic [31:0] compress(input logic [15:0] x, input logic [15:0] y, input logic [15:0] z);
    logic [15:0] sum;
    logic [15:0] carry;
    sum = x ^ y ^ z;
    carry = (x & y) | (x & z) | (y & z);
    return {carry[14:0], carry[15], sum};
  endfunction

  logic [WORDS-1:0][15:0] words;

  // header words, masked past the IHL
  // Words 0 to 9 are always summed: an IHL below 5 fails the header anyway.
  for (genvar i = 0; i < WORDS; i++) begin : word
    logic [15:0] value;
    assign value = {header[16*i +: 8], header[16*i+8 +: 8]};
    if (i < 10) begin : fixed
      assign words[i] = value;
    end else begin : masked
      assign words[i] = pair_used[i/2] ? value : 16'd0;
    end
  end

  // 3:2 compressor levels
  for (genvar l = 0; l < LEVELS; l++) begin : reduce
    localparam int GROUPS = terms(l) / 3;
    localparam int REST = terms(l) % 3;
    logic [terms(l)-1:0][15:0]   in_terms;
    logic [terms(l+1)-1:0][15:0] out_terms;

    if (l == 0) begin : first
      assign in_terms = words;
    end else begin : later
      assign in_terms = reduce[l-1].out_terms;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : group
      assign out_terms[2*g+1 -: 2] = compress(in_terms[3*g], in_terms[3*g+1], in_terms[3*g+2]);
    end
    for (genvar r = 0; r < REST; r++) begin : pass
      assign out_terms[2*GROUPS+r] = in_terms[3*GROUPS+r];
    end
  end

  assign sum_a = reduce[LEVELS-1].out_terms[0];
  assign sum_b = reduce[LEVELS-1].out_terms[1];
  assign sum_c = reduce[LEVELS-1].out_terms[2];

endmodule
