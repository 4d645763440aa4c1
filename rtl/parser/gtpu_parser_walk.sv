// One step of the GTP-U extension header walk (P4 to P7)
module gtpu_parser_walk #(
  parameter int FIRST = 5,
  parameter int META_WIDTH = 1,
  parameter bit LAST = 1'b0
) (
  input  logic                  core_clk,
  input  logic                  core_rst,
  input  logic                  in_valid,
  input  logic [META_WIDTH-1:0] in_meta,
  input  logic                  in_walk,
  input  logic [27:5]           in_select,
  input  logic [4:0]            in_word,
  input  logic [5:0]            in_segment_word,
  input  logic [4:0]            in_limit,
  input  logic                  in_chain_fault,
  input  logic [7:0]            in_fault_type,
  input  logic [5:0]            in_fault_word,
  input  logic                  in_unknown,
  input  logic [7:0]            in_unknown_type,
  input  logic [5:0]            in_unknown_word,
  input  logic                  in_qfi_valid,
  input  logic [5:0]            in_qfi,
  input  logic [26:4][7:0]      in_type_bytes,
  input  logic [26:5][7:0]      in_length_bytes,
  input  logic [26:5][5:0]      in_qfi_bits,
  output logic                  out_valid,
  output logic [META_WIDTH-1:0] out_meta,
  output logic                  out_walk,
  output logic [27:5]           out_select,
  output logic [4:0]            out_word,
  output logic [5:0]            out_segment_word,
  output logic [4:0]            out_limit,
  output logic                  out_chain_fault,
  output logic [7:0]            out_fault_type,
  output logic [5:0]            out_fault_word,
  output logic                  out_unknown,
  output logic [7:0]            out_unknown_type,
  output logic [5:0]            out_unknown_word,
  output logic                  out_qfi_valid,
  output logic [5:0]            out_qfi,
  output logic [26:4][7:0]      out_type_bytes,
  output logic [26:5][7:0]      out_length_bytes,
  output logic [26:5][5:0]      out_qfi_bits
);

  // The header starts at word in_word (one-hot in in_select) counted from the UDP header.
  // One word lookup gives its type (the last byte of the word before it), its length and
  // its QFI byte, so the next start is a 5-bit add away and no stage shifts the header.
  // A header can start no lower than word FIRST, so each step registers only the words
  // that a later step can reach and drives the ones below them as zero.

  localparam int DROPPED = FIRST - 4;

  logic [7:0]                header_type;
  logic [7:0]                header_length;
  logic [5:0]                header_qfi;
  logic                      present;
  logic [5:0]                end_word;
  logic                      fits;
  logic                      advance;
  logic                      known;
  logic [27:FIRST+1]         select_q;
  logic [26:FIRST][7:0]      type_q;

  // word lookup
  // A header starting at word 27 lies past byte 127, so its length reads as zero.
  always_comb begin
    header_type = 8'd0;
    header_length = 8'd0;
    header_qfi = 6'd0;
    for (int w = FIRST; w <= 27; w++) begin
      header_type = header_type | ({8{in_select[w]}} & in_type_bytes[w-1]);
      if (w <= 26) begin
        header_length = header_length | ({8{in_select[w]}} & in_length_bytes[w]);
        header_qfi = header_qfi | ({6{in_select[w]}} & in_qfi_bits[w]);
      end
    end
  end

  // header bounds
  assign present = in_walk && (header_type != 8'd0);
  assign end_word = {1'b0, in_word} + {1'b0, header_length[4:0]};
  assign fits = (header_length != 8'd0) && (header_length[7:5] == 3'd0) && (end_word <= {1'b0, in_limit});
  assign advance = present && fits;

  // comprehension-required types we know
  always_comb begin
    case (header_type)
      8'h81, 8'h82, 8'h83, 8'h84, 8'h85, 8'hC0: known = 1'b1;
      default: known = !header_type[7];
    endcase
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
      out_meta <= in_meta;
      out_walk <= advance;
      for (int w = FIRST + 1; w <= 27; w++) begin
        select_q[w] <= (end_word == 6'(w));
      end
      out_word <= end_word[4:0];
      out_segment_word <= advance ? in_segment_word + {1'b0, header_length[4:0]} : in_segment_word;
      out_limit <= in_limit;
      out_chain_fault <= in_chain_fault || (present && !fits);
      out_fault_type <= (present && !fits) ? header_type : in_fault_type;
      out_fault_word <= (present && !fits) ? in_segment_word : in_fault_word;
      out_unknown <= in_unknown || (present && !known);
      out_unknown_type <= (present && !known && !in_unknown) ? header_type : in_unknown_type;
      out_unknown_word <= (present && !known && !in_unknown) ? in_segment_word : in_unknown_word;
      out_qfi_valid <= in_qfi_valid || (present && (header_type == 8'h85));
      out_qfi <= (present && (header_type == 8'h85) && !in_qfi_valid) ? header_qfi : in_qfi;
      type_q <= in_type_bytes[26:FIRST];
    end
  end

  assign out_select = {select_q, DROPPED'(0)};
  assign out_type_bytes = {type_q, (8 * DROPPED)'(0)};

  // the last step passes on only the type bytes, for the chain length check in P8
  if (LAST) begin : last
    assign out_length_bytes = '0;
    assign out_qfi_bits = '0;
  end else begin : headers
    logic [26:FIRST+1][7:0] length_q;
    logic [26:FIRST+1][5:0] qfi_q;

    always_ff @(posedge core_clk) begin
      if (in_valid) begin
        length_q <= in_length_bytes[26:FIRST+1];
        qfi_q <= in_qfi_bits[26:FIRST+1];
      end
    end

    assign out_length_bytes = {length_q, (8 * DROPPED)'(0)};
    assign out_qfi_bits = {qfi_q, (6 * DROPPED)'(0)};
  end

endmodule
