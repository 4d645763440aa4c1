# Session lane, flow constraints: functional timing with scan_en left free
set ::gtpu_scan_free 1
source constraints/gtpu_lane_func.sdc
