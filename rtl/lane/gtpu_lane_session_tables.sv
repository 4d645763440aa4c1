// TEID table (one SRAM per way) and context store (regfile {way, set[7]}, word set[6:0])
module gtpu_lane_session_tables (
  input  logic        clk,
  input  logic        clearing,
  input  logic [7:0]  clear_set,
  input  logic        teid_read,
  input  logic [1:0]  context_read,
  input  logic [7:0]  read_set,
  input  logic        write_way,
  input  logic [7:0]  write_set,
  input  logic        teid_write,
  input  logic [63:0] teid_write_word,
  input  logic        context_write,
  input  logic [63:0] context_write_word,
  output logic [63:0] teid_word0,
  output logic [63:0] teid_word1,
  output logic [63:0] context_word0,
  output logic [63:0] context_word1
);

  logic [1:0][63:0] teid_word;
  logic [3:0][63:0] context_word;
  logic             read_high;

  // TEID ways. The clear writes both ways at once, an install or remove writes one way while
  // no other token is between L1 and L4, and every other access is the L1 read.
  for (genvar w = 0; w < 2; w++) begin : g_teid
    logic       way_write;
    logic       enable;
    logic [7:0] address;

    assign way_write = clearing || (teid_write && write_way == 1'(w));
    assign enable = way_write || teid_read;
    assign address = clearing ? clear_set : (way_write ? write_set : read_set);

    gtpu_sram_256x64 u_teid (
      .clk        (clk),
      .enable     (enable),
      .write      (way_write),
      .address    (address),
      .write_data (clearing ? 64'd0 : teid_write_word),
      .read_data  (teid_word[w])
    );
  end

  // context macros, index {way, set[7]}
  for (genvar m = 0; m < 4; m++) begin : g_context
    logic       read_enable;
    logic       write_enable;
    logic [6:0] write_address;

    assign read_enable = context_read[m/2] && read_set[7] == 1'(m % 2);
    assign write_enable = clearing ? clear_set[7] == 1'(m % 2)
                                   : context_write && {write_way, write_set[7]} == 2'(m);
    assign write_address = clearing ? clear_set[6:0] : write_set[6:0];

    gtpu_regfile_128x64 u_context (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_set[6:0]),
      .read_data     (context_word[m]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (clearing ? 64'd0 : context_write_word),
      .write_mask    ({64{1'b1}})
    );
  end

  always_ff @(posedge clk) begin
    if (|context_read)
      read_high <= read_set[7];
  end

  assign teid_word0 = teid_word[0];
  assign teid_word1 = teid_word[1];
  assign context_word0 = read_high ? context_word[1] : context_word[0];
  assign context_word1 = read_high ? context_word[3] : context_word[2];

endmodule
