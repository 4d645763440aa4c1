// Distribution of parsed descriptors and register commands to the four lanes.
// Descriptors wait in a FIFO and leave in order on one broadcast request bus with a valid
// per lane. Each lane has credits for its input FIFO, one spent per request and one
// returned per li_pop pulse. A pending register command goes first when its lane has a
// credit. A head descriptor whose lane has no credit holds up the descriptors behind it.
// A wake register per lane is high while a request for that lane waits here, so the
// lane's clock gate sees it from a register in the cycle the request is sent.
module gtpu_distribute
  import gtpu_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_open,
  input  logic        pd_valid,
  input  parsed_t     pd_data,
  input  logic        command_valid,
  input  op_t         command_op,
  input  logic [1:0]  command_lane,
  input  request_t    command_request,
  input  logic [3:0]  command_wake,
  output logic        command_sent,
  input  logic [3:0]  li_pop,
  output logic [3:0]  li_valid,
  output op_t         li_op,
  output request_t    li_data,
  output logic [3:0]  wake,
  output logic        descriptor_pop,
  output logic [31:0] parsed_count
);

  localparam int CREDIT_BITS = $clog2(LANE_FIFO_DEPTH + 1);
  localparam int STORED_BITS = $bits(parsed_t) - 2;
  localparam int QUEUED_BITS = $clog2(DEPTH + 1);

  logic [STORED_BITS-1:0] stored_head;
  parsed_t                head;
  logic                   head_valid;
  request_t               head_request;
  logic [CREDIT_BITS-1:0] credit [4];
  logic [3:0]             credit_left;
  logic                   command_go;
  logic                   packet_go;
  logic [3:0]             send;
  logic [3:0]             lane_push;
  logic [3:0]             lane_pop;
  logic [QUEUED_BITS-1:0] queued [4];

  // descriptor FIFO
  gtpu_fifo #(
    .WIDTH (STORED_BITS),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk        (clk),
    .rst        (rst),
    .push       (pd_valid),
    .push_data  (pd_data[$bits(parsed_t)-1:2]),
    .push_flags (1'b0),
    .pop        (packet_go),
    .head       (stored_head),
    .head_flags (),
    .not_empty  (head_valid),
    .count      ()
  );

  // offset[1:0] are not stored, because the parser counts the payload offset in 4-octet steps
  assign head = parsed_t'({stored_head, 2'b00});

  assign head_request.set = head.set;
  assign head_request.handle = head.handle;
  assign head_request.teid = head.teid;
  assign head_request.seq = head.seq;
  assign head_request.seq_valid = head.seq_valid;
  assign head_request.qfi = head.qfi;
  assign head_request.qfi_valid = head.qfi_valid;
  assign head_request.offset = head.offset;

  // choice of request
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      credit_left[lane] = credit[lane] != '0;
    end
  end

  assign command_go = core_open && command_valid && credit_left[command_lane];
  assign packet_go = core_open && head_valid && !command_go && credit_left[head.lane];
  assign command_sent = command_go;
  assign descriptor_pop = packet_go;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      send[lane] = (command_go && command_lane == 2'(lane))
                || (packet_go && head.lane == 2'(lane));
    end
  end

  // request bus
  always_ff @(posedge clk) begin
    if (rst) begin
      li_valid <= '0;
    end else begin
      li_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (command_go) begin
      li_op <= command_op;
      li_data <= command_request;
    end else if (packet_go) begin
      li_op <= OP_PACKET;
      li_data <= head_request;
    end
  end

  // lane wake requests
  // queued counts the descriptors of each lane in the FIFO. A request sent in this cycle
  // was queued or pushed, or was a command, in the last one, so wake is already high.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_push[lane] = pd_valid && pd_data.lane == 2'(lane);
      lane_pop[lane] = packet_go && head.lane == 2'(lane);
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (rst) begin
        queued[lane] <= '0;
        wake[lane] <= 1'b0;
      end else begin
        queued[lane] <= queued[lane] + QUEUED_BITS'(lane_push[lane]) - QUEUED_BITS'(lane_pop[lane]);
        wake[lane] <= queued[lane] != '0 || lane_push[lane] || command_wake[lane];
      end
    end
  end

  // credits
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (rst) begin
        credit[lane] <= CREDIT_BITS'(LANE_FIFO_DEPTH);
      end else begin
        credit[lane] <= credit[lane] - CREDIT_BITS'(send[lane]) + CREDIT_BITS'(li_pop[lane]);
      end
    end
  end

  // PARSED counter
  gtpu_event_counter u_parsed_counter (
    .clk         (clk),
    .rst         (rst),
    .event_pulse (packet_go),
    .count       (parsed_count)
  );

endmodule
