# CSI tracker top level, as the specification states it.
kind = "block"
kit = "asap7"

# Ceiling on the top's own synthesized cells: twice the planned 16,000.
cells = 32000

# Static drop, 3% per rail at 1.25 times the workload's power, is 2.4% at the
# workload's power. The top keeps 1.8% of it, each partition 0.6%.
[limits]
ir_drop_pct = 1.8

# The top routes signals on M1 to M7; M8 and M9 carry power only.
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The PMI search's metric memories, 3 mW each when active.
[power]
macro_mw = { fakeram_256x64 = 3.0 }

# Longest bound on a crossing or an asynchronous input: one clk period.
[timing]
max_delay_ns = 1.176

# Functional and BIST clocks: clk 850 MHz, aclk 425 MHz, tck 50 MHz.
# Setup uncertainty is 3% of each period, hold 8 ps.
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.0353]

[[timing.clock]]
name = ["aclk"]
modes = ["func", "bist"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.0706]

[[timing.clock]]
name = ["tck"]
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.6]

# Scan shift and capture: clk and aclk at 100 MHz, tck held.
[[timing.clock]]
name = ["clk", "aclk"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# North edge: the four ingest streams, 470 ps each way.
[[timing.port]]
name = ["ingest*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# South edge: the report stream, 530 ps each way.
[[timing.port]]
name = ["report_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

# West edge: AXI4-Lite on aclk, 1,180 ps in and out.
[[timing.port]]
name = ["s_axi_*"]
modes = ["func", "bist"]
input_ns = [0.0, 1.180]
output_ns = [0.0, 1.180]

# West edge: the TAP on tck, 10 ns in and out.
[[timing.port]]
name = ["tdi", "tms", "tdo"]
modes = ["func", "bist"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# West edge: scan ports, 30% of the period each way from the tester.
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "bist"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# In scan shift and capture every port is driven and sampled by the tester.
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Every port, clocks included: a neighbour's mid-size buffer and 10 fF.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# One subband in at most 1,600 cycles per partition, orthonormalization in at
# most 160, and memory BIST done within 10,000 clk cycles of its launch.
[[goal]]
figure = "bench_subband_cycles"
max = 1600

[[goal]]
figure = "bench_ortho_cycles"
max = 160

[[goal]]
figure = "bench_bist_cycles"
max = 10000

# Outline of the strip fixed at RTL freeze, from the partitions at 53%
# utilization, 12 um channels and the top's bands: a die of 857.952 x 176.85 um.
[[goal]]
figure = "die_area_um2"
max = 151730
