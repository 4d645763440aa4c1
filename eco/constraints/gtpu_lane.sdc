# Session lane, ECO constraints: functional timing at 1.0 GHz with scan_en left free
set ::gtpu_scan_free 1
source eco/constraints/gtpu_lane_func.sdc

# Fanout is held to 64 in the flow only, as in the base (select nets of 113 loads routed to
# 334 ps of slew against the 320 ps limit).
set_max_fanout 64 [current_design]
