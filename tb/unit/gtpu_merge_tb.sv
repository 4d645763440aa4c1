// Unit testbench of the egress merge: order, loss and the share of each lane
module gtpu_merge_tb;
  import gtpu_pkg::*;

  localparam int RECORDS = 400;

  logic              clk = 1'b0;
  logic              rst = 1'b1;
  logic [3:0]        le_valid;
  logic [3:0][127:0] le_data;
  logic [3:0]        le_ready;
  logic              exception_valid;
  logic [127:0]      exception_data;
  logic              exception_pop;
  logic              desc_tvalid;
  logic [127:0]      desc_tdata;
  logic              desc_tready;
  logic              exc_tvalid;
  logic [127:0]      exc_tdata;
  logic              exc_tready;
  logic              miss_diverted;

  gtpu_merge dut (
    .clk             (clk),
    .rst             (rst),
    .core_closing    (1'b0),
    .le_valid        (le_valid),
    .le_data         (le_data),
    .le_ready        (le_ready),
    .exception_valid (exception_valid),
    .exception_data  (exception_data),
    .exception_pop   (exception_pop),
    .desc_tvalid     (desc_tvalid),
    .desc_tdata      (desc_tdata),
    .desc_tready     (desc_tready),
    .exc_tvalid      (exc_tvalid),
    .exc_tdata       (exc_tdata),
    .exc_tready      (exc_tready),
    .miss_diverted   (miss_diverted)
  );

  always #1 clk = !clk;

  // run settings
  logic [3:0] active;
  int         miss_percent;
  int         desc_ready_percent;
  int         exc_ready_percent;
  int         exception_percent;

  // scoreboard
  int cycle;
  int errors;
  int sent [4];
  int received [4];
  int first_cycle [4];
  int last_cycle [4];
  int last_number [2][4];
  int exceptions_sent;
  int exceptions_received;

  function automatic logic [127:0] record(int lane, int number, bit miss);
    logic [127:0] value;
    value = '0;
    value[127:125] = miss ? KIND_MISS : KIND_FORWARD;
    value[115:114] = 2'(lane);
    value[31:0] = 32'(number);
    return value;
  endfunction

  function automatic void receive(logic [127:0] value, int stream);
    int lane;
    int number;
    number = int'(value[31:0]);
    if (value[127:125] == KIND_EXCEPTION) begin
      if (number != exceptions_received) begin
        errors++;
        $display("exception %0d out of order, %0d expected", number, exceptions_received);
      end
      exceptions_received++;
      return;
    end
    lane = int'(value[115:114]);
    if (number <= last_number[stream][lane]) begin
      errors++;
      $display("lane %0d record %0d after %0d on stream %0d", lane, number, last_number[stream][lane], stream);
    end
    last_number[stream][lane] = number;
    if (received[lane] == 0) begin
      first_cycle[lane] = cycle;
    end
    last_cycle[lane] = cycle;
    received[lane]++;
  endfunction

  // lanes send in the cycle after le_ready, as the partitions do
  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    for (int lane = 0; lane < 4; lane++) begin
      le_valid[lane] <= 1'b0;
      if (!rst && le_ready[lane] && active[lane] && sent[lane] < RECORDS) begin
        le_valid[lane] <= 1'b1;
        le_data[lane] <= record(lane, sent[lane], $urandom_range(99) < miss_percent);
        sent[lane] <= sent[lane] + 1;
      end
    end

    if (rst) begin
      exception_valid <= 1'b0;
    end else if (exception_pop || !exception_valid) begin
      exception_valid <= 1'b0;
      if ($urandom_range(99) < exception_percent && exceptions_sent < RECORDS) begin
        exception_valid <= 1'b1;
        exception_data <= {KIND_EXCEPTION, 93'd0, 32'(exceptions_sent)};
        exceptions_sent <= exceptions_sent + 1;
      end
    end

    if (!rst && desc_tvalid && desc_tready) begin
      receive(desc_tdata, 0);
    end
    if (!rst && exc_tvalid && exc_tready) begin
      receive(exc_tdata, 1);
    end
    desc_tready <= $urandom_range(99) < desc_ready_percent;
    exc_tready <= $urandom_range(99) < exc_ready_percent;
  end

  // One run. With both streams always ready and no misses, every active lane is backlogged,
  // so each must get an equal share of the descriptor stream, one record per cycle in all.
  task automatic run(string name, logic [3:0] lanes, int misses, int desc_ready, int exc_ready,
                     int exception_rate);
    int   share;
    real  spacing;
    rst = 1'b1;
    active = lanes;
    miss_percent = misses;
    desc_ready_percent = desc_ready;
    exc_ready_percent = exc_ready;
    exception_percent = exception_rate;
    for (int lane = 0; lane < 4; lane++) begin
      sent[lane] = 0;
      received[lane] = 0;
      last_number[0][lane] = -1;
      last_number[1][lane] = -1;
    end
    exceptions_sent = 0;
    exceptions_received = 0;
    repeat (10) @(posedge clk);
    rst = 1'b0;
    repeat (RECORDS * 40 + 200) @(posedge clk);

    share = $countones(lanes);
    $write("%-32s", name);
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes[lane]) begin
        spacing = real'(last_cycle[lane] - first_cycle[lane] + 1) / real'(received[lane]);
        $write(" lane %0d %.3f", lane, spacing);
        if (received[lane] != RECORDS) begin
          errors++;
          $write(" (lost %0d)", RECORDS - received[lane]);
        end
        if (misses == 0 && desc_ready == 100 && (spacing > share * 1.02 || spacing < share * 0.98)) begin
          errors++;
          $write(" (share)");
        end
      end
    end
    if (exceptions_received != exceptions_sent) begin
      errors++;
      $write(" (lost %0d exceptions)", exceptions_sent - exceptions_received);
    end
    $display("");
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    run("lane 0", 4'b0001, 0, 100, 100, 0);
    run("lane 2", 4'b0100, 0, 100, 100, 0);
    run("lane 1", 4'b0010, 0, 100, 100, 0);
    run("lanes 0 and 2", 4'b0101, 0, 100, 100, 0);
    run("lanes 0 and 1", 4'b0011, 0, 100, 100, 0);
    run("lanes 2 and 3", 4'b1100, 0, 100, 100, 0);
    run("lanes 0, 1 and 3", 4'b1011, 0, 100, 100, 0);
    run("lanes 0, 2 and 3", 4'b1101, 0, 100, 100, 0);
    run("all lanes", 4'b1111, 0, 100, 100, 0);
    run("all lanes, misses", 4'b1111, 30, 100, 100, 0);
    run("misses and exceptions", 4'b1111, 30, 100, 100, 50);
    run("random ready", 4'b1111, 30, 60, 40, 50);
    run("exception stream stalled", 4'b1111, 30, 70, 3, 50);
    run("lane 0, descriptors stalled", 4'b0001, 20, 10, 50, 20);
    if (errors == 0) begin
      $display("MERGE PASS");
    end else begin
      $display("MERGE FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
