# broadbill-csi: subband CSI tracker

The CSI tracker follows the channel state of up to four component carriers of
a 5G handset modem. Each carrier has a hardened partition (`csi_partition`,
placed four times) that turns per-PRB channel estimates into a rank-1 to 4
subspace over 8 CSI-RS ports for up to 19 subbands, refined from slot to slot
by Oja-style subspace iteration. The top (`csi_tracker`) searches the Type I
codebook for each carrier's precoder and sends one report per carrier and
slot. It also holds the AXI4-Lite registers, the TAP and the BIST controller.
The block is built in ASAP7 for 850 MHz, with 32 scan chains, memory BIST over
its 14 SRAMs and an IEEE 1149.1 TAP.

![Routed top level](doc/images/csi_tracker_route.png)

*The top level as routed in run route-t5 (die 858.0 x 176.9 um), drawn by
`flow/layout_picture.py` with a key of the units. That layout predates the
fences: the AXI slave, the TAP and the BIST controller sit along the south
band, and the PMI search spills out of the centre. Run place-t6 shows the
fenced placement that the flow now makes
(`doc/images/csi_tracker_place_t6.png`). The routed partition of run
route-p7, with the 2 um keep-out clear around its three memories, is in
`doc/images/csi_partition_route.png`.*

**The top is not signed off on this commit.** One `make signoff` on a
clean checkout (run signoff-6, started at commit b233e96 and continued in
the same build on newer commits) gave the partition SIGNOFF PASS, with
every own check of the partition passing. The top reached GDS in its sixth
start (commit 1055eac) and failed sign-off in eleven groups. Their causes
were found and fixed one by one (runs/signoff-6.rst, "Top, start 6"): a
memory clock hung on a gated tree (equivalence, gate-level simulation,
power and IR drop), the trim stage's database written after extraction,
which drops the router's minimum-area patches (routing and DRC), the trim
undoing its setup swaps for 0.3 ps of hold, clk leaves of the west column
moved by the ECO's new route (hold), a net left 259 um from its last
repeater (slew) and five west-column flops on a north-band clock net (clock
slew). The seventh start (flow of commit 257a920) took the top from its clock
balancing to GDS with those fixes, and its sign-off passed 26 groups,
equivalence, gate-level simulation, routing, DRC, LVS, power, IR drop and
the electrical limits among them, and failed three: setup (-104.7 ps on 18
endpoints, from the ECO's new repeaters, now limited to runs over 200 um),
hold (-13.3 ps at SS on scan paths inside the BIST controller's diagnosis
word, in its south band fence) and clock slew (the five west column flops,
fixed in the flow after that start had passed its clock split); the
record check fails with them. The top's last sign-off figures
are therefore those of run signoff-4, on the RTL of commit d38dccd and the
flow of commit 80da638, except where a row names signoff-6. The partition's
figures of run signoff-6 come from the RTL of commit 5aa09c8 and the
partition flow of commit b233e96, and no later commit changes a partition
stage's inputs. Since signoff-4 the RTL changed once after its freeze (a
reset fault in the TAP's BIST status capture, found by the new reset
sweep), and the top's flow gained the fences, the memory keep-out,
repeaters on its long nets, setup repair and slew sizing in its ECO, a trim
stage of Vt swaps on the final routes, truer partition views and the fixes
above. Each figure below names its run.

## Targets and results

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Subband time at LANES = 2 (multiply-accumulate lanes per partition) | 1,600 cycles | 1,304 | bench, workload | met |
| Orthonormalization | 160 cycles | 150 | bench, workload | met |
| BIST run, launch to done | 10,000 cycles | 5,135 on RTL; through the TAP on the signoff-4 netlists, the clean run, five engine faults, the five faults of the `bist` case alone and all five together pass (12 of 12), the worked example of doc/interface.rst compared bit by bit | bench; gate BIST on signoff-4 netlists | met |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 27 checks (lock not applicable in the clean clone, which has no locked set beside it; `signoff lock` passes in the main checkout) | signoff-6 | met |
| Setup at SS, partition (func, bist / shift, capture) | 0 ps | +36.5 / +1,407.5 | signoff-6 | met |
| Hold at SS, TT and FF, partition | 0 ps | +22.1, +12.0 and +3.6 in every mode | signoff-6 | met |
| Setup at SS, top (func, bist) | 0 ps | -104.7 on 18 endpoints (`u_part3/sts_slot_done` to `u_axi_regs/slots[3][8]_reg/D`, through the ECO's BUFx2 repeaters); -2.8 on 1 endpoint in signoff-4 | signoff-6 start 7 | open |
| Hold at SS, TT and FF, top | 0 ps | -13.3, -10.4 and -11.5 in every mode, on 5, 4 and 20 scan paths inside `u_bist_ctrl`'s diagnosis word; +21.3, +12.8 and +7.1 in signoff-4 | signoff-6 start 7 | open |
| Slew and capacitance, top | Liberty's | met at every corner and mode (electrical 25 of 25) | signoff-6 start 7 | met |
| Clock slew and port-register skew, top | 60 ps; 5% of the period | clock slew 101.5 ps at TT on 5 west column flops of `u_part0`'s north clock net (fixed in the flow by commit cdeecb8, not yet run); port-register skew met | signoff-6 start 7 | open |
| Partition utilization | 53% | 52.8% routed | signoff-6 | met |
| Plain channels | at most 12 um | 11.88 um (u_part0 to u_part1, u_part2 to u_part3) | route-t5 | met |
| Scan chains | 32, within 2% of the mean | 32 of 1,712 to 1,737 flops (1.13%), 69 lockup latches, no scan flop off the chains (signoff-6 start 6); partition segments 1,496 to 1,497 (signoff-6) | signoff-6 | met |
| Scan hops | at most 30 um off partition boundaries | top 27.8 um (route-t5); partition 27.0 um (signoff-6) | route-t5, signoff-6 | met |
| Scan shift on the final netlists | every chain flushes | partition 8 of 8 from the STIL file, every one of 11,970 scan cells in place (signoff-6); tracker 32 of 32 (signoff-4) | signoff-6, signoff-4 | met |
| SE pins from `scan_en` through buffers only | every scan flop | partition 11,970 of 11,970 (route-p7); top 7,533 of 7,533 (signoff-4 netlist) | route-p7, signoff-4 | met |
| clk skew across the hierarchy | 100 ps | 90.9 ps at SS (flops 627.2 to 718.1 ps) and 81.2 ps at FF, in every mode; the 72 lockup latches on clk are listed apart and not judged | flat timing, signoff-4 | met |
| Flat setup and hold across the hierarchy | 0 ps | setup +39.7 ps (func and bist, SS) and +485.8 ps (shift); hold +21.3 ps at SS and +7.1 ps at FF | flat timing, signoff-4 | met |
| Clock skew inside each level, SS | - | partition 62.5 ps with 268.5 ps latency (signoff-6); top 183.1 ps with 652 ps latency, lockup latches included | signoff-4 | - |
| Hold buffers | under 10% of cell area | 4.32% over the tracker (31,360 buffers) | check_cells, signoff-4 | met |
| SLVT share | at most 35% of cells | 2.7% over the tracker | check_cells, signoff-4 | met |
| Static IR drop at 1.25 x power | 3% per rail | VDD 1.25 x (0.53% + 1.22%) = 2.19%, VSS 1.50%; the top alone 1.22% and 0.67% against its 1.8% | check_ir_drop, signoff-4 | met |
| Four-state reset simulation | no control output unknown | 0 of 46 outputs unknown over 600 cycles | `make fourstate`, signoff-6 | met |
| Coverage, lines and branches | 90% | partition 99.3% and 98.3% (signoff-6); top 97.7% and 95.9% (signoff-4) | signoff-6, signoff-4 | met |
| Mutants caught (all, control) | 85% and 70% | partition 30 of 30 and 18 of 20 (signoff-6); top 27 of 30 and 19 of 20 (signoff-4); survivors explained in `doc/verification.rst` | signoff-6, signoff-4 | met |
| DRC and LVS | no error beyond a stock block's | partition 0 on 57 of 285 windows, with the 14 rules that stock blocks also break not judged, and connectivity clean (the kit has no LVS deck) (signoff-6); top drc 3 of 3, routing 6 of 6 and connectivity clean (signoff-6 start 7) | signoff-6 | met |
| Synthesized cells, partition | about 26,000 (ceiling 52,000) | 68,758 (63,673 logic) | signoff-4 | over the plan, inside the size bar |

Outlines (now locked as die area limits of 25,750 and 151,730 um2): the partition's die is 183.384 x 140.4 um,
**25,747 um2** (core 181.2 x 138.2 um at 53% utilization once grown by 20%),
and the top's die is 857.952 x 176.85 um, **151,729 um2**. The workload's
power is 188.9 mW at the top and 40.1 mW in one partition (signoff-4).

## RTL freeze

The RTL was frozen at commit d38dccd, which made the start value's rounding
bit in `csi_cmac_lane` a constant for the sign-off command's rtl check. A later RTL change needs
a reason from a report, a review or a failing test. One has come since, at
commit 5aa09c8: the bench run `reset_sweep` found that `rst_n` 1 to 34 clk
cycles before a Capture-DR of `BIST_STATUS` read `DONE` with a cleared
status, so the TAP now takes the status, and the diagnosis word, into the
`tck` domain once (doc/verification.rst, "Reset sweeps"). The RTL stands
frozen again at that commit.

## What is closed and what is open

Closed: the specification and interface description (now with the TAP and
BIST register map for a tester, checked bit for bit on the gates), the
reference model and its cases, the RTL of every unit with the testbench
passing its twelve runs at the top and eleven at the partition (the new
`reset_sweep` run is the top's) and the mutant and coverage bars met in CI, the constraints of all
four modes with their exceptions' reasons and proofs (the SI false path now
backed by a check that every SE pin reaches `scan_en` through buffers
only), and the flow of both levels from synthesis to GDS (the top reached GDS
again in run signoff-6, starts 6 and 7, with the fences and the ECO's new repairs). In run signoff-4
the partition gave SIGNOFF PASS, and flat timing met setup, hold and the
100 ps clk skew across the hierarchy in every mode at both corners. The
chains meet the balance and hop targets and flush on the final netlists
from the STIL file that the hand-off delivers. `make signoff` runs every
level's sign-off and every check of the project's own, and `make handoff`
writes the integrator's package and checks the top's view against flat
timing.

Open:

- The top's sign-off on this flow. Run signoff-6 is one `make signoff` on
  a clean checkout; its partition passed and its top failed sign-off in
  start 6 (above). In start 7 it passed 26 groups and failed slack, clocks and record (runs/signoff-6.rst, "Top, start 7"). Commits cdeecb8 and 20b9139 are not yet run. Flat timing across the hierarchy, the
  top's shift simulation and gate-level BIST on the final netlist and
  `make handoff` wait for a top that passes. Release 1.0 waits for all of
  them.
- Hold after the ECO's new route. The ECO repairs on the routes it found
  and then routes the whole level again, and that route moves clock
  arrivals: in start 6 the west column's clk leaves moved by -15 to +34 ps
  at SS. The west column now gets 25 ps more hold uncertainty for its
  repair, which cleared its misses in start 7, but misses of up to 13.3 ps
  at SS in `u_bist_ctrl` scan paths remained there (and 9.7 ps in `u_pmi`
  in start 6); the BIST controller's flops now get the same treatment, and a
  level-wide margin of 15 or 30 ps would have repaired 2,464 or 11,438
  endpoints. A detailed route of only the changed nets, which would avoid
  the move, did not work here: the router routed every net again over the
  kept wires (trial patch-x, 153,205 violations at 20% of its first pass).
- clk skew across the hierarchy on the new flow. On start 6's ECO database
  the top's clk flops spanned 861.2 to 1,031.3 ps at SS (the flow's
  extraction), against the partitions' pins at 634 to 681 ps plus 221 to
  273 ps inside, so the 100 ps target would not be met there; flat timing
  has not been run on this flow.
- Not yet run through a layout: the clock split fix (commit cdeecb8,
  which start 7 had passed; its five west-column flops on `u_part0`'s
  north net gave 101.5 ps of clock slew at TT), the ECO's repeaters only on
  runs over 200 um (20b9139) and the west column's hold treatment for the
  BIST controller's flops too. The next start runs the top from its clock
  split.
- Copies kept on purpose, since the shared file is an input of the
  partition's stages and a change to it would run the partition again:
  `flow/csi_tracker_groute.tcl` copies `flow/groute.tcl` but for its
  repair step, the memory-leaf search of the top's clock balancing copies
  the one in `flow/cts.tcl`, and `flow/trim.tcl` copies `net_slew` from
  `flow/eco.tcl`.
- Top setup, -2.8 ps in run signoff-4 on the hop from `u_part0/scan_out[7]`
  into `u_axi_regs/write_data[7]_reg/SI`. The cause was the partition's
  view, whose clk-to-`scan_out` arcs had no `test_mode` condition. The view
  now carries it, and with it the hop is untimed in func and every hop
  keeps its shift slack (run views-1).
- Top slew: five pins over 0.32 ns in run signoff-4, and 87 pins up to
  0.74 ns once the partition's inputs carry the kit's limit (run views-1).
  The flow now places a repeater every 100 um on the top's long nets, sizes
  the ECO's remaining slew drivers, and gives the drivers still near the
  limit on the final routes a faster Vt (runs groute-t6, route-t6 and
  trim-t1).
- The top's ECO routes the whole level again after its repairs, so the
  final routes are not those it repaired against. On the routed top of run
  route-t6, the flow's extraction and the sign-off command's agreed to
  0.1 ps, and func setup stood at -71.2 ps before the ECO. The new trim
  stage swaps cells on the final routes to faster or slower flavours of
  themselves, which keeps every wire; on that database it reached +14.5 ps
  with 139 swaps (run trim-t1). Hold misses larger than a few picoseconds
  after the ECO's route still need new buffers and another route.
- The top's `clk` window. In run route-t6 the BIST controller's flops in
  the west column were the latest of the tree, 400 um from the root, and
  the ECO delayed 736 leaf groups and the partition pins into a window
  that ended at 937 ps at SS. Before that ECO, flat timing with the
  sign-off command's extraction gave 201.6 ps of clk skew across the
  hierarchy at SS. The BIST controller now sits in the south band 30 to
  150 um from the root (doc/floorplan.rst, "Regions and keep-outs"); no
  routed top shows the new window yet.
- The top's fences guide global placement only, because detailed placement
  cannot legalize the fenced groups (run place-t6); the placement and tree
  stages report the fenced units against the fences instead. Global
  placement takes the same 1,919.7 um2 of fixed cells off every fence's
  free area, so a fence must be that much larger than its cells need
  (GPL-0301 and GPL-0305 in run signoff-6).
- Partition hold at FF is +3.6 ps in run signoff-6 against +7.3 ps in run
  signoff-5, from the ECO's new route. Flat timing judges it inside the
  top.
- `BIST_DIAG` and `BIST_STATUS` after `rst_n`: the TAP now keeps its own
  copy of each. A read in the two `tck` cycles after `rst_n` returns the
  finished run's status with `DONE`, before `DONE` falls. The sweep does not
  model metastability or a reset released close to a clock edge.
- The clk tree is the tree builder's, with the balancing stage and the ECO's
  correction on it, not the trunk first drawn in the specification's plan
  (doc/specification.rst, "Clock distribution").
- The detailed router can't keep existing wires in an ECO, so each ECO
  routes its level again in full (68 minutes for the partition on 10
  threads in run signoff-6).
- Cell counts are well over the plan (doc/floorplan.rst), which is why the
  top's outline grew from the plan's channels and bands.
- The partition's router needs up to 32 GB (run signoff-6) and this machine
  has 47 GB, so only the top's flow or a sign-off run may go beside it.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command, as `.ci/run` calls it: the lock, design and bench checks and the mutants at both levels, coverage over the whole RTL from the top's bench, the unit testbenches, the project's own checks on bad inputs, the partition through global placement with the floorplan check, and the early sign-off checks (the partition on its global placement, the top on its synthesized netlist without the partition's Liberty) |
| `make signoff` | Both levels to GDS, the sign-off command on each, and every check of the project's own on the final databases and netlists (hours) |
| `make handoff` | The integrator's package of both levels into `build/handoff/` (GDS, netlists, LEF, Liberty and SPEF at SS and FF, the SDC of every mode, STIL chains, clock latency files, the interface and integration notes and a manifest with sizes and SHA-256), and the check of the top's view against flat timing, after `make signoff` (doc/integration.rst) |
| `make gds-partition` | The partition through routing, its ECO, fill and GDS |
| `make gds-top` | The top through routing, its ECO, fill and GDS, after the partition's final database and views |
| `make place-partition` | The partition through placement |
| `make place-top` | The top through placement, after the partition has been taken to its final database and views (hours, and the partition router's memory); a bare `make` runs this |
| `make check-scan-partition`, `make check-scan-top` | The chain checks on each level's chain file |
| `make gate-bist`, `make scan-sim-final-top` | BIST through the TAP and the scan shift on the final netlists, after `make signoff` |
| `make picture` | Draws both placed levels into `build/csi_partition/reports/place.png` and `build/csi_tracker/reports/place.png` (needs the top's placement) |
| `make cells` | Cells per level and per unit |
| `python3 model/gen_cases.py` | Regenerates the test cases from the reference model |

`make ci` runs its steps in chains side by side, sized for the 15 cores of
the build machine. It prints one line a step and a closing count, which it
also writes to `build/ci/summary`, and each step's log is
`build/ci/STEP.log`. The lock step compares the project's copies of the
locked limits with the locked set beside the checkout. Where that set is
absent, as in a clone elsewhere, `signoff lock` reports N/A and compares
nothing, and the step passes.

`.ci/run` on a fresh clone of commit cbb6f0e, with an empty HOME and at
low priority, passed 16 of 16 steps in 25.7 minutes beside the top's ECO
route on 10 threads (the partition's placement took 1,260 s there); on a
fresh clone of commit e4437c2 it passed 16 of 16 in 16.7 minutes beside
the top's tree on 14 threads. A
new user's `make ci` on a fresh clone of commit b233e96 passed 16 of 16 in
19.4 minutes beside a layout run on 10 threads; there the partition's
placement with its checks (874, 2 and 288 s) set the time, and the top's
mutants took 13.4 minutes.

The project needs GNU make, git, bc and coreutils, Yosys with read_slang
(0.69 here), OpenROAD and OpenSTA (26Q2), Verilator (5.046), Icarus Verilog
(13.0), KLayout (0.30.8), Python 3.11 with NumPy, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, and the `signoff` command (1.6d),
which is the project's sign-off. Only its SIGNOFF PASS counts as signed
off. `.ci/run` installs make, git, bc and coreutils with apt-get where they
are missing, so on a bare machine it must run as root, and the EDA tools
must already be on PATH. Build results go to `build/`, which git ignores.
It may be a symbolic link to a larger disk (`ln -s DIR build` before the
first make). `make ci` leaves about 1.3 GB there, and a build of both levels
with sign-off over 20 GB.

## Documents

- `doc/specification.rst`: structure, arithmetic, clocks and modes
- `doc/interface.rst`: ports, registers, TAP and BIST as seen from outside
- `doc/floorplan.rst`: lane count, cell counts and outlines
- `doc/constraints.rst`: clocks, modes, port budgets and exceptions
- `doc/dft.rst`: scan chains, lockup latches and the chain file
- `doc/verification.rst`: the model, the cases and the testbench runs
- `doc/checks.rst`: the project's own checks of targets the sign-off command does not measure
- `doc/design_review.rst`: review findings and what covers them
- `doc/integration.rst`: notes for the modem integration owner
- `runs/README.rst`: the table of runs and a record of each run that decided something
