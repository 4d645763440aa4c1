// Ammonite-GTPU top level: clocks, resets, distribution, merge and register file around
// the parser and the four session lanes.
// reg_clk is the output of u_reg_clk_gate, which passes every other core_clk pulse. Each
// partition runs on its own gate, held open while it is busy, while requests to it wait or
// are in flight, and throughout a core reset and the lanes' clear that follows.
module gtpu_top
  import gtpu_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_rst_n,

  input  logic [511:0] hdr_tdata,
  input  logic [31:0]  hdr_tuser,
  input  logic         hdr_tlast,
  input  logic         hdr_tvalid,
  output logic         hdr_tready,

  output logic [127:0] desc_tdata,
  output logic         desc_tvalid,
  input  logic         desc_tready,

  output logic [127:0] exc_tdata,
  output logic         exc_tvalid,
  input  logic         exc_tready,

  input  logic [11:0]  axil_awaddr,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  output logic [1:0]   axil_bresp,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  input  logic [11:0]  axil_araddr,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         axil_rvalid,
  input  logic         axil_rready,

  output logic         reg_clk_phase,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  localparam int DESCRIPTOR_DEPTH = 8;
  localparam int EXCEPTION_DEPTH = 8;
  localparam int RECORD_DEPTH = 3;
  localparam int CROSSING_CREDITS = 5;

  // clocks and resets
  logic       reg_clk;
  logic       reg_clk_enable;
  logic       core_closing;
  logic       core_open;
  logic       top_rst;
  logic       east_rst;
  logic       parser_rst;
  logic [3:0] lane_rst;
  logic       reg_closing;
  logic       reg_rst;
  logic       parser_clk;
  logic [3:0] lane_clk;
  logic       parser_open;
  logic       parser_awake;
  logic [3:0] lane_open;

  // parser
  logic              pd_valid;
  parsed_t           pd_data;
  logic              pe_valid;
  logic [63:0]       pe_data;
  logic              parser_busy;

  // lanes
  logic [3:0]        li_valid;
  op_t               li_op;
  request_t          li_data;
  logic [3:0]        li_pop;
  logic [3:0]        le_valid;
  logic [3:0][127:0] le_data;
  logic [3:0]        le_ready;
  logic [3:0]        lr_valid;
  logic [3:0][31:0]  lr_data;
  logic [3:0]        lane_busy;
  logic [3:0]        lane_ready;
  logic              aging_enable;
  logic [11:0]       timeout;

  // distribution and merge
  logic [3:0]        lane_wake;
  logic              descriptor_pop;
  logic              exception_valid;
  logic [127:0]      exception_data;
  logic              exception_pop;
  logic              exception_pushed;
  logic              exception_popped;
  logic              miss_diverted;
  logic              exception_push_west;
  logic              exception_pop_west;
  logic              miss_diverted_west;
  logic [31:0]       parsed_count;
  logic [31:0]       exception_count;
  logic [31:0]       miss_diverted_count;

  // register command
  logic              command_start;
  logic [2:0]        command;
  logic [31:0]       command_teid;
  logic [14:0]       command_argument;
  logic              control_write;
  logic              timeout_write;
  logic [31:0]       write_data;
  logic [3:0]        write_strobe;
  logic              request_valid;
  op_t               request_op;
  logic [1:0]        request_lane;
  request_t          request;
  logic              request_sent;
  logic [3:0]        request_wake;
  logic              outstanding;
  logic              response_pending;
  logic [14:0]       response_status;
  logic [31:0]       response_low;
  logic [31:0]       response_high;

  // resets and reg_clk divider
  gtpu_reset_control u_reset_control (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .reg_rst_n      (reg_rst_n),
    .test_mode      (test_mode),
    .lane_ready     (lane_ready),
    .core_closing   (core_closing),
    .core_open      (core_open),
    .top_rst        (top_rst),
    .east_rst       (east_rst),
    .parser_rst     (parser_rst),
    .lane_rst       (lane_rst),
    .reg_clk_enable (reg_clk_enable),
    .reg_closing    (reg_closing),
    .reg_rst        (reg_rst)
  );

  assign reg_clk_phase = reg_clk_enable;

  gtpu_clock_gate u_reg_clk_gate (
    .clk         (core_clk),
    .enable      (reg_clk_enable),
    .test_enable (scan_en),
    .gated_clk   (reg_clk)
  );

  // partition clock gates
  gtpu_gate_control u_parser_gate_control (
    .clk        (core_clk),
    .force_open (!core_open),
    .busy       (parser_busy),
    .request    (hdr_tvalid),
    .awake      (parser_awake),
    .open       (parser_open)
  );

  gtpu_clock_gate u_parser_clock_gate (
    .clk         (core_clk),
    .enable      (parser_open),
    .test_enable (scan_en),
    .gated_clk   (parser_clk)
  );

  gtpu_gate_control u_lane0_gate_control (
    .clk        (core_clk),
    .force_open (!core_open),
    .busy       (lane_busy[0]),
    .request    (lane_wake[0]),
    .awake      (),
    .open       (lane_open[0])
  );

  gtpu_clock_gate u_lane0_clock_gate (
    .clk         (core_clk),
    .enable      (lane_open[0]),
    .test_enable (scan_en),
    .gated_clk   (lane_clk[0])
  );

  gtpu_gate_control u_lane1_gate_control (
    .clk        (core_clk),
    .force_open (!core_open),
    .busy       (lane_busy[1]),
    .request    (lane_wake[1]),
    .awake      (),
    .open       (lane_open[1])
  );

  gtpu_clock_gate u_lane1_clock_gate (
    .clk         (core_clk),
    .enable      (lane_open[1]),
    .test_enable (scan_en),
    .gated_clk   (lane_clk[1])
  );

  gtpu_gate_control u_lane2_gate_control (
    .clk        (core_clk),
    .force_open (!core_open),
    .busy       (lane_busy[2]),
    .request    (lane_wake[2]),
    .awake      (),
    .open       (lane_open[2])
  );

  gtpu_clock_gate u_lane2_clock_gate (
    .clk         (core_clk),
    .enable      (lane_open[2]),
    .test_enable (scan_en),
    .gated_clk   (lane_clk[2])
  );

  gtpu_gate_control u_lane3_gate_control (
    .clk        (core_clk),
    .force_open (!core_open),
    .busy       (lane_busy[3]),
    .request    (lane_wake[3]),
    .awake      (),
    .open       (lane_open[3])
  );

  gtpu_clock_gate u_lane3_clock_gate (
    .clk         (core_clk),
    .enable      (lane_open[3]),
    .test_enable (scan_en),
    .gated_clk   (lane_clk[3])
  );

  // header admission
  gtpu_ingress #(
    .DESCRIPTOR_DEPTH (DESCRIPTOR_DEPTH),
    .EXCEPTION_DEPTH  (EXCEPTION_DEPTH)
  ) u_ingress (
    .clk             (core_clk),
    .rst             (top_rst),
    .core_open       (core_open),
    .hdr_tvalid      (hdr_tvalid),
    .hdr_tlast       (hdr_tlast),
    .hdr_tready      (hdr_tready),
    .parser_open     (parser_open),
    .parser_awake    (parser_awake),
    .descriptor_push (pd_valid),
    .descriptor_pop  (descriptor_pop),
    .exception_push  (exception_push_west),
    .exception_pop   (exception_pop_west)
  );

  // parser
  gtpu_parser u_parser (
    .core_clk   (parser_clk),
    .core_rst   (parser_rst),
    .hdr_tdata  (hdr_tdata),
    .hdr_tuser  (hdr_tuser),
    .hdr_tlast  (hdr_tlast),
    .hdr_tvalid (hdr_tvalid),
    .hdr_accept (hdr_tready),
    .pd_valid   (pd_valid),
    .pd_data    (pd_data),
    .pe_valid   (pe_valid),
    .pe_data    (pe_data),
    .busy       (parser_busy),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0])
  );

  // distribution
  gtpu_distribute #(
    .DEPTH (DESCRIPTOR_DEPTH)
  ) u_distribute (
    .clk             (core_clk),
    .rst             (top_rst),
    .core_open       (core_open),
    .pd_valid        (pd_valid),
    .pd_data         (pd_data),
    .command_valid   (request_valid),
    .command_op      (request_op),
    .command_lane    (request_lane),
    .command_request (request),
    .command_wake    (request_wake),
    .command_sent    (request_sent),
    .li_pop          (li_pop),
    .li_valid        (li_valid),
    .li_op           (li_op),
    .li_data         (li_data),
    .wake            (lane_wake),
    .descriptor_pop  (descriptor_pop),
    .parsed_count    (parsed_count)
  );

  // lanes
  gtpu_lane u_lane0 (
    .core_clk     (lane_clk[0]),
    .core_rst     (lane_rst[0]),
    .lane_id      (2'd0),
    .cfg_aging_en (aging_enable),
    .cfg_timeout  (timeout),
    .li_valid     (li_valid[0]),
    .li_op        (li_op),
    .li_data      (li_data),
    .li_pop       (li_pop[0]),
    .le_valid     (le_valid[0]),
    .le_data      (le_data[0]),
    .le_ready     (le_ready[0]),
    .lr_valid     (lr_valid[0]),
    .lr_data      (lr_data[0]),
    .busy         (lane_busy[0]),
    .ready        (lane_ready[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:2]),
    .scan_out     (scan_out[3:2])
  );

  gtpu_lane u_lane1 (
    .core_clk     (lane_clk[1]),
    .core_rst     (lane_rst[1]),
    .lane_id      (2'd1),
    .cfg_aging_en (aging_enable),
    .cfg_timeout  (timeout),
    .li_valid     (li_valid[1]),
    .li_op        (li_op),
    .li_data      (li_data),
    .li_pop       (li_pop[1]),
    .le_valid     (le_valid[1]),
    .le_data      (le_data[1]),
    .le_ready     (le_ready[1]),
    .lr_valid     (lr_valid[1]),
    .lr_data      (lr_data[1]),
    .busy         (lane_busy[1]),
    .ready        (lane_ready[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5:4]),
    .scan_out     (scan_out[5:4])
  );

  gtpu_lane u_lane2 (
    .core_clk     (lane_clk[2]),
    .core_rst     (lane_rst[2]),
    .lane_id      (2'd2),
    .cfg_aging_en (aging_enable),
    .cfg_timeout  (timeout),
    .li_valid     (li_valid[2]),
    .li_op        (li_op),
    .li_data      (li_data),
    .li_pop       (li_pop[2]),
    .le_valid     (le_valid[2]),
    .le_data      (le_data[2]),
    .le_ready     (le_ready[2]),
    .lr_valid     (lr_valid[2]),
    .lr_data      (lr_data[2]),
    .busy         (lane_busy[2]),
    .ready        (lane_ready[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:6]),
    .scan_out     (scan_out[7:6])
  );

  gtpu_lane u_lane3 (
    .core_clk     (lane_clk[3]),
    .core_rst     (lane_rst[3]),
    .lane_id      (2'd3),
    .cfg_aging_en (aging_enable),
    .cfg_timeout  (timeout),
    .li_valid     (li_valid[3]),
    .li_op        (li_op),
    .li_data      (li_data),
    .li_pop       (li_pop[3]),
    .le_valid     (le_valid[3]),
    .le_data      (le_data[3]),
    .le_ready     (le_ready[3]),
    .lr_valid     (lr_valid[3]),
    .lr_data      (lr_data[3]),
    .busy         (lane_busy[3]),
    .ready        (lane_ready[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[9:8]),
    .scan_out     (scan_out[9:8])
  );

  // parser exceptions
  gtpu_exception #(
    .DEPTH (EXCEPTION_DEPTH)
  ) u_exception (
    .clk             (core_clk),
    .rst             (east_rst),
    .pe_valid        (pe_valid),
    .pe_data         (pe_data),
    .pop             (exception_pop),
    .head_valid      (exception_valid),
    .head_data       (exception_data),
    .pushed          (exception_pushed),
    .popped          (exception_popped)
  );

  // egress merge
  gtpu_merge #(
    .DEPTH   (RECORD_DEPTH),
    .CREDITS (CROSSING_CREDITS)
  ) u_merge (
    .clk                 (core_clk),
    .rst                 (east_rst),
    .core_closing        (core_closing),
    .le_valid            (le_valid),
    .le_data             (le_data),
    .le_ready            (le_ready),
    .exception_valid     (exception_valid),
    .exception_data      (exception_data),
    .exception_pop       (exception_pop),
    .desc_tvalid         (desc_tvalid),
    .desc_tdata          (desc_tdata),
    .desc_tready         (desc_tready),
    .exc_tvalid          (exc_tvalid),
    .exc_tdata           (exc_tdata),
    .exc_tready          (exc_tready),
    .miss_diverted       (miss_diverted)
  );

  // east strip events
  // Each event leaves the east strip from a register and is registered again here, so
  // the wire across the die has no logic at either end.
  always_ff @(posedge core_clk) begin
    if (top_rst) begin
      exception_push_west <= 1'b0;
      exception_pop_west <= 1'b0;
      miss_diverted_west <= 1'b0;
    end else begin
      exception_push_west <= exception_pushed;
      exception_pop_west <= exception_popped;
      miss_diverted_west <= miss_diverted;
    end
  end

  gtpu_event_counter u_exception_counter (
    .clk         (core_clk),
    .rst         (top_rst),
    .event_pulse (exception_push_west),
    .count       (exception_count)
  );

  gtpu_event_counter u_miss_diverted_counter (
    .clk         (core_clk),
    .rst         (top_rst),
    .event_pulse (miss_diverted_west),
    .count       (miss_diverted_count)
  );

  // register command, core side
  gtpu_command u_command (
    .clk              (core_clk),
    .rst              (top_rst),
    .reg_edge         (reg_clk_enable),
    .command_start    (command_start),
    .command          (command),
    .command_teid     (command_teid),
    .command_argument (command_argument),
    .control_write    (control_write),
    .timeout_write    (timeout_write),
    .write_data       (write_data),
    .write_strobe     (write_strobe),
    .aging_enable     (aging_enable),
    .timeout          (timeout),
    .request_valid    (request_valid),
    .request_op       (request_op),
    .request_lane     (request_lane),
    .request          (request),
    .request_sent     (request_sent),
    .request_wake     (request_wake),
    .lr_valid         (lr_valid),
    .lr_data          (lr_data),
    .outstanding      (outstanding),
    .response_pending (response_pending),
    .response_status  (response_status),
    .response_low     (response_low),
    .response_high    (response_high)
  );

  // register file
  gtpu_registers u_registers (
    .reg_clk             (reg_clk),
    .reg_rst             (reg_rst),
    .reg_closing         (reg_closing),
    .core_open           (core_open),
    .axil_awaddr         (axil_awaddr),
    .axil_awvalid        (axil_awvalid),
    .axil_awready        (axil_awready),
    .axil_wdata          (axil_wdata),
    .axil_wstrb          (axil_wstrb),
    .axil_wvalid         (axil_wvalid),
    .axil_wready         (axil_wready),
    .axil_bresp          (axil_bresp),
    .axil_bvalid         (axil_bvalid),
    .axil_bready         (axil_bready),
    .axil_araddr         (axil_araddr),
    .axil_arvalid        (axil_arvalid),
    .axil_arready        (axil_arready),
    .axil_rdata          (axil_rdata),
    .axil_rresp          (axil_rresp),
    .axil_rvalid         (axil_rvalid),
    .axil_rready         (axil_rready),
    .command_start       (command_start),
    .command             (command),
    .command_teid        (command_teid),
    .command_argument    (command_argument),
    .control_write       (control_write),
    .timeout_write       (timeout_write),
    .write_data          (write_data),
    .write_strobe        (write_strobe),
    .outstanding         (outstanding),
    .response_pending    (response_pending),
    .response_status     (response_status),
    .response_low        (response_low),
    .response_high       (response_high),
    .aging_enable        (aging_enable),
    .timeout             (timeout),
    .parsed_count        (parsed_count),
    .exception_count     (exception_count),
    .miss_diverted_count (miss_diverted_count)
  );

  // top scan chains, stitched by the flow
  assign scan_out[11:10] = 2'b00;

endmodule
