// Core-domain side of the register file: configuration, the register command and its
// response. reg_clk is core_clk with every other pulse removed, so values launched on
// reg_clk are taken here only on edges where reg_edge is high, exactly once each, and
// anything handed back to the reg domain changes only on those edges or is a level.
// The outstanding flag lives here, so a core reset clears it and the command ends ABORTED.
module gtpu_command
  import gtpu_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             reg_edge,
  input  logic             command_start,
  input  logic [2:0]       command,
  input  logic [31:0]      command_teid,
  input  logic [14:0]      command_argument,
  input  logic             control_write,
  input  logic             timeout_write,
  input  logic [31:0]      write_data,
  input  logic [3:0]       write_strobe,
  output logic             aging_enable,
  output logic [11:0]      timeout,
  output logic             request_valid,
  output op_t              request_op,
  output logic [1:0]       request_lane,
  output request_t         request,
  input  logic             request_sent,
  output logic [3:0]       request_wake,
  input  logic [3:0]       lr_valid,
  input  logic [3:0][31:0] lr_data,
  output logic             outstanding,
  output logic             response_pending,
  output logic [14:0]      response_status,
  output logic [31:0]      response_low,
  output logic [31:0]      response_high
);

  logic        start;
  logic [9:0]  start_hash;
  logic        start_counter_read;
  logic [1:0]  start_lane;
  logic [2:0]  held_command;
  logic [31:0] held_teid;
  logic [14:0] held_argument;
  logic [7:0]  held_set;
  logic [1:0]  held_lane;
  logic        counter_read;
  logic        crossing_valid;
  logic [31:0] crossing_data;
  logic        response_valid;
  logic [31:0] response_data;
  logic [1:0]  beat;

  // configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      aging_enable <= 1'b0;
    end else if (reg_edge && control_write && write_strobe[0]) begin
      aging_enable <= write_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || (reg_edge && timeout_write && write_strobe[0])) begin
      timeout[7:0] <= rst ? 8'hff : write_data[7:0];
    end
    if (rst || (reg_edge && timeout_write && write_strobe[1])) begin
      timeout[11:8] <= rst ? 4'hf : write_data[11:8];
    end
  end

  // command start
  // The lane is worked out from the register file's values as the command starts, so the
  // distribution can wake the lane's clock a cycle before the request may leave.
  assign start = reg_edge && command_start;
  assign start_hash = teid_hash(command_teid);
  assign start_counter_read = command[2] && command[1:0] == OP_READ;
  assign start_lane = start_counter_read ? command_argument[14:13] : start_hash[1:0];

  always_ff @(posedge clk) begin
    if (start) begin
      held_command <= command;
      held_teid <= command_teid;
      held_argument <= command_argument;
      held_set <= start_hash[9:2];
      held_lane <= start_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= 1'b0;
    end else if (start) begin
      outstanding <= 1'b1;
    end else if (reg_edge && response_pending) begin
      outstanding <= 1'b0;
    end
  end

  // lane request
  assign counter_read = held_command[2] && held_command[1:0] == OP_READ;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else if (start) begin
      request_valid <= 1'b1;
    end else if (request_sent) begin
      request_valid <= 1'b0;
    end
  end

  assign request_op = op_t'(held_command[1:0]);
  assign request_lane = held_lane;

  // lanes with a command waiting now or after this edge
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      request_wake[lane] = (start && start_lane == 2'(lane)) || (request_valid && held_lane == 2'(lane));
    end
  end

  always_comb begin
    request = '0;
    request.set = held_set;
    request.teid = held_teid;
    if (request_op == OP_INSTALL) begin
      request.qfi = held_argument[9:4];
      request.offset = {4'd0, held_argument[3:0]};
    end
    if (counter_read) begin
      request.offset = {5'b10000, held_argument[12:10]};
    end
  end

  // lane responses
  // Responses of lanes 1 and 3 are merged and registered at the central crossing. Only
  // one command is outstanding, and an idle lane drives zeros, so an OR merges them.
  always_ff @(posedge clk) begin
    if (rst) begin
      crossing_valid <= 1'b0;
    end else begin
      crossing_valid <= lr_valid[1] || lr_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    if (lr_valid[1] || lr_valid[3]) begin
      crossing_data <= lr_data[1] | lr_data[3];
    end
  end

  assign response_valid = outstanding && !response_pending
                       && (lr_valid[0] || lr_valid[2] || crossing_valid);
  assign response_data = lr_data[0] | lr_data[2] | (crossing_valid ? crossing_data : 32'd0);

  // response beats: status, result low, result high
  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= 2'd0;
    end else if (response_valid) begin
      beat <= beat == 2'd2 ? 2'd0 : beat + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (response_valid && beat == 2'd0) begin
      response_status <= response_data[14:0];
    end
    if (response_valid && beat == 2'd1) begin
      response_low <= response_data;
    end
    if (response_valid && beat == 2'd2) begin
      response_high <= response_data;
    end
  end

  // response_pending is high across one reg_clk edge, on which the reg domain takes the
  // response and this side clears outstanding.
  always_ff @(posedge clk) begin
    if (rst) begin
      response_pending <= 1'b0;
    end else if (response_valid && beat == 2'd2) begin
      response_pending <= 1'b1;
    end else if (reg_edge) begin
      response_pending <= 1'b0;
    end
  end

endmodule
