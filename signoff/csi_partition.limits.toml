# CSI tracker partition (one per component carrier), as the specification states it.
kind = "block"
kit = "asap7"

# Ceiling on synthesized cells: twice the planned 26,000 of one partition.
cells = 52000

# Static drop, 3% per rail at 1.25 times the workload's power, is 2.4% at the
# workload's power. The partition keeps 0.6% of it, the top 1.8%.
[limits]
ir_drop_pct = 0.6

# Partitions route on M1 to M6; the top owns M7, and M8 and M9 carry power only.
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Memories as the specification counts them: 3 mW per active 256x64, 2 mW per 128x64.
[power]
macro_mw = { fakeram_256x64 = 3.0, fakeregfile_128x64 = 2.0 }

# clk at 850 MHz; setup uncertainty 3% of the period, hold 8 ps.
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.0353]

# Scan shift and capture at 100 MHz.
[[timing.clock]]
name = ["clk"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# One subband in at most 1,600 cycles, and orthonormalization in at most 160.
[[goal]]
figure = "bench_subband_cycles"
max = 1600

[[goal]]
figure = "bench_ortho_cycles"
max = 160

# Outline fixed at RTL freeze by the 53% utilization: a die of 183.384 x 140.4 um.
[[goal]]
figure = "die_area_um2"
max = 25750
