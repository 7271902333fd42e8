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

*The top level as routed in run route-t4 (die 858.0 x 176.9 um), drawn by
`flow/layout_picture.py`: the four partitions (grey), the two metric memories
(dark blue) and the top's own cells coloured by unit, with the PMI search in
orange in the centre. The routed partition (run route-p6) is in
`doc/images/csi_partition_route.png`.*

**Not signed off.** Both levels are routed to GDS from the frozen RTL and went
through the sign-off command and the project's own checks (run signoff-3).
The partition's sign-off run fails only on hold, by 6.0 ps on two scan input
paths. The top's run fails only on pending rows that its own results made
stale (ir, clocks, record, removed since), and is open on hold (-1.0 ps on
one path), slew (two pins) and the partition's verdict. The RTL is frozen at commit
d38dccd. The figures come from that RTL and the flow of commit 156ce2b, in the
runs that each row names; the run records are in `runs/`.

## Targets and results

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Subband time at LANES = 2 | 1,600 cycles | 1,304 | bench, workload | met |
| Orthonormalization | 160 cycles | 150 | bench, workload | met |
| BIST run, launch to done | 10,000 cycles | 5,135 on RTL; clean run and five fault runs pass on the final netlists through the TAP | bench; gate BIST, signoff-3 | met |
| Setup at SS, partition (func, bist / shift, capture) | 0 ps | +37.8 / +1,398.4 | signoff-3 | met |
| Hold at SS, TT and FF, partition | 0 ps | -6.0, -3.8 and -5.3 in every mode, on 2, 1 and 3 endpoints (`scan_in[1]` and `scan_in[6]` into the first SI of their segments) | signoff-3 | open |
| Setup at SS, top (func, bist / shift, capture) | 0 ps | met in every mode and corner | signoff-3 | met |
| Hold at SS, TT and FF, top | 0 ps | -1.0 at FF on 1 endpoint in every mode (ingest slice above `u_part0` into its `ingest_data[44]` pin); SS and TT met | signoff-3 | open |
| Slew and capacitance, top | Liberty's | slew over on 2 pins at SS (0.322 and 0.3213 ns against 0.32); TT, FF and capacitance met | signoff-3 | open |
| Clock slew and port-register skew, top | 60 ps; 5% of the period | met | signoff-3 | met |
| Partition utilization | 53% | 52.8% routed | signoff-3 | met |
| Plain channels | at most 12 um | 11.88 um (u_part0 to u_part1, u_part2 to u_part3) | route-t4 | met |
| Scan chains | 32, within 2% of the mean | 32 of 1,730 to 1,733 flops (0.09%), 77 lockup latches; partition segments 1,496 to 1,497 | route-t4, route-p6 | met |
| Scan hops | at most 30 um off partition boundaries | top 27.5 um; partition 27.9 um | route-t4, route-p6 | met |
| Scan shift on the final netlists | every chain flushes | partition 8 of 8; tracker 32 of 32 | signoff-3 | met |
| clk skew across the hierarchy | 100 ps | 202.1 ps at SS and 119.6 ps at FF over flops and lockup latches; over flops alone 111 ps (601 to 712 ps) and 97 ps | flat timing, signoff-3 | open |
| Flat setup and hold across the hierarchy | 0 ps | setup +31.8 ps (func, SS); hold +6.9 ps at SS and -0.8 ps at FF | flat timing, signoff-3 | open |
| Clock skew inside each level, SS | - | partition 61.3 ps with 269 ps latency; top 202.1 ps with 646 ps latency, lockup latches included | signoff-3 | - |
| Hold buffers | under 10% of cell area | 4.29% over the tracker (31,157 buffers) | check_cells, signoff-3 | met |
| SLVT share | at most 35% of cells | 2.7% over the tracker | check_cells, signoff-3 | met |
| Static IR drop at 1.25 x power | 3% per rail | VDD 1.25 x (0.53% + 1.22%) = 2.19%, VSS 1.50%; the top alone 1.22% and 0.67% against its 1.8% | check_ir_drop, signoff-3 | met |
| Four-state reset simulation | no control output unknown | 0 of 46 outputs unknown over 600 cycles | fourstate | met |
| Coverage, lines and branches | 90% | partition 99.3% and 98.3%; top 97.7% and 95.9% | signoff-3 | met |
| Mutants caught (all, control) | 85% and 70% | partition 30 of 30 and 18 of 20; top 27 of 30 and 19 of 20 (survivors explained in `doc/verification.rst`) | signoff-3 | met |
| DRC and LVS | no error beyond a stock block's | partition 0 and clean; top 0 (on 310 of its 1,548 windows) and LVS clean | signoff-3 | met |
| Synthesized cells, partition | about 26,000 (ceiling 52,000) | 68,758 (63,673 logic) | signoff-3 | over the plan, inside the size bar |

Outlines (proposed locked goals): the partition's die is 183.384 x 140.4 um,
**25,747 um2** (core 181.2 x 138.2 um at 53% utilization once grown by 20%),
and the top's die is 857.952 x 176.85 um, **151,729 um2**. The workload's
power is 188.6 mW at the top and 40.1 mW in one partition (signoff-3).

## RTL freeze

The RTL is frozen at commit d38dccd, which made the start value's rounding
bit in `csi_cmac_lane` a constant for the rtl check. A later RTL change needs
a reason from a report, a review or a failing test.

## What is closed and what is open

Closed: the specification and interface description, the reference model and
its cases, the RTL of every unit (frozen) with the testbench passing all
eleven runs at both levels and the mutant and coverage bars met, the
constraints of all four modes with their exceptions' reasons and proofs, and
the flow of both levels from synthesis to GDS, with the scan chains stitched
in it and the top's clocks balanced against the partitions. The partition
passes every sign-off check but hold. The top passes every check but hold
and slew by the small margins above, and levels. Both levels' chains meet
the balance and hop targets and flush on the final netlists, memory BIST
runs through the TAP on the final netlists of both levels together, and the
IR drop, cell mix and channel checks pass. `make signoff` runs every
level's sign-off and every check of the project's own, and `make handoff`
writes the integrator's views; CI runs the lock, design, bench, mutants and
coverage at both levels, the partition through global placement with its
checks, and the early sign-off runs (`make ci`).

Open, each with its figure in `signoff/pending`:

- Partition hold: -6.0 ps at SS, -3.8 ps at TT and -5.3 ps at FF on one to
  three endpoints in every mode, from `scan_in[1]` and `scan_in[6]` through
  their port buffers into the first SI of their segments. The port budget
  counts from the mean register's clock, and these flops sit on a leaf
  49 ps later. The flow met them on its estimates; a hold ECO on the routed
  database is the fix, and the timing ECO stays off (below).
- Top hold: -1.0 ps at FF on one endpoint, from the ingest slice above
  `u_part0` into that partition, whose flops are clocked 19 to 44 ps after
  the other three partitions'. Flat timing shows the same path at -0.8 ps.
- Top slew: two placement buffers drive 0.322 and 0.3213 ns at SS against
  0.32.
- clk skew across the hierarchy (DR-10): 202.1 ps at SS and 119.6 ps at FF
  against 100 ps. Over flops alone it is 111 ps and 97 ps; the lockup
  latches, counted at their falling edge, carry the rest. The designed
  trunk is not built: the tree builder and the balancing stage stand in for
  it (doc/floorplan.rst).
- levels at the top: the partition's own run does not pass.
- The timing ECO on a routed database (flow/eco.tcl with ECO_REPAIR = 1)
  took up every net again in its detailed route, so it stays off.
- The balancing first ran inside the global routing session, where the
  repair after it stopped with `EST-0104 inconsistent parasitics state`; the
  cause was not found, and the balancing is a stage of its own (run
  route-t4).
- `flow/groute.tcl` changed after run route-p6 in the name of its input
  only, so make repeats the partition from global routing once on this
  machine's build folder. Run route-t4 held it with `make -o`.
- Global placement leaves one cell within 1 um of two partition memories;
  legalization moves them clear, and the final database passes.
- Cell counts are well over the plan (doc/floorplan.rst), which is why the
  top's outline grew from the plan's channels and bands.
- The partition's router needs 29 GB and the machine has 47 GB, so nothing
  large may run beside it.
## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, mutants and coverage at both levels, the partition through global placement, the early sign-off checks and the floorplan check, as `.ci/run` calls it |
| `make signoff` | Both levels to GDS, the sign-off command on each, and every check of the project's own on the final databases and netlists (hours) |
| `make handoff` | The integrator's views of both levels into `build/handoff/`, after `make signoff` (doc/integration.rst) |
| `make gds-partition`, `make gds-top` | One level through routing, fill and GDS |
| `make place-partition`, `make place-top` | One level through placement |
| `make check-scan-partition`, `make check-scan-top` | The chain checks on each level's chain file |
| `make gate-bist`, `make scan-sim-final-top` | BIST through the TAP and the scan shift on the final netlists |
| `make picture` | Draws both placed levels into `build/LEVEL/reports/place.png` |
| `make cells` | Cells per level and per unit |
| `python3 model/gen_cases.py` | Regenerates the test cases from the reference model |

The project needs the tools of this machine: Yosys with read_slang, OpenROAD
and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3.11 with NumPy, the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and the `signoff`
command, which is the project's sign-off. Only its SIGNOFF PASS counts as
signed off. Build results go to `build/`.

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
