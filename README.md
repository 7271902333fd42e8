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

*The top level of run signoff-9 (die 858.0 x 176.9 um), drawn by
`openroad -python -exit flow/layout_picture.py build/csi_tracker/final.odb
PNG 1600` with a key of the units: the west column (AXI registers, TAP,
reset synchronizers) at the left edge, the PMI search with the metric
memories and their BIST in the centre, the BIST controller and the report
slice in the south band, the ingest slices and their port checks above the
partitions and the result slices below. The clock tree's buffers and loads
are drawn black; most of them are the ECO's balancing chains in the
centre. The routed partition, with the 2 um keep-out clear around its
three memories, is in `doc/images/csi_partition_route.png` (run
signoff-6; run signoff-9's partition is the same netlist laid out again by
the same flow).*

**The design at this commit is signed off: one `make signoff` on a clean
checkout of commit 0f5770d with an empty build (run signoff-9,
runs/signoff-9.rst) gave SIGNOFF PASS for `csi_partition` (27
checks) and for `csi_tracker` (28 checks), and every check of the
project's own passed.** The commits since 0f5770d change documents and run
records only. The RTL is the top's RTL with the five repairs of issue 27
(listed under "RTL freeze") and the partition's RTL of release 1.1. Every
figure in the Targets table below comes from run signoff-9. The release
runs and `make handoff` have not been run on this layout, so release 1.1,
on the RTL before the repairs, is the last release.

## Release 1.1

Release 1.1 is the layout of start 17 of run signoff-6: the flow of commit
e24a99d on the RTL of commit 5aa09c8 (before the repairs of issue 27), with
`runs/signoff.csv` as commit 47ceeb5 recorded it. `signoff run ... --release` gave SIGNOFF
PASS for `csi_partition` (29 checks passed, lock and record among them) and
for `csi_tracker` (30 checks passed, lock, record, levels and goals among
them), each in the build of that start with `--out
build/signoff-release/NAME`. `make handoff` wrote the integrator's package
from the same build: 40 files, 795.4 MB, listed with sizes and SHA-256 in
`build/handoff/MANIFEST.txt`. The release runs and `make handoff` have not
been run on the repaired design.

## Targets and results

All figures are run signoff-9's: the sign-off command's reports
(`build/signoff/LEVEL/report.json`) and the logs of the project's own
checks (`build/signoff-steps/`).

| Target (specification) | Limit | Measured | Source in run signoff-9 | State |
|---|---|---|---|---|
| Subband time at LANES = 2 (multiply-accumulate lanes per partition) | 1,600 cycles | 1,304 | bench check, both levels | met |
| Orthonormalization | 160 cycles | 150 | bench check, both levels | met |
| BIST run, launch to done | 10,000 cycles | 5,135 on RTL; through the TAP on the final netlists 12 of 12 runs pass (the clean run, five engine faults, the five faults of the `bist` case alone and all five together) | bench check; `make gate-bist` | met |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS: 27 checks passed; not applicable: lock (no locked set beside the clone), frozen, antenna, rebuilt, levels, faults, and record in a `--record` run | `signoff run`, partition | met |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS: 28 checks passed (levels and goals among them); not applicable: lock, frozen, antenna, rebuilt, faults, record | `signoff run`, top | met |
| Setup at SS, partition (func, bist / shift, capture) | 0 ps | +36.5 / +2,773.5 (TT +228.3 and FF +266.9 in func and bist) | slack check, partition | met |
| Hold at SS, TT and FF, partition | 0 ps | +22.1, +12.0 and +3.6 in every mode | slack check, partition | met |
| Setup at SS, top (func, bist / shift, capture) | 0 ps | +2.1 / +423.3 (`u_axi_regs/cfg_step[0]_reg` to `g_carrier[0].u_ingest_check/port_cfg[3]_reg`; TT +208.3 and FF +297.6 in func and bist) | slack check, top | met |
| Hold at SS, TT and FF, top | 0 ps | +7.1, +7.9 and +3.4 in every mode | slack check, top | met |
| Slew and capacitance | Liberty's | 0 pins over at any corner; worst slew 251.6 ps in the partition (limit 320) and 258.7 ps at the top | electrical check, both levels | met |
| Clock slew and port-register skew | 60 ps; 5% of the period | partition 29.4 ps and 22.6 ps at SS; top 56.0 ps at TT and clk 57.4 ps at SS against 58.8 ps (aclk 4.5 ps against 117.6 ps) | clocks check, both levels | met |
| Partition utilization | 53% | 52.8% routed | placement check, partition | met |
| Plain channels | at most 12 um | 11.88 um (u_part0 to u_part1, u_part2 to u_part3) | `make check-channels` | met |
| Scan chains | 32, within 2% of the mean | 32 of 1,728 to 1,748 flops (0.98%), 73 lockup latches, no scan flop off the chains; partition segments 1,496 to 1,497 flops, 8 lockup latches | `make check-scan-final` | met |
| Scan hops | at most 30 um off partition boundaries | top 27.9 um; partition 27.0 um | `make check-scan-final` | met |
| Scan shift on the final netlists | every chain flushes | partition 8 of 8, 11,970 scan cells compared, 0 wrong; tracker 32 of 32, 55,844 scan cells compared, 0 wrong | `make scan-sim-final-partition`, `make scan-sim-final-top` | met |
| SE pins from `scan_en` through buffers only | every scan flop | partition 11,970 of 11,970 (2 to 7 cells deep); top 7,964 of 7,964 (6 to 26 cells deep) | `make check-scan-final` | met |
| clk skew across the hierarchy | 100 ps | 93.8 ps at SS (47,880 partition flops from 729.0 to 802.6 ps, 7,755 top flops from 708.8 to 796.0 ps) and 74.2 ps at FF, in every mode | `make flat-timing` | met |
| Flat setup and hold across the hierarchy | 0 ps | setup +2.1 ps at SS in func and bist, +3,575.3 ps in shift and capture; hold +7.1 ps at SS and +0.7 ps at FF (`g_carrier[0].u_ingest_slice/m_data[64]_reg` to `u_part0/u_ingest/beat_last_reg`) in every mode; port paths left to the sign-off command | `make flat-timing` | met |
| Clock skew inside each level, SS | - | partition 62.5 ps with 268.5 ps mean latency; top 189.2 ps with 797.2 ps mean latency, lockup latches included | clocks check, both levels | - |
| Hold buffers | under 10% of cell area | 5.05% over the tracker (38,385 buffers); partition 4.19%, the top alone 9.20% (12,009) | `make check-cells` | met |
| SLVT share | at most 35% of cells | 3.7% of the tracker's 377,202 cells; partition 2.8%, the top alone 8.1% | `make check-cells` | met |
| Static IR drop at 1.25 x power | 3% per rail | VDD 1.25 x (0.532% + 1.221%) = 2.191%, VSS 1.25 x (0.526% + 1.452%) = 2.473%; the top alone 1.221% and 1.452% against its 1.8% | `make check-ir` | met |
| Four-state reset simulation | no control output unknown | 0 of 46 outputs unknown over 600 cycles | `make fourstate` | met |
| Coverage, lines and branches | 90% | partition 99.3% and 98.3%; top 97.8% and 96.2% | coverage check, both levels | met |
| Mutants caught (all, control) | 85% and 70% | partition 96.7% (29 of 30) and 85% (17 of 20); top 90% (27 of 30) and 95% (19 of 20); survivors explained in `doc/verification.rst` | mutants check, both levels | met |
| DRC and LVS | no error beyond a stock block's | partition 0 on 57 of 285 windows, 19,189 markers in the 14 rules that stock blocks also break not judged, 0 shorts and 0 of 76,518 nets open (the kit has no LVS deck); top 0 on 310 of 1,548 windows (560,157 markers in 21 stock rules not judged), 0 shorts and 0 of 67,662 nets open, routing 6 of 6 | drc, lvs and routing checks, both levels | met |
| Synthesized cells | partition about 26,000 in the plan | partition 68,758 (63,673 logic; the size check plans 52,000 and allows 78,000); top 41,668 (38,913 logic; 32,000 planned, 48,000 allowed) | size check, both levels | over the plan, inside the size bar |

The die of the partition is 183.384 x 140.4 um, **25,747 um2** against the
locked 25,750 (core 181.2 x 138.2 um at 53% utilization once grown by 20%),
and the top's die is 857.952 x 176.85 um, **151,729 um2** against 151,730.
The workload's power at the top is 198.4 mW and in one partition 40.1 mW (run signoff-9).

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
commit.

## What is closed and what is open

Closed: the specification and interface description (with the TAP and BIST
register map for a tester, checked bit for bit on the gates), the reference
model and its cases, the RTL of every unit with the testbench passing its
twelve runs at the top, five of which chain a second test for the repairs
(the sign-off command allows twelve runs), and eleven at the partition, the
mutant and coverage bars met in CI, the constraints of all four modes with
their exceptions' reasons and proofs (the SI false path backed by a check
that every SE pin reaches `scan_en` through buffers only), and the flow of
both levels from synthesis to GDS with the top's ECO, trim, patch and fix
stages. Both levels are signed off by run signoff-9 (the top of this
file). `make signoff` runs every level's sign-off and every check of the
project's own, and `make handoff` writes the integrator's package and checks
the top's view against flat timing. `signoff/pending` is empty.

Open:

- `make signoff` from an empty build took 7 h 11 min (25,843 s) on this machine (run
  signoff-9), longer than the time in which a session lands its work.
- The release runs (`signoff run ... --release`) and `make handoff` have
  not been run on the repaired design; its integrator's package and the
  check of the top's view against flat timing are release 1.1's.
- The margins are small: the top's func setup at SS is +2.1 ps, on a
  port-check path from `u_axi_regs` to `g_carrier[0].u_ingest_check`, its
  clk port-register skew at SS 57.4 ps of the 58.8 ps allowed, and flat
  hold at FF +0.7 ps on an ingest slice path into `u_part0`; the
  partition's own hold at FF is +3.6 ps (run signoff-9).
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
  stages report the fenced units against the fences instead. Plain
  legalization leaves cells of the PMI fence outside it and cells of other
  units inside the fences. A legalizer that keeps the regions
  (`flow/fenced_legalize.tcl`, three kinds of `detailed_placement` pass
  behind hard blockages, tried by `scripts/trial_fenced_legalize.sh` in
  scratch clones) kept every fenced cell in its fence from placement to
  global route in runs place-t7 and place-t8, but in place-t8 the clock
  balancing stage's first incremental route then ended in congestion
  (GRT-0116) and global route came out 124 ps worse in func setup and
  89 ps in hold than plain legalization; the cause is not found and it is
  not in the flow. Global placement takes the same 1,919.7 um2 of fixed
  cells off every fence's free area, so a fence must be that much larger
  than its cells need (GPL-0301 and GPL-0305).
- `BIST_DIAG` and `BIST_STATUS` after `rst_n`: the TAP keeps its own copy
  of each, and what a read returns after `rst_n` is given in
  doc/interface.rst ("TAP"). The reset sweep does not model metastability
  or a reset released close to a clock edge.
- The clk tree is the tree builder's, with the balancing stage and the ECO's
  correction on it, not the trunk first drawn in the specification's plan
  (doc/specification.rst, "Clock distribution").
- Cell counts are well over the plan (doc/floorplan.rst), which is why the
  top's outline grew from the plan's channels and bands.
- The partition's router needs up to 32 GB and the top's about 26 GB, and
  this machine has 47 GB, so only the top's flow or a sign-off run may go
  beside the partition's router.
- The top's patch stage routes on the final wires incrementally, and on a
  fresh build of this layout its router stops on a pin without an access
  point (`DRT-1231`, `u_pmi/q_buffer[0][20]_reg/SI`) on a net that no edit
  touched, after about 34 minutes. The stage records the pin in
  `build/csi_tracker/patch_unroute.txt` and runs again in a new session
  with that net cleared (`flow/patch_attempts.sh`), and the second attempt
  routes clean (runs signoff-8 and signoff-9). The fix stage has the same retry.
- A restarted `make signoff` runs the partition's sign-off (about 16 GB)
  again beside the top's layout step, since its steps keep no stamps. From
  an empty build that step meets the top's early stages only; in a restart
  it can meet the patch stage's router (25 GB), and the two do not fit in
  the machine's memory (run signoff-7). A step that needs more memory than
  is free beside the running layout is not held back.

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

`.ci/run` on a clean checkout of commit 0f5770d (the last commit whose
build files differ from this one's; later commits change documents only),
with an empty HOME, passed in 1,253 s (20.9 minutes). On a fresh clone of
commit 89037dc (the repaired RTL, on a replaced machine) it passed 16 of 16
steps in 22.5 minutes, with the top's mutants at 90% and 95% and coverage at
97.8% of lines and 96.2% of branches.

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
