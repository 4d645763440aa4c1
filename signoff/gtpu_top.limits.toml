# Ammonite-GTPU top level: targets from the partition hand-off sheet
kind = "block"
kit = "asap7"

# planned size of the top's own logic is 11,000 cells; this is a ceiling at twice that
cells = 22000

# 3% per rail in all, shared as 2% in the top and 1% inside each partition
[limits]
ir_drop_pct = 2.0

# the top routes up to M7, M8 and M9 belong to the chip
[routing]
top_layer = "M7"

# clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0417
uncertainty_ns = [0.008, 0.0313]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 2.0834
uncertainty_ns = [0.008, 0.0625]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# ingress header stream, west edge
[[timing.port]]
name = ["hdr_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# egress descriptor stream, east edge
[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# exception stream to the control-plane path, east edge
[[timing.port]]
name = ["exc_*"]
modes = ["func"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]

# AXI4-Lite on reg_clk, south edge
[[timing.port]]
name = ["axil_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# phase of reg_clk for the register master, south edge
[[timing.port]]
name = ["reg_clk_phase"]
modes = ["func"]
output_pct = [0.0, 50.0]

# anything else in functional mode, scan outputs among them
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# scan shift at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads at every port, clocks too
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# one packet every two cycles into the block
[[goal]]
figure = "bench_cycles_per_packet"
max = 2.0

# outline at RTL freeze: 2:1 around the partitions with channels of at most 12 um (99,475.8 um2 routed), within 2%
[[goal]]
figure = "die_area_um2"
min = 97490
max = 101460
