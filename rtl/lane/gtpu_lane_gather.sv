// L5 handle gather: each slot's field of the session, then the released ones in order
module gtpu_lane_gather
  import gtpu_pkg::*;
(
  input  logic [REORDER_SLOTS-1:0][63:0]        words,
  input  logic [1:0]                            field,
  input  logic [0:MAX_HANDLES-1][SLOT_BITS-1:0] select,
  input  logic [0:MAX_HANDLES-1]                present,
  output logic [0:MAX_HANDLES-1][15:0]          handles
);

  logic [REORDER_SLOTS-1:0][15:0] slot_handle;

  for (genvar k = 0; k < REORDER_SLOTS; k++) begin : g_slot
    logic [63:0] word;

    assign word = words[k];
    assign slot_handle[k] = word[16*field +: 16];
  end

  for (genvar h = 0; h < MAX_HANDLES; h++) begin : g_handle
    assign handles[h] = present[h] ? slot_handle[select[h]] : 16'd0;
  end

endmodule
