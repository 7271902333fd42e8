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

*The top level as routed in run route-t2 (die 860.5 x 174.7 um), drawn by
`flow/layout_picture.py`: the four partitions (grey), the two metric memories
(dark blue) and the top's own cells coloured by unit, with the PMI search in
orange in the centre. The routed partition (run route-p3) is in
`doc/images/csi_partition_route.png`.*

**Not signed off.** Both levels are routed to GDS and have been through a
whole run of the sign-off command, and neither passes yet. The partition
fails one check (rtl) and the top fails several (see below). The figures
below are from the RTL of commit 8987617 (the last RTL change) and the flow
of commit 0da9efd, in the runs that each row names; the run records are
in `runs/`.

## Targets and results

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Subband time at LANES = 2 | 1,600 cycles | 1,304 | bench, workload | met |
| Orthonormalization | 160 cycles | 150 | bench, workload | met |
| BIST run, launch to done | 10,000 cycles | 5,135 on RTL and on the final netlists through the TAP | bench; gate BIST | met |
| Setup at SS, partition (func, bist / shift, capture) | 0 ps | +37.4 / +1,408 | signoff-p3 | met |
| Hold at SS and FF, partition | 0 ps | +8.9 and +1.4 in every mode | signoff-p3 | met |
| Setup at SS, top, func and bist | 0 ps | -167.3 on 28 endpoints (ingest slices into `u_part3`); shift and capture met | signoff-t1 | open |
| Hold at SS, TT and FF, top | 0 ps | -131.8 at SS (30 endpoints), -137.1 at FF (478 endpoints); reset removal -74.7 in shift | signoff-t1 | open |
| Slew and capacitance, top | Liberty's | slew over on 64 pins (worst 0.81 ns against 0.32), capacitance over on 6 | signoff-t1 | open |
| Partition utilization | 53% | 52.4% routed | signoff-p3 | met |
| Plain channels | at most 12 um | 12.31 um between u_part2 and u_part3 | route-t2 | open |
| Scan chains | 32, within 2% of the mean | 32 of 1,735 to 1,736 flops (0.05%), 72 lockup latches; partition segments 1,500 to 1,501 | route-t2, route-p3 | met |
| Scan hops | at most 30 um off partition boundaries | partition 27.9 um; top 6 hops of 136 to 308 um | route-t2 | open at the top |
| Scan shift on the final netlists | every chain flushes | partition 8 of 8; top 32 of 32 | scan sims | met |
| clk skew across the hierarchy | 100 ps | 389 ps at SS and 318 ps at FF (partition flops 512 to 671 ps, top flops 446 to 835 ps), with the partitions' parasitics not annotated | flat timing | open, and the check itself fails on 308,617 unannotated drivers |
| Clock skew inside each level, SS | - | partition 60 ps; top 337 ps, port registers 235 ps from their mean | signoff-p3, signoff-t1 | - |
| Hold buffers | under 10% of cell area | 4.14% over the tracker (29,943 buffers) | check_cells | met |
| SLVT share | at most 35% of cells | 2.5% over the tracker | check_cells | met |
| Static IR drop at 1.25 x power | 3% per rail | 9.95% (VDD) and 9.78% (VSS): partition 0.53%, top 7.43% and 7.30% at the workload's power | check_ir_drop, signoff-p3, signoff-t1 | open |
| BIST through the TAP on the final netlists | pass | clean run and five fault runs pass | gate BIST | met |
| Four-state reset simulation | no control output unknown | pass | fourstate | met |
| Coverage, lines and branches | 90% | partition 99.3% and 98.3%; top 97.7% and 95.9% | signoff-p3, signoff-t1 | met |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | partition 30 and 18; top 27 and 19 | signoff-p3, signoff-t1 | met |
| DRC and LVS | no error beyond a stock block's | partition 0 and clean; top 0 (on 314 of its 1,566 windows) and LVS clean | signoff-p3, signoff-t1 | met |
| Synthesized cells, partition | about 26,000 (ceiling 52,000) | 68,975 (63,855 logic) | signoff-p3 | over the plan, inside the size bar |
| Synthesized cells, top's own | about 16,000 (ceiling 32,000) | 41,470 | place-t3 | over the ceiling |

Outlines: the partition's die is 183.8 x 140.4 um (25,808 um2, core 181.7 x
138.2 um at 53% utilization once grown by 20%), and the top's die is 860.5 x
174.7 um (150,330 um2). The workload's power is 187.8 mW at the top
(signoff-t1) and 40.2 mW in one partition (signoff-p3).

## What is closed and what is open

Closed: the specification and interface description, the reference model and
its cases, the RTL of every unit with the testbench passing all eleven runs at
both levels and the mutant and coverage bars met, the constraints of all four
modes with their exceptions' reasons and proofs, and the flow of both levels
from synthesis to GDS with the scan chains stitched in it. The partition is
routed clean and passes every sign-off check but rtl: setup, hold, clock slew
and skew, electrical, crossings, power, IR drop, DRC and LVS. The top is
routed clean and passes structure, bench, gatesim, mutants, coverage, power,
routing, DRC on the windows drawn, and LVS. Memory BIST runs
through the TAP on the final netlists of both levels together, and the
partition's chains flush on its final netlist. CI runs the lock, design,
bench, mutants and coverage at both levels, the partition through global
placement with its checks, and the early sign-off runs (`make ci`).

Open, each with its figure in `signoff/pending`:

- rtl (partition): the check's reading of the RTL turns the
  orthonormalizer's accumulator arrays into memories and matches 2,030 of
  the final netlist's registers to nothing, so 3,984 registers read as
  different, while equiv and gatesim pass (runs/route-p3.rst). The arrays'
  writes are to be decoded per row, which is an RTL change, so the RTL is
  not frozen yet.
- Top timing: setup misses on the ingest slices' paths into the partitions,
  hold misses on the north-band ingest slices and at FF on the input ports,
  and slew and capacitance on the result slices' inputs from the
  partitions, all from a clock tree and repair that were judged on estimates
  and not repaired after routing (runs/route-t2.rst).
- Top IR drop: 7.43% on VDD and 7.30% on VSS against the top's 1.8% share,
  through 1.6 um M8 and M9 straps at a 50 um pitch fed at one point per bump.
- Top equiv and rtl: the RTL wires each partition's `scan_in` pin from the
  top's port, while the flow drives it from a lockup latch; rtl also differs
  on `u_pmi.q_buffer`, the same kind of array as in the partition.
- Top constrained: the SI setup exception also covers the hops between `clk`
  and `aclk` segments, which leaves those crossings without a bound; it is
  to be limited to paths within one clock.
- clk skew across the hierarchy (DR-10): the tree builder balances the top's
  flops against the partitions' insertion delay from their views, but the
  ingest slices in the north band arrive up to 235 ps late. The flat timing
  script itself fails on this pass, since it annotates none of the
  partitions' nets (308,617 drivers), so its skew of 389 ps at SS is not a
  sign-off figure.
- Scan at the top: six hops of 136 to 308 um, where the placement-ordered
  clusters take flops from the north band and from the AXI registers spread
  along the south band.
- The channel between `u_part2` and `u_part3` is 12.31 um, since the
  partition origins snap to a 0.432 um grid after a 12 um channel.
- The timing ECO on a routed database (flow/eco.tcl with ECO_REPAIR = 1)
  took up every net again in its detailed route, so it is off, and no level
  has a timing repair after routing yet.
- Cell counts are well over the plan (doc/floorplan.rst), which is why the
  top's outline grew from the plan's channels and bands.
- `make signoff` has not been run end to end from a clean checkout; its
  steps were run one by one in this pass, as the run records say.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, mutants and coverage at both levels, the partition through global placement, the early sign-off checks and the floorplan check, as `.ci/run` calls it |
| `make signoff` | Both levels to GDS, the sign-off command on each, and every check of the project's own on the final databases and netlists (hours) |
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
