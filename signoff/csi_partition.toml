include = "signoff/csi_partition.limits.toml"
design = "designs/csi_partition.json"
patience = 2

[files]
synth = "build/csi_partition/synth.v"
odb = "build/csi_partition/final.odb"
gds = "build/csi_partition/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/csi_partition_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/csi_partition_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csi_partition_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/csi_partition_capture.sdc"]

# Port budgets of the partition. Every port but clk, the scan ports and test_mode is registered at
# the boundary, and the top keeps 65% of the clk period outside for its band wires and slices.
[[timing.port]]
name = ["scan_*", "test_mode"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Memories: the kit's views, with the project's behavioural models
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/csi_memory_map.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/csi_memory_map.sv", "tb/models/fakeregfile_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for SDFH scan flops, stitches the chains with their lockup latches and drives scan_out, which the RTL ties low"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "DLLx1 lockup latches at the chain segment ends hold shift data across clock branches"

# Power of the top's workload, on the partition u_part0
[power]
workload = "test=workload"
