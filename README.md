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

*The top level of run signoff-8 (die 858.0 x 176.9 um), drawn by
`openroad -python -exit flow/layout_picture.py build/csi_tracker/final.odb
PNG 1600` with a key of the units: the west column (AXI registers, TAP,
reset synchronizers) at the left edge, the PMI search with the metric
memories and their BIST in the centre, the BIST controller and the report
slice in the south band, the ingest slices and their port checks above the
partitions and the result slices below. The clock tree's buffers and loads
are drawn black; most of them are the ECO's balancing chains in the
centre. The routed partition, with the 2 um keep-out clear around its
three memories, is in `doc/images/csi_partition_route.png` (run
signoff-6; run signoff-8's partition is the same netlist laid out again by
the same flow).*

**The RTL at this commit, with the five repairs of issue 27, is signed off:
SIGNOFF PASS at both levels and every check of the project's own passing,
in run signoff-8 on commit 287ad71.** The run continued the build that run
repair-t1 began from an empty folder on this machine (`make` with
`NUM_THREADS=10` and `SIGNOFF_FLAGS=--record`, every stage rerun only where
the content of its inputs changed) and took two invocations: the first
gave SIGNOFF PASS for `csi_partition` (28 checks) and failed the top on
one scan hop into `u_pmi` at -6.3 ps of hold at SS; the new fix stage
(`flow/fix.tcl`, between patch and final) gave that endpoint one delay
buffer and routed only its nets, and the second gave SIGNOFF PASS for
`csi_tracker` (29 checks, every slack met at SS, TT and FF in all
four modes: setup +2.1 ps, hold +3.4 ps at worst), with the project's own
checks passing on that layout: flat timing across the hierarchy (setup +2.1 ps at SS, hold +7.1 ps at SS and +0.7 ps at FF, clk skew 93.8 ps at SS and 74.2 ps at FF),
IR drop, cell mix, channels, floorplan, chains, the SE trace, the shift of
all 32 chains on the final netlists and gate-level BIST through the TAP
(12 of 12 runs; 32 of 32 chains flush, 55,844 scan cells). The figures below are those of run signoff-8 except where a
row names another run (runs/signoff-8.rst). The release runs and `make
handoff` have not been run on this layout, so release 1.1 (below) is
still the last release. What stays open is in the list below.

## Release 1.1

Release 1.1 is the layout of start 17 of run signoff-6: the flow of commit
e24a99d on the RTL of commit 5aa09c8, with `runs/signoff.csv` renewed from
that start and `signoff/pending` emptied at commit 47ceeb5.

| Level | `signoff run ... --release` | Checks |
|---|---|---|
| `csi_partition` | SIGNOFF PASS | 29 passed (lock and record among them); not applicable: frozen, antenna, rebuilt, levels, faults |
| `csi_tracker` | SIGNOFF PASS | 30 passed (lock, record, levels and goals among them); not applicable: frozen, antenna, rebuilt, faults |

Both release runs were made in the build of that start (a clone of the
repository with the locked limits beside it, so that the lock check ran),
with `--out build/signoff-release/NAME`: the partition's on the clone at
commit 47ceeb5 (1,721 s to its last check), the top's at commit 5bcc302
(documents only since 47ceeb5; 3,357 s). A first top release run, beside
the partition's and a CI run's compiles, was killed by the kernel for
memory and is not counted. `make handoff` wrote the integrator's package
from the same build (run again on commit 8048489, so that the package's
integration notes carry this release's view table): 40 files, 795.4 MB, listed with sizes and SHA-256 in
`build/handoff/MANIFEST.txt`: both levels' GDS (110.7 and 212.6 MB),
scan-inserted final netlists, chain files and STIL chains, the partition's
LEF, Liberty at SS, TT and FF and clock latency files, the top's LEF and
Liberty at SS and FF written one corner a session, SPEF at SS and FF of
both levels from the sign-off runs, the SDC of all four modes with the
files they source, and `doc/interface.rst` and `doc/integration.rst`. The
top's view against flat timing differs by 24.3 ps at most at SS and
17.4 ps at FF (doc/integration.rst).

Release 1.0 (start 16, flow commit 07e581b, record commit 166d47c) passed
the same release runs with flat setup at SS open at -19.9 ps; release 1.1
replaces it.

## Targets and results

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Subband time at LANES = 2 (multiply-accumulate lanes per partition) | 1,600 cycles | 1,304 | bench, workload | met |
| Orthonormalization | 160 cycles | 150 | bench, workload | met |
| BIST run, launch to done | 10,000 cycles | 5,135 on RTL; through the TAP on the final netlists of signoff-6 start 17, the clean run, five engine faults, the five faults of the `bist` case alone and all five together pass (12 of 12), the worked example of doc/interface.rst compared bit by bit on the signoff-4 netlists | bench; gate BIST, signoff-6 start 17 | met |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks (lock among them: the clone had the locked set beside it; record not applicable in a `--record` run) | signoff-6, start 17 | met |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks (lock, levels and goals among them; record as above) | signoff-6 start 17 | met |
| Setup at SS, partition (func, bist / shift, capture) | 0 ps | +36.5 / +1,407.5 | signoff-6 | met |
| Hold at SS, TT and FF, partition | 0 ps | +22.1, +12.0 and +3.6 in every mode | signoff-6 | met |
| Setup at SS, top (func, bist / shift, capture) | 0 ps | +11.8 / +442.3 (+221.7 and +328.4 at TT and FF in func and bist; start 16: +7.4) | signoff-6 start 17 | met |
| Hold at SS, TT and FF, top | 0 ps | +6.9, +8.1 and +3.3 in every mode (start 13: -0.025 at FF on one `u_pmi` endpoint; start 9: -30.3 on 79 endpoints; start 10: -2.2 on input ports and removal -3.2 on `rst_n`) | signoff-6 start 17 | met |
| Slew and capacitance, top | Liberty's | met at every corner (electrical 25 of 25; start 9 had two pins at 328.5 and 323.8 ps against 320) | signoff-6 start 17 | met |
| Clock slew and port-register skew, top | 60 ps; 5% of the period | clock slew 33.5 ps; port-register skew met (clocks 38 of 38) | signoff-6 start 17 | met |
| Partition utilization | 53% | 52.8% routed | signoff-6 | met |
| Plain channels | at most 12 um | 11.88 um (u_part0 to u_part1, u_part2 to u_part3) | check_channels, signoff-6 start 17 | met |
| Scan chains | 32, within 2% of the mean | 32 of 1,712 to 1,737 flops (1.13%), 69 lockup latches, no scan flop off the chains (signoff-6 start 17); partition segments 1,496 to 1,497 (signoff-6) | signoff-6 | met |
| Scan hops | at most 30 um off partition boundaries | top 28.0 um (signoff-6 start 17); partition 27.0 um (signoff-6) | signoff-6 | met |
| Scan shift on the final netlists | every chain flushes | partition 8 of 8 from the STIL file, every one of 11,970 scan cells in place; tracker 32 of 32, every one of 55,411 scan cells in place | signoff-6 start 17 | met |
| SE pins from `scan_en` through buffers only | every scan flop | partition 11,970 of 11,970; top 7,531 of 7,531 and the partitions' 4 `scan_en` pins (signoff-6 start 17) | signoff-6 start 17 | met |
| clk skew across the hierarchy | 100 ps | 90.9 ps at SS (partition flops 876.5 to 960.4 ps, top flops 903.3 to 967.4 ps) and 80.5 ps at FF, in every mode; the 67 lockup latches on clk are listed apart and not judged (start 9: 108.2 and 102.8 ps) | flat timing, signoff-6 start 17 | met |
| Flat setup and hold across the hierarchy | 0 ps | setup +4.9 ps at SS in func and bist (a scan hop from `scan_chain0_lockup` into `u_part0`; no configuration path among the 20 worst `clk` endpoints, the 20th at +29.2 ps; start 16's miss now +125.9 ps); start 16: -19.9 ps on one configuration path into `u_part3`, behind a band chain whose first repeater the patch had set 52 um from its INVx1 driver; start 13: -41.1 ps on 16 endpoints; hold +10.9 ps at SS and +3.3 ps at FF in every mode; shift setup +3,564.2 ps; port paths left to the sign-off command's port budgets | flat timing, signoff-6 start 17 | met |
| Clock skew inside each level, SS | - | partition 62.5 ps with 268.5 ps latency (signoff-6); top 183.9 ps with 957.0 ps latency, lockup latches included (signoff-6 start 17) | signoff-6 | - |
| Hold buffers | under 10% of cell area | 5.10% over the tracker (38,934 buffers); the top alone 9.36% (12,558) | check_cells, signoff-6 start 17 | met |
| SLVT share | at most 35% of cells | 5.4% over the tracker; the top alone 16.8% | check_cells, signoff-6 start 17 | met |
| Static IR drop at 1.25 x power | 3% per rail | VDD 1.25 x (0.532% + 1.222%) = 2.192%, VSS 1.517%; the top alone 1.222% and 0.688% against its 1.8% | check_ir_drop, signoff-6 start 17 | met |
| Four-state reset simulation | no control output unknown | 0 of 46 outputs unknown over 600 cycles | `make fourstate`, signoff-6 | met |
| Coverage, lines and branches | 90% | partition 99.3% and 98.3%; top 97.7% and 96.2% | signoff-6, start 17 for the top | met |
| Mutants caught (all, control) | 85% and 70% | partition 30 of 30 and 18 of 20; top 90% and 95%; survivors explained in `doc/verification.rst` | signoff-6, start 17 for the top | met |
| DRC and LVS | no error beyond a stock block's | partition 0 on 57 of 285 windows, with the 14 rules that stock blocks also break not judged, and connectivity clean (the kit has no LVS deck) (signoff-6); top 0 on 310 of 1,548 windows, routing 6 of 6 and connectivity clean (signoff-6 start 17) | signoff-6 | met |
| Synthesized cells, partition | about 26,000 (ceiling 52,000) | 68,758 (63,673 logic) | signoff-4 | over the plan, inside the size bar |

Outlines (now locked as die area limits of 25,750 and 151,730 um2): the partition's die is 183.384 x 140.4 um,
**25,747 um2** (core 181.2 x 138.2 um at 53% utilization once grown by 20%),
and the top's die is 857.952 x 176.85 um, **151,729 um2**. The workload's
power is 208.7 mW at the top (signoff-6 start 17) and 40.1 mW in one partition (signoff-6).

## RTL freeze

The RTL was frozen at commit d38dccd, which made the start value's rounding
bit in `csi_cmac_lane` a constant for the sign-off command's rtl check. A later RTL change needs
a reason from a report, a review or a failing test. One has come since, at
commit 5aa09c8: the bench run `reset_sweep` found that `rst_n` 1 to 34 clk
cycles before a Capture-DR of `BIST_STATUS` read `DONE` with a cleared
status, so the TAP now takes the status, and the diagnosis word, into the
`tck` domain once (doc/verification.rst, "Reset sweeps"). A second came
from cases that break the interface description and IEEE 1149.1, each now
a bench run that fails on the RTL of release 1.1 and passes on the repaired
RTL (doc/verification.rst):

| Defect in release 1.1 | Repair | Bench run |
|---|---|---|
| A Capture-DR of `BIST_STATUS` in the `tck` cycle in which the synchronized done flag rose read `DONE` with the status from before the run | `DONE` is read from the flag set on the same edge as the TAP's copy of the status | `bist_capture` |
| A BIST launch in traffic cut the report record under way, could leave a stray result word that hung the PMI search or made a record of test patterns, and counted in `SLOTS` slots whose records never came | The launch closes the ingest ports and stops the PMI search at once, the engines start once the record under way has gone, and the PMI search, the result slices and `SLOTS` are held clear through the run; beats accepted before the launch carry an epoch that turns their slot into a disabled one for the partition | `bist_launch` |
| `CFG`, `IN_SLOT` and the length and configuration checks acted when the partition took a beat, which the ingest slice can hold for thousands of cycles | `csi_ingest_check` takes the configuration and makes the checks at the port, and the configuration travels with the beats | `cfg_port` |
| The instruction and `BIST_CTRL` were updated on the rising `tck` edge that leaves Update-IR and Update-DR | Both load on the falling edge in Update-IR and Update-DR | `tap_update` |
| `LENGTH_ERROR` and `CONFIG_ERROR` were `aclk` flops, so with `aclk` stopped the tracker could not set them and `rst_n` could not clear them | They are `clk` flops, with the documented same-cycle rules for a read and for a write of 1 | `status_clock` |

The partition's RTL is unchanged. The top's repaired RTL is the RTL of this
commit, signed off in run signoff-8.

## What is closed and what is open

Closed: the specification and interface description (now with the TAP and
BIST register map for a tester, checked bit for bit on the gates), the
reference model and its cases, the RTL of every unit with the testbench
passing its twelve runs at the top, five of which chain a second test for
the repairs (the sign-off command allows twelve runs), and eleven at the
partition, and the mutant and coverage bars met in CI, the constraints of all
four modes with their exceptions' reasons and proofs (the SI false path now
backed by a check that every SE pin reaches `scan_en` through buffers
only), and the flow of both levels from synthesis to GDS (the top reached GDS
in run signoff-6, starts 6, 7 and 9, with the fences and the ECO's new
repairs, and the patch stage after the trim). Both levels are signed off:
SIGNOFF PASS for the partition and the top from one `make signoff` on a
clean checkout of commit 5bcc302 with an empty build (run signoff-7), the
same layout byte for byte as start 17 of run signoff-6, every slack met
at SS, TT and FF in all four modes, DRC, LVS, routing, electrical, clocks, power, IR drop, equivalence and gate-level simulation
among the checks; `runs/signoff.csv` holds that run's figures. Every check
of the project's own passes on that layout: flat timing across the
hierarchy (setup +4.9 ps at SS, hold +10.9 ps at SS and +3.3 ps at FF,
clk skew 90.9 ps at SS and 80.5 ps at FF), IR drop, cell mix, channels,
floorplan, chains and SE pins; the 32 chains flush on the final netlists
from the STIL file that the hand-off delivers, and memory BIST through the
TAP passes 12 of 12 runs on the same netlists. `signoff/pending` is empty.
The last item to close was flat setup at SS on the configuration paths
into `u_part2` and `u_part3` (start 13: -41.1 ps on 16 endpoints, start
16: -19.9 ps on one): their repeater chains had been buffered across the
partitions after global placement, and the patch stage now lays them
straight along the band with the first repeater beside its driver and the
chain in SLVT (`flow/band_patch.tcl`, runs/signoff-6.rst, "Band chains,
trial bc-x2" and "Top, start 17"). `make signoff` runs every level's sign-off and every
check of the project's own, and `make handoff` writes the integrator's
package and checks the top's view against flat timing.

Open:

- The release runs (`signoff run ... --release`) and `make handoff` have
  not been run on run signoff-8's layout, so release 1.1 (RTL of commit
  5aa09c8) is still the last release and its integrator's package and view
  check are the latest; the repaired layout is signed off but not released.
- Run signoff-8 was made in two invocations: the first signed off the
  partition and failed the top on one hold endpoint, which the new fix
  stage (`flow/fix.tcl`) mended; the second ran the fix stage and the steps
  of `make signoff` that judge the top, and did not run the partition's
  sign-off, scan shift and chain check again, since its layout had not
  changed (runs/signoff-8.rst). No single `make signoff` from an empty
  build has run on the flow with the fix stage.
- The top's func setup at SS is +2.1 ps on run signoff-8 (release 1.1:
  +11.8 ps), on a port-check path from `u_axi_regs` to
  `g_carrier[0].u_ingest_check`, and its clk port-register skew at SS is
  57.7 ps of the 58.8 ps allowed (invocation 1); flat hold at FF is +0.7 ps
  on an ingest slice path into `u_part0`: the margins are small.
- The Targets table below still holds release 1.1's figures (run
  signoff-6 start 17) in the rows that do not name run signoff-8; the
  session ended before they were all written again. Run signoff-8's
  figures are in this section, in runs/signoff-8.rst and in
  `runs/signoff.csv`; the other documents' figures name their runs.
- Copies kept on purpose, since the shared file is an input of the
  partition's stages and a change to it would run the partition again:
  `flow/csi_tracker_groute.tcl` copies `flow/groute.tcl` but for its
  repair step, the memory-leaf search of the top's clock balancing copies
  the one in `flow/cts.tcl`, and `flow/trim.tcl` copies `net_slew` from
  `flow/eco.tcl`. `flow/patch.tcl` opens like `flow/trim.tcl` (the
  checkpoint and the extraction in a session of its own, 7 lines), kept
  apart so that a change to one does not run the other again, and
  `patch_chain_ahead` in `flow/clock_patch.tcl` copies the ECO's
  `chain_ahead` (`flow/csi_tracker_eco.tcl`) with the patch's own chain
  names, since a change to the ECO's file would run the top's ECO again.
  `flow/fix.tcl` repeats the patch stage's handling of a router stop on a
  pin without an access point (`DRT-1231`), and `flow/fix_attempts.sh` is
  `flow/patch_attempts.sh` for the fix stage, since a change to the patch
  stage's files would run that stage again (about 70 minutes).
  `rtl/csi_ingest_check.sv` repeats the slot length and configuration
  checks of the partition's ingest write side (`rtl/csi_ingest.sv`) at the
  top's ports, because a change to the partition's RTL would lay the
  partition out again, and the partition's own outputs of those checks are
  left unconnected.
- The top's fences guide global placement only, because detailed placement
  cannot legalize the fenced groups (run place-t6); the placement and tree
  stages report the fenced units against the fences instead, and plain
  legalization leaves 4 cells of the PMI fence outside it (110.8 um at
  most) and leaves cells of other units inside the fences (the fenced
  legalization below set 224 out of them at placement). A legalizer
  that keeps the regions (`flow/fenced_legalize.tcl`, three kinds of
  `detailed_placement` pass behind hard blockages) kept every fenced cell
  in its fence from placement to global route in runs place-t7 and place-t8
  (scratch clones, `scripts/trial_fenced_legalize.sh`), with the AXI and
  TAP port paths unchanged, but in place-t8 the clock balancing stage's
  first incremental route then ended in congestion (GRT-0116) and global
  route came out 124 ps worse in func setup and 89 ps in hold than plain
  legalization; the cause is not found and it is not in the flow. Global
  placement takes the same 1,919.7 um2 of fixed cells off every fence's
  free area, so a fence must be that much larger than its cells need
  (GPL-0301 and GPL-0305 in run signoff-6).
- Partition hold at FF is +3.6 ps in run signoff-6 against +7.3 ps in run
  signoff-5, from the ECO's new route. Flat timing judges it inside the
  top: +3.3 ps at FF on start 17.
- `BIST_DIAG` and `BIST_STATUS` after `rst_n`: the TAP keeps its own copy
  of each, and what a read returns after `rst_n` is given in
  doc/interface.rst ("TAP"). The sweep does not model metastability
  or a reset released close to a clock edge.
- The clk tree is the tree builder's, with the balancing stage and the ECO's
  correction on it, not the trunk first drawn in the specification's plan
  (doc/specification.rst, "Clock distribution").
- Cell counts are well over the plan (doc/floorplan.rst), which is why the
  top's outline grew from the plan's channels and bands.
- The partition's router needs up to 32 GB and the top's about 26 GB (run
  signoff-6), and this machine has 47 GB, so only the top's flow or a
  sign-off run may go beside the partition's, and CI's compiles beside the
  top's router ran the machine out of memory once.
- The top's patch stage routes on the final wires incrementally; its
  router stopped twice on a pin without an access point (DRT-1231) on a net
  that no edit touched. The stage now ends on it, records the pin in
  `build/csi_tracker/patch_unroute.txt` and runs again in a new session
  with that net cleared (`flow/patch_attempts.sh`); on a fresh build the
  first attempt of start 16's and start 17's inputs stops so, after about
  30 minutes (both starts began with start 15's pin already listed; run
  signoff-7's first attempt stopped after about 34 minutes on the same pin,
  and its second routed clean). On run signoff-8's layout the first
  attempt stopped on `u_pmi/q_buffer[0][20]_reg/SI` and the second routed
  clean (4,084 s for both). The fix stage has the same retry; its one
  attempt in run signoff-8 routed clean.
- A restarted `make signoff` runs the partition's sign-off (about 16 GB)
  again beside the top's layout step, since its steps keep no stamps. From
  an empty build that step meets the top's early stages only; in run
  signoff-7's restart it met the patch stage's router (25 GB), the machine
  fell to 3 GB free and a scratch guard stopped the partition's sign-off,
  so the command had to be started a third time (runs/signoff-7.rst). On
  restarts, a step that needs more memory than is free beside the running
  layout is not held back.
- `make signoff` from an empty build takes about six hours of wall time on
  this machine (run signoff-7: 4 h 2 min to the top's trim stage, the patch
  stage with its one failed attempt 69 minutes, the top's sign-off 44
  minutes and the own checks 13 minutes after it), and the fix stage adds
  about 35 minutes (run signoff-8), longer than the time in which a session
  lands its work, so a run from an empty build spans two sessions.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command, as `.ci/run` calls it: the lock, design and bench checks and the mutants at both levels, coverage over the whole RTL from the top's bench, the unit testbenches, the project's own checks on bad inputs, the partition through global placement with the floorplan check, and the early sign-off checks (the partition on its global placement, the top on its synthesized netlist without the partition's Liberty) |
| `make signoff` | Both levels to GDS, the sign-off command on each, and every check of the project's own on the final databases and netlists (hours); no line of steps runs after a failed one, so that nothing judges a stale layout |
| `make handoff` | The integrator's package of both levels into `build/handoff/` (GDS, netlists, LEF, Liberty and SPEF at SS and FF, the SDC of every mode, STIL chains, clock latency files, the interface and integration notes and a manifest with sizes and SHA-256), and the check of the top's view against flat timing, after `make signoff` (doc/integration.rst) |
| `make gds-partition` | The partition through routing, its ECO, fill and GDS |
| `make gds-top` | The top through routing, its ECO, trim, patch and hold fix stages, fill and GDS, after the partition's final database and views |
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

`.ci/run` on a fresh clone of commit 89037dc (the repaired RTL, on a
replaced machine), with an empty HOME, passed 16 of 16 steps in 22.5
minutes, the last minutes beside the top's detailed route on 10 threads,
with the top's mutants at 90% and 95% and coverage at 97.8% of lines and
96.2% of branches. The commit before it had failed the top's design check,
since the sign-off command allows at most twelve bench runs and it had 17.

`.ci/run` on a fresh clone of commit 04b3f87 (release 1.0's README), with
an empty HOME and nothing else running, passed 16 of 16 steps in 13.5
minutes (808 s). On a replaced machine (build folder lost), on a
fresh clone of commit 2d31779 with an empty HOME, it passed 16 of 16 in
18.2 minutes beside the top's tree stage of run place-t8 on 10 threads. On a fresh clone of commit 6521d9c (start 17's records), with an empty
HOME, beside the two release sign-off runs, it passed 16 of 16 in 17.5
minutes (1,048 s); the top's release run beside it was killed for memory
and run again alone. On a fresh clone of commit 8f197c0, with an empty HOME and at
low priority, passed 16 of 16 steps in 22.4 minutes beside a detailed
route trial on 10 threads, which the kernel stopped for want of memory
during CI's compiles (the router alone held 24.6 GB). On a fresh clone of
commit cbb6f0e it passed 16 of 16 in 25.7 minutes beside the top's ECO
route, and on commit e4437c2 in 16.7 minutes beside the top's tree on 14
threads. A new user's `make ci` on a fresh clone of commit b233e96 passed
16 of 16 in 19.4 minutes beside a layout run on 10 threads; there the
partition's placement with its checks (874, 2 and 288 s) set the time, and
the top's mutants took 13.4 minutes.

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
