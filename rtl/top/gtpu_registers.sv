// AXI4-Lite register file on reg_clk.
// A write takes its address and data in any order, is carried out on the next reg_clk
// edge and then answered; a read is answered from the address as it is taken. Every
// ready and valid is a register. The readies stay low while either reset is asserted,
// while the lanes clear after a core reset, and while the response of a command cut off
// by a reg reset is still to come.
module gtpu_registers
  import gtpu_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        reg_closing,
  input  logic        core_open,
  input  logic [11:0] axil_awaddr,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic [11:0] axil_araddr,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic        command_start,
  output logic [2:0]  command,
  output logic [31:0] command_teid,
  output logic [14:0] command_argument,
  output logic        control_write,
  output logic        timeout_write,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        outstanding,
  input  logic        response_pending,
  input  logic [14:0] response_status,
  input  logic [31:0] response_low,
  input  logic [31:0] response_high,
  input  logic        aging_enable,
  input  logic [11:0] timeout,
  input  logic [31:0] parsed_count,
  input  logic [31:0] exception_count,
  input  logic [31:0] miss_diverted_count
);

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL = 10'h001;
  localparam logic [9:0] ADDRESS_TIMEOUT = 10'h002;
  localparam logic [9:0] ADDRESS_STATUS = 10'h003;
  localparam logic [9:0] ADDRESS_CMD_TEID = 10'h004;
  localparam logic [9:0] ADDRESS_CMD_ARG = 10'h005;
  localparam logic [9:0] ADDRESS_CMD = 10'h006;
  localparam logic [9:0] ADDRESS_CMD_STATUS = 10'h007;
  localparam logic [9:0] ADDRESS_RESULT_LO = 10'h008;
  localparam logic [9:0] ADDRESS_RESULT_HI = 10'h009;
  localparam logic [9:0] ADDRESS_HASH = 10'h00a;
  localparam logic [9:0] ADDRESS_PARSED = 10'h00c;
  localparam logic [9:0] ADDRESS_EXCEPTIONS = 10'h00d;
  localparam logic [9:0] ADDRESS_MISS_DIVERTED = 10'h00e;

  localparam logic [31:0] BLOCK_ID = 32'h4754_5055;

  logic        waiting;
  logic        orphan;
  logic        port_open;
  logic        address_held;
  logic        data_held;
  logic [9:0]  write_word;
  logic        write_unaligned;
  logic        write_now;
  logic        write_mapped;
  logic        teid_write;
  logic        argument_write;
  logic        completing;
  logic        command_reject;
  logic        write_error;
  logic        address_held_next;
  logic        data_held_next;
  logic        bvalid_next;
  logic        rvalid_next;
  logic        read_now;
  logic [31:0] read_value;
  logic        read_error;
  logic [15:0] command_status;
  logic [31:0] result_low;
  logic [31:0] result_high;
  logic [9:0]  hash;

  // port state
  // orphan: the core still waits for a command that a reg reset cut off
  assign orphan = outstanding && !waiting;
  assign port_open = !reg_closing && core_open && !orphan;

  // write channels
  assign write_now = address_held && data_held && !axil_bvalid && !reg_rst;
  assign address_held_next = (address_held && !write_now) || (axil_awvalid && axil_awready);
  assign data_held_next = (data_held && !write_now) || (axil_wvalid && axil_wready);
  assign bvalid_next = !reg_closing && (write_now || (axil_bvalid && !axil_bready));

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      axil_awready <= 1'b0;
      axil_wready <= 1'b0;
      axil_bvalid <= 1'b0;
    end else begin
      address_held <= address_held_next;
      data_held <= data_held_next;
      axil_awready <= port_open && !address_held_next && !bvalid_next;
      axil_wready <= port_open && !data_held_next && !bvalid_next;
      axil_bvalid <= bvalid_next;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (axil_awvalid && axil_awready) begin
      write_word <= axil_awaddr[11:2];
      write_unaligned <= axil_awaddr[1:0] != 2'd0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (axil_wvalid && axil_wready) begin
      write_data <= axil_wdata;
      write_strobe <= axil_wstrb;
    end
  end

  // write decode
  // An address that is not a multiple of four counts as unmapped.
  assign write_mapped = write_now && !write_unaligned;
  assign control_write = write_mapped && write_word == ADDRESS_CONTROL;
  assign timeout_write = write_mapped && write_word == ADDRESS_TIMEOUT;
  // A CMD write of operation 0 is malformed: it goes to no lane and completes at once with
  // REJECTED.
  assign command_start = write_mapped && write_word == ADDRESS_CMD
                      && !waiting && write_data[1:0] != 2'd0;
  assign command_reject = write_mapped && write_word == ADDRESS_CMD
                       && !waiting && write_data[1:0] == 2'd0;
  assign command = write_data[2:0];

  always_comb begin
    case (write_word)
      ADDRESS_CONTROL,
      ADDRESS_TIMEOUT,
      ADDRESS_CMD_TEID,
      ADDRESS_CMD_ARG: write_error = write_unaligned;
      ADDRESS_CMD: write_error = write_unaligned || waiting;
      default: write_error = 1'b1;
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      axil_bresp <= RESP_OKAY;
    end else if (write_now) begin
      axil_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

  // command registers
  // Resets sit inside the byte enables here and below, so that every byte of these
  // registers can be clock gated.
  assign teid_write = write_mapped && write_word == ADDRESS_CMD_TEID;
  assign argument_write = write_mapped && write_word == ADDRESS_CMD_ARG;

  always_ff @(posedge reg_clk) begin
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      if (reg_rst || (teid_write && write_strobe[byte_index])) begin
        command_teid[8*byte_index +: 8] <= reg_rst ? 8'd0 : write_data[8*byte_index +: 8];
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst || (argument_write && write_strobe[0])) begin
      command_argument[7:0] <= reg_rst ? 8'd0 : write_data[7:0];
    end
    if (reg_rst || (argument_write && write_strobe[1])) begin
      command_argument[14:8] <= reg_rst ? 7'd0 : write_data[14:8];
    end
  end

  // command completion
  // The response is taken on the reg_clk edge where response_pending is high. If the
  // core drops outstanding without one, a core reset cut the command off.
  assign completing = waiting && (response_pending || !outstanding);

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      waiting <= 1'b0;
    end else if (command_start) begin
      waiting <= 1'b1;
    end else if (completing) begin
      waiting <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst || command_start) begin
      command_status <= '0;
    end else if (command_reject) begin
      command_status <= {1'b1, 11'd0, STATUS_REJECTED};
    end else if (completing) begin
      command_status <= response_pending ? {1'b1, response_status} : {1'b1, 11'd0, STATUS_ABORTED};
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst || command_reject || completing) begin
      result_low <= reg_rst || command_reject || !response_pending ? 32'd0 : response_low;
      result_high <= reg_rst || command_reject || !response_pending ? 32'd0 : response_high;
    end
  end

  // read channel
  assign read_now = axil_arvalid && axil_arready;
  assign rvalid_next = !reg_closing && (read_now || (axil_rvalid && !axil_rready));
  assign hash = teid_hash(command_teid);

  always_comb begin
    read_error = 1'b0;
    case (axil_araddr[11:2])
      ADDRESS_ID: read_value = BLOCK_ID;
      ADDRESS_CONTROL: read_value = {31'd0, aging_enable};
      ADDRESS_TIMEOUT: read_value = {20'd0, timeout};
      ADDRESS_STATUS: read_value = {29'd0, orphan, !core_open, waiting};
      ADDRESS_CMD_TEID: read_value = command_teid;
      ADDRESS_CMD_ARG: read_value = {17'd0, command_argument};
      ADDRESS_CMD_STATUS: read_value = {command_status[15], 16'd0, command_status[14:0]};
      ADDRESS_RESULT_LO: read_value = result_low;
      ADDRESS_RESULT_HI: read_value = result_high;
      ADDRESS_HASH: read_value = {22'd0, hash};
      ADDRESS_PARSED: read_value = parsed_count;
      ADDRESS_EXCEPTIONS: read_value = exception_count;
      ADDRESS_MISS_DIVERTED: read_value = miss_diverted_count;
      default: begin
        read_value = 32'd0;
        read_error = 1'b1;
      end
    endcase
    if (axil_araddr[1:0] != 2'd0) begin
      read_value = 32'd0;
      read_error = 1'b1;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      axil_arready <= 1'b0;
      axil_rvalid <= 1'b0;
    end else begin
      axil_arready <= port_open && !rvalid_next;
      axil_rvalid <= rvalid_next;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (read_now) begin
      axil_rdata <= read_value;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      axil_rresp <= RESP_OKAY;
    end else if (read_now) begin
      axil_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

endmodule
