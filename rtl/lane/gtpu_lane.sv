// Session lane partition: 512 sessions, TEID lookup, reorder window and release of held packets.
// Requests pass an input register and FIFO into the session pipeline, whose records leave
// through the release queue. After a core reset the lane clears both TEID ways and every
// context word before it admits anything.
module gtpu_lane
  import gtpu_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic [1:0]   lane_id,
  input  logic         cfg_aging_en,
  input  logic [11:0]  cfg_timeout,
  input  logic         li_valid,
  input  logic [1:0]   li_op,
  input  logic [87:0]  li_data,
  output logic         li_pop,
  output logic         le_valid,
  output logic [127:0] le_data,
  input  logic         le_ready,
  output logic         lr_valid,
  output logic [31:0]  lr_data,
  output logic         busy,
  output logic         ready,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  localparam int QUEUE_DEPTH = 8;
  localparam int TICK_BITS = $clog2(TICK_CYCLES);

  logic                           aging_enable;
  logic [11:0]                    timeout;
  logic                           clearing;
  logic [7:0]                     clear_set;
  logic [TICK_BITS-1:0]           tick_cycle;
  logic [HOLD_TIME_BITS-1:0]      tick;

  logic                           candidate_valid;
  logic [1:0]                     candidate_op;
  logic [87:0]                    candidate_data;
  logic                           take;
  logic                           input_occupied;

  logic                           teid_read;
  logic [1:0]                     context_read;
  logic [7:0]                     read_set;
  logic [63:0]                    teid_word0;
  logic [63:0]                    teid_word1;
  logic [63:0]                    context_word0;
  logic [63:0]                    context_word1;
  logic                           write_way;
  logic [7:0]                     write_set;
  logic                           teid_write;
  logic [63:0]                    teid_write_word;
  logic                           context_write;
  logic [63:0]                    context_write_word;

  logic                           handle_read;
  logic                           handle_write;
  logic [6:0]                     handle_address;
  logic [1:0]                     handle_field;
  logic [SLOT_BITS-1:0]           handle_slot;
  logic [15:0]                    handle_value;
  logic [REORDER_SLOTS-1:0][63:0] handle_words;

  logic [$clog2(QUEUE_DEPTH):0]   queue_fill;
  logic                           queue_write;
  logic                           two_records;
  logic [127:0]                   first_record;
  logic [127:0]                   second_record;

  logic [7:0][2:0]                counter_increment;
  logic [2:0]                     counter_pair;
  logic [63:0]                    counter_value;
  logic                           response_load;
  logic [31:0]                    response_status;
  logic [63:0]                    response_result;
  logic                           response_pending;

  logic                           pipeline_active;
  logic                           holding;

  // configuration registers
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      aging_enable <= 1'b0;
      timeout <= 12'hFFF;
    end else begin
      aging_enable <= cfg_aging_en;
      timeout <= cfg_timeout;
    end
  end

  // Clear both TEID ways and the context of both ways, one set per cycle.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      clearing <= 1'b1;
      clear_set <= '0;
    end else if (clearing) begin
      clear_set <= clear_set + 1'b1;
      if (clear_set == 8'hFF)
        clearing <= 1'b0;
    end
  end

  // tick of TICK_CYCLES cycles
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      tick_cycle <= '0;
      tick <= '0;
    end else begin
      tick_cycle <= tick_cycle + 1'b1;
      if (tick_cycle == '1)
        tick <= tick + 1'b1;
    end
  end

  gtpu_lane_input u_input (
    .clk             (core_clk),
    .rst             (core_rst),
    .li_valid        (li_valid),
    .li_op           (li_op),
    .li_data         (li_data),
    .take            (take),
    .candidate_valid (candidate_valid),
    .candidate_op    (candidate_op),
    .candidate_data  (candidate_data),
    .li_pop          (li_pop),
    .occupied        (input_occupied)
  );

  gtpu_lane_pipeline #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_pipeline (
    .clk                (core_clk),
    .rst                (core_rst),
    .lane_id            (lane_id),
    .enabled            (!clearing),
    .aging_enable       (aging_enable),
    .timeout            (timeout),
    .tick               (tick),
    .candidate_valid    (candidate_valid),
    .candidate_op       (candidate_op),
    .candidate_data     (candidate_data),
    .take               (take),
    .teid_read          (teid_read),
    .context_read       (context_read),
    .read_set           (read_set),
    .teid_word0         (teid_word0),
    .teid_word1         (teid_word1),
    .context_word0      (context_word0),
    .context_word1      (context_word1),
    .write_way          (write_way),
    .write_set          (write_set),
    .teid_write         (teid_write),
    .teid_write_word    (teid_write_word),
    .context_write      (context_write),
    .context_write_word (context_write_word),
    .handle_read        (handle_read),
    .handle_write       (handle_write),
    .handle_address     (handle_address),
    .handle_field       (handle_field),
    .handle_slot        (handle_slot),
    .handle_value       (handle_value),
    .handle_words       (handle_words),
    .queue_fill         (queue_fill),
    .queue_write        (queue_write),
    .two_records        (two_records),
    .first_record       (first_record),
    .second_record      (second_record),
    .counter_increment  (counter_increment),
    .counter_pair       (counter_pair),
    .counter_value      (counter_value),
    .response_load      (response_load),
    .response_status    (response_status),
    .response_result    (response_result),
    .active             (pipeline_active),
    .holding            (holding)
  );

  gtpu_lane_session_tables u_tables (
    .clk                (core_clk),
    .clearing           (clearing),
    .clear_set          (clear_set),
    .teid_read          (teid_read),
    .context_read       (context_read),
    .read_set           (read_set),
    .write_way          (write_way),
    .write_set          (write_set),
    .teid_write         (teid_write),
    .teid_write_word    (teid_write_word),
    .context_write      (context_write),
    .context_write_word (context_write_word),
    .teid_word0         (teid_word0),
    .teid_word1         (teid_word1),
    .context_word0      (context_word0),
    .context_word1      (context_word1)
  );

  gtpu_lane_handle_store u_handles (
    .clk     (core_clk),
    .read    (handle_read),
    .write   (handle_write),
    .address (handle_address),
    .field   (handle_field),
    .slot    (handle_slot),
    .handle  (handle_value),
    .words   (handle_words)
  );

  gtpu_lane_release_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk           (core_clk),
    .rst           (core_rst),
    .write         (queue_write),
    .two_records   (two_records),
    .first_record  (first_record),
    .second_record (second_record),
    .fill          (queue_fill),
    .le_ready      (le_ready),
    .le_valid      (le_valid),
    .le_data       (le_data)
  );

  gtpu_lane_counters u_counters (
    .clk        (core_clk),
    .clearing   (clearing),
    .increment  (counter_increment),
    .pair       (counter_pair),
    .pair_value (counter_value)
  );

  gtpu_lane_response u_response (
    .clk         (core_clk),
    .rst         (core_rst),
    .load        (response_load),
    .status_beat (response_status),
    .result      (response_result),
    .lr_valid    (lr_valid),
    .lr_data     (lr_data),
    .pending     (response_pending)
  );

  // status
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      busy <= 1'b1;
      ready <= 1'b0;
    end else begin
      busy <= clearing || input_occupied || li_pop || pipeline_active || queue_fill != '0
           || le_valid || response_pending || holding;
      ready <= !clearing;
    end
  end

  // The flow stitches the scan chains.
  assign scan_out = '0;

endmodule
