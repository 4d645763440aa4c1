// Released slots in sequence order, worked out at L4 so that L5 only selects handles
module gtpu_lane_release_order
  import gtpu_pkg::*;
(
  input  logic [REORDER_SLOTS-1:0]              mask,
  input  logic [SLOT_BITS-1:0]                  base,
  output logic [0:MAX_HANDLES-1][SLOT_BITS-1:0] select,
  output logic [0:MAX_HANDLES-1]                present,
  output logic [2:0]                            count
);

  logic [SLOT_BITS-1:0] slot;

  // Walk the offsets after the expected slot and give each released slot the next position.
  always_comb begin
    select = '0;
    present = '0;
    count = '0;
    for (int j = 1; j < REORDER_SLOTS; j++) begin
      slot = base + SLOT_BITS'(j);
      for (int h = 0; h < MAX_HANDLES; h++) begin
        if (mask[slot] && count == 3'(h)) begin
          select[h] = slot;
          present[h] = 1'b1;
        end
      end
      count = count + 3'(mask[slot]);
    end
  end

endmodule
