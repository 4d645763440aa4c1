# Ammonite-GTPU parser partition: targets from the partition hand-off sheet
kind = "block"
kit = "asap7"

# planned size is 20,000 cells; this is a ceiling at twice that
cells = 40000

# 1% of the 3% per rail falls inside the partition
[limits]
ir_drop_pct = 1.0

# partitions route up to M6
[routing]
top_layer = "M6"

# clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0417
uncertainty_ns = [0.008, 0.0313]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# one packet every two cycles
[[goal]]
figure = "bench_cycles_per_packet"
max = 2.0

# outline at RTL freeze: 52% utilization, square (6,826.1 um2 routed), within 2%
[[goal]]
figure = "die_area_um2"
min = 6690
max = 6960
