// L2 lookup: TEID compare in both ways, way choice and the merged context of that way
module gtpu_lane_lookup
  import gtpu_pkg::*;
(
  input  logic        is_sweep,
  input  logic        is_install,
  input  logic        is_read_counters,
  input  logic        sweep_way,
  input  logic [31:0] teid,
  input  logic [63:0] teid_word0,
  input  logic [63:0] teid_word1,
  input  logic [63:0] context_word0,
  input  logic [63:0] context_word1,
  input  logic [1:0]  newer_match,
  input  context_t    newer_context,
  input  logic [1:0]  landed_match,
  input  context_t    landed_context,
  input  logic        ahead_set_match,
  input  logic        ahead_session_valid,
  input  logic        ahead_way,
  input  logic        ahead_teid_valid,
  input  logic [31:0] ahead_teid,
  output logic        session_valid,
  output logic        found,
  output logic        set_full,
  output logic        way,
  output context_t    context_out,
  output logic        teid_valid,
  output logic [31:0] session_teid,
  output logic        loop_select
);

  teid_entry_t entry0;
  teid_entry_t entry1;
  logic        match0;
  logic        match1;
  context_t    merged0;
  context_t    merged1;

  assign entry0 = teid_entry_t'(teid_word0);
  assign entry1 = teid_entry_t'(teid_word1);
  assign match0 = entry0.valid && entry0.teid == teid;
  assign match1 = entry1.valid && entry1.teid == teid;
  assign found = match0 || match1;
  assign set_full = entry0.valid && entry1.valid && !found;

  // The token at L4 is newer than the write that landed on our read edge, and both are
  // newer than the macro word. The selects were registered at L1, so only the way choice
  // waits for the compare.
  always_comb begin
    merged0 = context_t'(context_word0[$bits(context_t)-1:0]);
    if (landed_match[0])
      merged0 = landed_context;
    if (newer_match[0])
      merged0 = newer_context;
    merged1 = context_t'(context_word1[$bits(context_t)-1:0]);
    if (landed_match[1])
      merged1 = landed_context;
    if (newer_match[1])
      merged1 = newer_context;
  end

  // way choice: a sweep names its session, an install takes the matching or first free way
  always_comb begin
    if (is_sweep) begin
      way = sweep_way;
      session_valid = 1'b1;
    end else if (is_install) begin
      way = !match0 && (match1 || (entry0.valid && !entry1.valid));
      session_valid = !set_full;
    end else if (is_read_counters) begin
      way = 1'b0;
      session_valid = 1'b0;
    end else begin
      way = match1 && !match0;
      session_valid = found;
    end
  end

  assign context_out = way ? merged1 : merged0;

  // A sweep takes the TEID of the way it visits, so that the token after it can tell
  // whether it is the same session without waiting for its own compare.
  always_comb begin
    if (is_sweep) begin
      teid_valid = sweep_way ? entry1.valid : entry0.valid;
      session_teid = sweep_way ? entry1.teid : entry0.teid;
    end else begin
      teid_valid = found;
      session_teid = teid;
    end
  end

  // Same session as the token now at L3, which becomes our loop source. The TEID table does
  // not change between the two, so equal TEIDs mean the same way, and the select comes
  // from registers only.
  always_comb begin
    loop_select = 1'b0;
    if (ahead_set_match && ahead_session_valid) begin
      if (is_sweep)
        loop_select = ahead_way == sweep_way;
      else if (!is_install && !is_read_counters)
        loop_select = ahead_teid_valid && ahead_teid == teid;
    end
  end

endmodule
