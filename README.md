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

![Placed top level](doc/images/csi_tracker_place.png)

*The top level as placed in run place-t3 (core 822.1 x 158.8 um), drawn by
`flow/layout_picture.py`: the four partitions (grey), the two metric memories
(dark blue) and the top's own cells coloured by unit, with the PMI search in
orange. The west-column units still spread along the south band, which is
open.*

**Not signed off.** The design is placed at both levels, the partition's
scan chains are stitched, and the partition has been through the clock tree
and global routing; no level has been through the whole sign-off run yet.
The figures below are from the RTL of commit 8987617 (the last RTL change),
in the runs that each row names; the run records are in `runs/`.

## Targets and results

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Subband time at LANES = 2 | 1,600 cycles | 1,304 | bench, workload | met |
| Orthonormalization | 160 cycles | 150 | bench, workload | met |
| BIST run, launch to done | 10,000 cycles | 5,135 | bench, bist | met on RTL |
| Setup at SS, func and bist, partition | 0 ps | +24.2 placed; after the tree on the stitched database -190.4 on six scan_out ports, met elsewhere | modes-1, cts-p2 | open |
| Setup at SS, func and bist, top | 0 ps | +5.4 placed | place-t3 | open |
| Setup in shift and capture, placed | 0 ps | +2,824 partition, +5,883 top | modes-1, place-t3 | met so far |
| Hold in every mode, SS and FF, routed | 0 ps | not run | | open |
| Partition utilization | 53% | 48.8% placed, 51.2% after the tree | place-p4, cts-p1 | open |
| Plain channels | at most 12 um | 4 um as drawn | place-t3 | not checked by script |
| Scan chains | 32, within 2% of the mean | partition 8 segments of 1,500 to 1,501; top trial 32 within 0.88% | place-t3, scan trial (doc/dft.rst) | top not stitched in the flow yet |
| Scan hops | at most 30 um off partition boundaries | partition 26.6 um; top trial 2 hops of 151 and 33 um | place-t3, scan trial | open at the top |
| clk skew across the hierarchy | 100 ps | not run | | open |
| Hold buffers | under 10% of cell area | 3.8% (partition, 5,989 buffers, scripts/check_cells.py) | cts-p2 | partition only |
| SLVT share | at most 35% of cells | 2.6% partition, 2.1% top | cts-p2, place-t3 | met so far |
| Static IR drop at 1.25 x power | 3% per rail | not run | | open |
| BIST through the TAP on the final netlists | pass | passes on RTL only | bench, bist | open |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | top 27 and 19, partition 30 and 18 | signoff --only mutants | met |
| Synthesized cells, partition | about 26,000 (ceiling 52,000) | 68,978 | doc/floorplan.rst | over the plan and the ceiling |
| Synthesized cells, top's own | about 16,000 (ceiling 32,000) | 41,470 placed | place-t3 | over the ceiling |
| Detailed routing, partition | no violations | 6,475 at 80% of the first repair iteration, stopped | route-p1 | open |

## What is closed and what is open

Closed: the specification and interface description, the reference model and
its cases, the RTL of every unit with the testbench passing all eleven runs at
both levels and the mutant bars met, the constraints of all four modes with
their exceptions' reasons, the flow through placement at both levels with
setup met in every mode once placed, the partition's scan stitching, and CI
(about 20 minutes).

Open: the top's placement of its west-column units and its scan stitching,
the designed clk trunk of the top, detailed routing and GDS of both levels,
the whole sign-off run of each level, and the checks that need final
netlists (flat timing and skew, IR drop, the scan shift and the BIST run on
final netlists). The RTL is not frozen yet. Every miss that a check reports
stands in `signoff/pending` with its figure. Both levels are well above the
planned cell counts (see `doc/floorplan.rst`), so the partition's outline is
about 182 x 138 um instead of the planned 126 x 96 um.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design and testbench at both levels, mutants, the partition through global placement, the early sign-off checks and the floorplan check, as `.ci/run` calls it |
| `make place-partition`, `make place-top` | The flow of one level through placement |
| `make route-partition` | The partition through detailed routing |
| `make check-scan-partition` | Stitches the partition's chains and checks them |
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
