// Held packet handles: one regfile per reorder slot, word s[8:2], 16-bit field s[1:0]
module gtpu_lane_handle_store
  import gtpu_pkg::*;
(
  input  logic                           clk,
  input  logic                           read,
  input  logic                           write,
  input  logic [6:0]                     address,
  input  logic [1:0]                     field,
  input  logic [SLOT_BITS-1:0]           slot,
  input  logic [15:0]                    handle,
  output logic [REORDER_SLOTS-1:0][63:0] words
);

  logic [63:0] field_mask;

  assign field_mask = 64'hFFFF << (16 * field);

  for (genvar k = 0; k < REORDER_SLOTS; k++) begin : g_slot
    gtpu_regfile_128x64 u_handles (
      .clk           (clk),
      .read_enable   (read),
      .read_address  (address),
      .read_data     (words[k]),
      .write_enable  (write && slot == SLOT_BITS'(k)),
      .write_address (address),
      .write_data    ({4{handle}}),
      .write_mask    (field_mask)
    );
  end

endmodule
