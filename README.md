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

**The top is not signed off on this commit.** Run signoff-4 gave the
partition SIGNOFF PASS and left the top open on one setup endpoint and five
slew pins. Since then the RTL changed once after its freeze (a reset fault
in the TAP's BIST status capture, found by the new reset sweep), and the
flow gained the fences, the memory keep-out, repeaters on the top's long
nets, setup repair and slew sizing in the ECO, and a truer partition view.
The partition was rebuilt with them and gives SIGNOFF PASS again (runs
route-p7 and signoff-5), on the flow as it stood when each stage started;
run route-p7 names the changes that came after. The top was taken through
placement, global and detailed routing and its ECO's repairs in a scratch
build (runs place-t6, groute-t6 and route-t6), where the ECO met setup and
left one slew driver to size, but its final route was stopped before it
finished, so the top has no routed database on this flow. The sign-off of both levels from one `make signoff` on a clean
checkout was started at commit b233e96 and had not finished when this README
was written. The figures below name their runs, most of them signoff-4 on
the RTL of commit d38dccd and the flow of commit 80da638.

## Targets and results

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Subband time at LANES = 2 (multiply-accumulate lanes per partition) | 1,600 cycles | 1,304 | bench, workload | met |
| Orthonormalization | 160 cycles | 150 | bench, workload | met |
| BIST run, launch to done | 10,000 cycles | 5,135 on RTL; through the TAP on the signoff-4 netlists, the clean run, five engine faults, the five faults of the `bist` case alone and all five together pass (12 of 12), the worked example of doc/interface.rst compared bit by bit | bench; gate BIST on signoff-4 netlists | met |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks, on the rebuilt partition with the memory keep-out | signoff-5 (route-p7) | met |
| Setup at SS, partition (func, bist / shift, capture) | 0 ps | +38.9 / +1,393.9 | signoff-5 | met |
| Hold at SS, TT and FF, partition | 0 ps | +22.7, +14.6 and +7.3 in every mode | signoff-5 | met |
| Setup at SS, top (func, bist / shift, capture) | 0 ps | -2.8 on 1 endpoint (the scan hop from `u_part0/scan_out[7]` into `u_axi_regs/write_data[7]_reg/SI`) / +478.4; met at TT and FF | signoff-4 | open |
| Hold at SS, TT and FF, top | 0 ps | +21.3, +12.8 and +7.1 in every mode | signoff-4 | met |
| Slew and capacitance, top | Liberty's | slew over on 5 pins at SS, worst 0.338 ns against 0.32; TT, FF and capacitance met | signoff-4 | open |
| Clock slew and port-register skew, top | 60 ps; 5% of the period | met | signoff-4 | met |
| Partition utilization | 53% | 52.8% routed | signoff-5 | met |
| Plain channels | at most 12 um | 11.88 um (u_part0 to u_part1, u_part2 to u_part3) | route-t5 | met |
| Scan chains | 32, within 2% of the mean | 32 of 1,728 to 1,734 flops (0.21%), 79 lockup latches; partition segments 1,496 to 1,497 | route-t5, eco-p1 | met |
| Scan hops | at most 30 um off partition boundaries | top 27.8 um (route-t5); partition 27.0 um (route-p7) | route-t5, route-p7 | met |
| Scan shift on the final netlists | every chain flushes | partition 8 of 8 from the STIL file, every one of 11,970 scan cells in place (route-p7); tracker 32 of 32 (signoff-4) | route-p7, signoff-4 | met |
| SE pins from `scan_en` through buffers only | every scan flop | partition 11,970 of 11,970 (route-p7); top 7,533 of 7,533 (signoff-4 netlist) | route-p7, signoff-4 | met |
| clk skew across the hierarchy | 100 ps | 90.9 ps at SS (flops 627.2 to 718.1 ps) and 81.2 ps at FF, in every mode; the 72 lockup latches on clk are listed apart and not judged | flat timing, signoff-4 | met |
| Flat setup and hold across the hierarchy | 0 ps | setup +39.7 ps (func and bist, SS) and +485.8 ps (shift); hold +21.3 ps at SS and +7.1 ps at FF | flat timing, signoff-4 | met |
| Clock skew inside each level, SS | - | partition 61.2 ps with 268 ps latency (signoff-5); top 183.1 ps with 652 ps latency, lockup latches included | signoff-4 | - |
| Hold buffers | under 10% of cell area | 4.32% over the tracker (31,360 buffers) | check_cells, signoff-4 | met |
| SLVT share | at most 35% of cells | 2.7% over the tracker | check_cells, signoff-4 | met |
| Static IR drop at 1.25 x power | 3% per rail | VDD 1.25 x (0.53% + 1.22%) = 2.19%, VSS 1.50%; the top alone 1.22% and 0.67% against its 1.8% | check_ir_drop, signoff-4 | met |
| Four-state reset simulation | no control output unknown | 0 of 46 outputs unknown over 600 cycles | `make fourstate`, signoff-3; passed again in signoff-4 | met |
| Coverage, lines and branches | 90% | partition 99.3% and 98.3%; top 97.7% and 95.9% | signoff-4 | met |
| Mutants caught (all, control) | 85% and 70% | partition 30 of 30 and 18 of 20; top 27 of 30 and 19 of 20 (survivors explained in `doc/verification.rst`) | signoff-4 | met |
| DRC and LVS | no error beyond a stock block's | partition 0 on 57 of 285 windows, with the 14 rules that stock blocks also break not judged, and connectivity clean (the kit has no LVS deck) (signoff-5); top 0 on 310 of its 1,548 windows and connectivity clean (signoff-4) | signoff-5, signoff-4 | met |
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
only), and the flow of both levels from synthesis to GDS (the top last
reached GDS in run signoff-4, before the fences and the ECO's new repairs). In run signoff-4
the partition gave SIGNOFF PASS, and flat timing met setup, hold and the
100 ps clk skew across the hierarchy in every mode at both corners. The
chains meet the balance and hop targets and flush on the final netlists
from the STIL file that the hand-off delivers. `make signoff` runs every
level's sign-off and every check of the project's own, and `make handoff`
writes the integrator's package and checks the top's view against flat
timing.

Open:

- Sign-off of both levels on this commit. The RTL changed after its freeze
  at commit d38dccd (the TAP fault below), and the flow changed, so every
  figure of run signoff-4 is from an older design. One `make signoff` on a
  clean checkout is the next step.
- Top setup, -2.8 ps in run signoff-4 on the hop from `u_part0/scan_out[7]`
  into `u_axi_regs/write_data[7]_reg/SI`. The cause was the partition's
  view, whose clk-to-`scan_out` arcs had no `test_mode` condition; the view
  now carries it, and with it the hop is untimed in func and every hop
  keeps its shift slack (run views-1). Not yet through a top sign-off run.
- Top slew: five pins over 0.32 ns in run signoff-4, and 87 pins up to
  0.74 ns once the partition's inputs carry the kit's limit (run views-1).
  The flow now places a repeater every 100 um on the top's long nets and
  sizes the ECO's remaining slew drivers (runs views-1 and groute-t6). Not
  yet through a top sign-off run.
- The top's fences guide global placement only, because detailed placement
  cannot legalize the fenced groups (run place-t6); every later stage
  reports the fenced units against the fences instead.
- The west column puts the AXI slave and the BIST controller up to 800 um
  from `u_part3`. Routed and extracted, those paths stood at -55.4 ps, and
  the ECO's new setup repair brought them to +6.0 ps (run route-t6), whose
  ECO route was stopped before it finished. In run route-t6 the top's clock
  window ends at 937 ps at SS, against 652 ps of latency in run signoff-4,
  since the west column's flops sit far from the `clk` root and the ECO
  delays every other top group and the partition pins into that window.
  On the routed database of run route-t6 before its ECO, flat timing with
  the sign-off command's extraction gave 201.6 ps of clk skew across the
  hierarchy at SS (top flops 681.4 to 882.9 ps, partition flops 720.0 to
  807.1 ps), which the ECO's correction has to bring within 100 ps.
- Top slew on the fenced top of run route-t6: one driver was over the
  ECO's target. The ECO sized it from 325.2 to 265.1 ps, but its route did
  not finish. The worst partition input was 246.4 ps.
- `BIST_DIAG` and `BIST_STATUS` after `rst_n`: the TAP now keeps its own
  copy of each. A read in the two `tck` cycles after `rst_n` returns the
  finished run's status with `DONE`, before `DONE` falls. The sweep does not
  model metastability or a reset released close to a clock edge.
- The clk tree is the tree builder's, with the balancing stage and the ECO's
  correction on it, not the trunk first drawn in the specification's plan
  (doc/specification.rst, "Clock distribution").
- The detailed router can't keep existing wires in an ECO, so each ECO
  routes its level again in full (57 minutes for the partition on 10
  threads in run route-p7, 26 for the top in route-t5).
- Cell counts are well over the plan (doc/floorplan.rst), which is why the
  top's outline grew from the plan's channels and bands.
- The partition's router needs up to 31 GB and the machine has 47 GB, so
  only the top's flow or a sign-off run may go beside it on this machine.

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

A run of `make ci` on a fresh clone of commit b233e96, with an empty HOME
as `.ci/run` sets it, passed 16 of 16 steps in 19.4 minutes beside a layout
run on 10 threads. The longest chain, the partition's placement with its
checks (874, 2 and 288 s), set the time, and the top's mutants took 13.4
minutes.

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
