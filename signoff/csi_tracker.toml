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

# The partition, hardened once and placed four times. Its timing views are
# written from the routed partition, one corner per session.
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

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]", "s_axi_rdata[26]", "s_axi_rdata[27]", "s_axi_rdata[28]", "s_axi_rdata[29]", "s_axi_rdata[31]"]
reason = "the slave answers only OKAY (2'b00) or SLVERR (2'b10) on both response channels, and bits 31 and 29:26 belong to no register field, so they read as reserved zeros"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "registers are 32-bit words at byte addresses, so address bits 1:0 are ignored, and no writable register field lies above bit 24"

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
from = ["u_tap*bist_request*", "u_tap*diag_request*"]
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

# Bumps on the M9 mesh, 50 um apart on each rail, staggered by 25 um between VDD and VSS,
# on the straps of the present top outline (860.5 x 174.7 um die); a point off its strap stops the ir check.
[power.sources]
VDD = [
    ["M9", 38.58, 25], ["M9", 38.58, 75], ["M9", 38.58, 125], ["M9", 88.58, 25],
    ["M9", 88.58, 75], ["M9", 88.58, 125], ["M9", 138.58, 25], ["M9", 138.58, 75],
    ["M9", 138.58, 125], ["M9", 188.58, 25], ["M9", 188.58, 75], ["M9", 188.58, 125],
    ["M9", 238.58, 25], ["M9", 238.58, 75], ["M9", 238.58, 125], ["M9", 288.58, 25],
    ["M9", 288.58, 75], ["M9", 288.58, 125], ["M9", 338.58, 25], ["M9", 338.58, 75],
    ["M9", 338.58, 125], ["M9", 388.58, 25], ["M9", 388.58, 75], ["M9", 388.58, 125],
    ["M9", 438.58, 25], ["M9", 438.58, 75], ["M9", 438.58, 125], ["M9", 488.58, 25],
    ["M9", 488.58, 75], ["M9", 488.58, 125], ["M9", 538.58, 25], ["M9", 538.58, 75],
    ["M9", 538.58, 125], ["M9", 588.58, 25], ["M9", 588.58, 75], ["M9", 588.58, 125],
    ["M9", 638.58, 25], ["M9", 638.58, 75], ["M9", 638.58, 125], ["M9", 688.58, 25],
    ["M9", 688.58, 75], ["M9", 688.58, 125], ["M9", 738.58, 25], ["M9", 738.58, 75],
    ["M9", 738.58, 125], ["M9", 788.58, 25], ["M9", 788.58, 75], ["M9", 788.58, 125],
    ["M9", 838.58, 25], ["M9", 838.58, 75], ["M9", 838.58, 125],
]
VSS = [
    ["M9", 13.58, 50], ["M9", 13.58, 100], ["M9", 13.58, 150], ["M9", 63.58, 50],
    ["M9", 63.58, 100], ["M9", 63.58, 150], ["M9", 113.58, 50], ["M9", 113.58, 100],
    ["M9", 113.58, 150], ["M9", 163.58, 50], ["M9", 163.58, 100], ["M9", 163.58, 150],
    ["M9", 213.58, 50], ["M9", 213.58, 100], ["M9", 213.58, 150], ["M9", 263.58, 50],
    ["M9", 263.58, 100], ["M9", 263.58, 150], ["M9", 313.58, 50], ["M9", 313.58, 100],
    ["M9", 313.58, 150], ["M9", 363.58, 50], ["M9", 363.58, 100], ["M9", 363.58, 150],
    ["M9", 413.58, 50], ["M9", 413.58, 100], ["M9", 413.58, 150], ["M9", 463.58, 50],
    ["M9", 463.58, 100], ["M9", 463.58, 150], ["M9", 513.58, 50], ["M9", 513.58, 100],
    ["M9", 513.58, 150], ["M9", 563.58, 50], ["M9", 563.58, 100], ["M9", 563.58, 150],
    ["M9", 613.58, 50], ["M9", 613.58, 100], ["M9", 613.58, 150], ["M9", 663.58, 50],
    ["M9", 663.58, 100], ["M9", 663.58, 150], ["M9", 713.58, 50], ["M9", 713.58, 100],
    ["M9", 713.58, 150], ["M9", 763.58, 50], ["M9", 763.58, 100], ["M9", 763.58, 150],
    ["M9", 813.58, 50], ["M9", 813.58, 100], ["M9", 813.58, 150],
]
