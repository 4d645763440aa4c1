// Header stream admission: hdr_tready and the record space it reserves.
// The parser never stalls, so each packet claims a place in both the descriptor FIFO
// and the exception FIFO when its last beat is taken, because either can receive its
// record. A claim becomes an entry when the record arrives and is freed when the entry
// leaves. hdr_tready is high only when one more packet could still be claimed.
module gtpu_ingress #(
  parameter int DESCRIPTOR_DEPTH = 8,
  parameter int EXCEPTION_DEPTH = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic core_open,
  input  logic hdr_tvalid,
  input  logic hdr_tlast,
  output logic hdr_tready,
  input  logic parser_open,
  input  logic parser_awake,
  input  logic descriptor_push,
  input  logic descriptor_pop,
  input  logic exception_push,
  input  logic exception_pop
);

  localparam int CLAIM_BITS = $clog2(DESCRIPTOR_DEPTH + EXCEPTION_DEPTH + 1) + 1;

  logic                  second_beat;
  logic                  accept;
  logic                  last_beat;
  logic [CLAIM_BITS-1:0] descriptor_claim;
  logic [CLAIM_BITS-1:0] exception_claim;
  logic [CLAIM_BITS-1:0] descriptor_base;
  logic [CLAIM_BITS-1:0] exception_base;

  // Only the last steps of the claim and ready logic see hdr_tvalid, which arrives late
  // at the west edge. The kept signals below are formed from registers alone and stop
  // synthesis from pulling hdr_tvalid deeper into the logic.
  (* keep *) logic room_now;
  (* keep *) logic room_after_beat;
  (* keep *) logic take_last_beat;
  (* keep *) logic stay_awake;
  (* keep *) logic [CLAIM_BITS-1:0] descriptor_plus;
  (* keep *) logic [CLAIM_BITS-1:0] exception_plus;

  // packet framing
  // A beat with hdr_tlast where a first beat is due is the tail of a packet cut by a core
  // reset, and the parser drops it without a record.
  assign accept = hdr_tvalid && hdr_tready;
  assign take_last_beat = hdr_tready && second_beat;
  assign last_beat = hdr_tvalid && take_last_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      second_beat <= 1'b0;
    end else if (accept) begin
      second_beat <= !second_beat && !hdr_tlast;
    end
  end

  // claims
  // The exception events come from the east strip through a register at each end, so
  // they are two cycles late, which only overstates the claims.
  assign descriptor_base = descriptor_claim
                         - CLAIM_BITS'(exception_push)
                         - CLAIM_BITS'(descriptor_pop);
  assign exception_base = exception_claim
                        - CLAIM_BITS'(descriptor_push)
                        - CLAIM_BITS'(exception_pop);
  assign descriptor_plus = descriptor_base + 1'b1;
  assign exception_plus = exception_base + 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      descriptor_claim <= '0;
      exception_claim <= '0;
    end else if (last_beat) begin
      descriptor_claim <= descriptor_plus;
      exception_claim <= exception_plus;
    end else begin
      descriptor_claim <= descriptor_base;
      exception_claim <= exception_base;
    end
  end

  // ready register
  // hdr_tready stays high only while one more packet could be claimed after this edge.
  assign room_now = core_open
                 && parser_open
                 && descriptor_base < CLAIM_BITS'(DESCRIPTOR_DEPTH)
                 && exception_base < CLAIM_BITS'(EXCEPTION_DEPTH);
  assign room_after_beat = core_open
                        && parser_open
                        && descriptor_base < CLAIM_BITS'(DESCRIPTOR_DEPTH - 1)
                        && exception_base < CLAIM_BITS'(EXCEPTION_DEPTH - 1);
  assign stay_awake = parser_awake;

  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_tready <= 1'b0;
    end else if (hdr_tvalid) begin
      hdr_tready <= take_last_beat ? room_after_beat : room_now;
    end else begin
      hdr_tready <= stay_awake && room_now;
    end
  end

endmodule
