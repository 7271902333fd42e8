include = "signoff/csi_tracker.limits.toml"
design = "design.json"
patience = 3

# clk and aclk come from one clock generator, aclk at half the rate with aligned edges.
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/csi_tracker/synth.v"
odb = "build/csi_tracker/final.odb"
gds = "build/csi_tracker/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/csi_tracker_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/csi_tracker_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csi_tracker_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/csi_tracker_capture.sdc"]

# Memories: the kit's views, with the project's behavioural models
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/csi_memory_map.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/csi_memory_map.sv", "tb/models/fakeregfile_128x64.sv"]

# The partition, hardened once and placed four times
[[macro]]
name = "csi_partition"
lef = "build/csi_partition/csi_partition.lef"
gds = "build/csi_partition/final.gds"
lib = { slow = "build/csi_partition/csi_partition_SS.lib", typical = "build/csi_partition/csi_partition_TT.lib", fast = "build/csi_partition/csi_partition_FF.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for SDFH scan flops, stitches the chains through the partitions with lockup latches, and gates each scan_out by test_mode at the west edge"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "DLLx1 lockup latches between top and partition segments and between aclk and clk segments hold shift data across clock branches"

# Resets in functional use
[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func", "bist"]
reason = "asserted asynchronously and released through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["trst_n"]
modes = ["func", "bist"]
reason = "the TAP's own asynchronous reset clears the TAP flops directly, and tms is held high while it is released, so the controller stays in Test-Logic-Reset"

# Resets in scan test
[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives every reset directly and synchronously"

# TAP and BIST controller
[[crossing]]
scheme = "synchroniser"
from = ["u_tap*control*", "u_tap*diag_request*"]
reason = "BIST request and diagnosis request levels from the tck side, each through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_ctrl*bist_done*", "u_bist_ctrl*diag_ack*"]
reason = "done flag and diagnosis acknowledge levels from the clk side, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_tap*bist_skip*", "u_tap*bist_memory*"]
reason = "skip count and memory number, held stable while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_bist_ctrl*bist_status*", "u_bist_ctrl*diag_word*"]
reason = "status and diagnosis words, held stable while the synchronized done flag or acknowledge is high"

# Power of the workload, fed from the bumps
[power]
workload = "test=workload"

# Bumps on the M9 mesh, 50 um apart on each rail, staggered by 25 um between VDD and VSS.
# They follow the present top outline (915.4 x 179.0 um); a point off its strap stops the ir check.
[power.sources]
VDD = [
    ["M9", 14.38, 25], ["M9", 14.38, 75], ["M9", 14.38, 125], ["M9", 14.38, 175],
    ["M9", 64.38, 25], ["M9", 64.38, 75], ["M9", 64.38, 125], ["M9", 64.38, 175],
    ["M9", 114.38, 25], ["M9", 114.38, 75], ["M9", 114.38, 125], ["M9", 114.38, 175],
    ["M9", 164.38, 25], ["M9", 164.38, 75], ["M9", 164.38, 125], ["M9", 164.38, 175],
    ["M9", 214.38, 25], ["M9", 214.38, 75], ["M9", 214.38, 125], ["M9", 214.38, 175],
    ["M9", 264.38, 25], ["M9", 264.38, 75], ["M9", 264.38, 125], ["M9", 264.38, 175],
    ["M9", 314.38, 25], ["M9", 314.38, 75], ["M9", 314.38, 125], ["M9", 314.38, 175],
    ["M9", 364.38, 25], ["M9", 364.38, 75], ["M9", 364.38, 125], ["M9", 364.38, 175],
    ["M9", 414.38, 25], ["M9", 414.38, 75], ["M9", 414.38, 125], ["M9", 414.38, 175],
    ["M9", 464.38, 25], ["M9", 464.38, 75], ["M9", 464.38, 125], ["M9", 464.38, 175],
    ["M9", 514.38, 25], ["M9", 514.38, 75], ["M9", 514.38, 125], ["M9", 514.38, 175],
    ["M9", 564.38, 25], ["M9", 564.38, 75], ["M9", 564.38, 125], ["M9", 564.38, 175],
    ["M9", 614.38, 25], ["M9", 614.38, 75], ["M9", 614.38, 125], ["M9", 614.38, 175],
    ["M9", 664.38, 25], ["M9", 664.38, 75], ["M9", 664.38, 125], ["M9", 664.38, 175],
    ["M9", 714.38, 25], ["M9", 714.38, 75], ["M9", 714.38, 125], ["M9", 714.38, 175],
    ["M9", 764.38, 25], ["M9", 764.38, 75], ["M9", 764.38, 125], ["M9", 764.38, 175],
    ["M9", 814.38, 25], ["M9", 814.38, 75], ["M9", 814.38, 125], ["M9", 814.38, 175],
    ["M9", 864.38, 25], ["M9", 864.38, 75], ["M9", 864.38, 125], ["M9", 864.38, 175],
]
VSS = [
    ["M9", 39.38, 50], ["M9", 39.38, 100], ["M9", 39.38, 150], ["M9", 89.38, 50],
    ["M9", 89.38, 100], ["M9", 89.38, 150], ["M9", 139.38, 50], ["M9", 139.38, 100],
    ["M9", 139.38, 150], ["M9", 189.38, 50], ["M9", 189.38, 100], ["M9", 189.38, 150],
    ["M9", 239.38, 50], ["M9", 239.38, 100], ["M9", 239.38, 150], ["M9", 289.38, 50],
    ["M9", 289.38, 100], ["M9", 289.38, 150], ["M9", 339.38, 50], ["M9", 339.38, 100],
    ["M9", 339.38, 150], ["M9", 389.38, 50], ["M9", 389.38, 100], ["M9", 389.38, 150],
    ["M9", 439.38, 50], ["M9", 439.38, 100], ["M9", 439.38, 150], ["M9", 489.38, 50],
    ["M9", 489.38, 100], ["M9", 489.38, 150], ["M9", 539.38, 50], ["M9", 539.38, 100],
    ["M9", 539.38, 150], ["M9", 589.38, 50], ["M9", 589.38, 100], ["M9", 589.38, 150],
    ["M9", 639.38, 50], ["M9", 639.38, 100], ["M9", 639.38, 150], ["M9", 689.38, 50],
    ["M9", 689.38, 100], ["M9", 689.38, 150], ["M9", 739.38, 50], ["M9", 739.38, 100],
    ["M9", 739.38, 150], ["M9", 789.38, 50], ["M9", 789.38, 100], ["M9", 789.38, 150],
    ["M9", 839.38, 50], ["M9", 839.38, 100], ["M9", 839.38, 150], ["M9", 889.38, 50],
    ["M9", 889.38, 100], ["M9", 889.38, 150],
]
