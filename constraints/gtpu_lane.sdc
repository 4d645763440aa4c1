# Session lane, flow constraints: functional timing with scan_en left free
set ::gtpu_scan_free 1
source constraints/gtpu_lane_func.sdc

# Fanout is held to 64 in the flow only. Select nets of 113 loads, which placement estimated at
# 80 ps, came out at 334 ps of slew on M2 and M3 once routed, against the 320 ps limit.
set_max_fanout 64 [current_design]
