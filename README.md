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

*The top level as routed in run route-t3 (die 858.0 x 176.9 um), drawn by
`flow/layout_picture.py`: the four partitions (grey), the two metric memories
(dark blue) and the top's own cells coloured by unit, with the PMI search in
orange in the centre. The routed partition (run route-p5) is in
`doc/images/csi_partition_route.png`.*

**Not signed off.** Both levels are routed to GDS and went through `make
signoff` (run signoff-2). The partition's sign-off run ends OPEN on one
pending check (rtl, 32 registers); the top's fails on slack, electrical,
clocks and IR drop by the figures below, and on the record of its figures. The figures are from the RTL of
commit 8987617 (the last RTL change) and the flow of commit 227b78d, in the
runs that each row names; the run records are in `runs/`.

## Targets and results

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Subband time at LANES = 2 | 1,600 cycles | 1,304 | bench, workload | met |
| Orthonormalization | 160 cycles | 150 | bench, workload | met |
| BIST run, launch to done | 10,000 cycles | 5,135 on RTL and on the final netlists through the TAP | bench; gate BIST | met |
| Setup at SS, partition (func, bist / shift, capture) | 0 ps | +36.6 / +1,409.5 | signoff-2 | met |
| Hold at SS and FF, partition | 0 ps | +20.1 and +1.4 in every mode | signoff-2 | met |
| Setup at SS, top, func and bist | 0 ps | -69.4 on 5 endpoints (partition status pins into `u_axi_regs` read data); shift and capture met | signoff-2 | open |
| Hold at SS, TT and FF, top | 0 ps | -14.2 at FF on 11 endpoints (`u_axi_regs` configuration registers into the partitions' pins); SS and TT met | signoff-2 | open |
| Slew and capacitance, top | Liberty's | slew over on 35 pins at SS (worst 0.485 ns against 0.32, the status nets from the partitions to `u_axi_regs`); capacitance met | signoff-2 | open |
| Port-register skew, top | 5% of the period | 24.7 ps on clk and 44.3 ps on aclk at SS in func (at most 58.8 and 117.6); met in every mode and corner | signoff-2 | met |
| Clock slew, top | 60 ps | 88.4 ps at TT on one pin (`u_axi_regs/s_axi_rdata[10]_reg/CLK`) | signoff-2 | open |
| Partition utilization | 53% | 52.6% routed | signoff-2 | met |
| Plain channels | at most 12 um | 11.88 um (u_part2 to u_part3) | route-t3 | met |
| Scan chains | 32, within 2% of the mean | 32 of 1,729 to 1,738 flops (0.37%), 80 lockup latches; partition segments 1,496 to 1,497 | route-t3, route-p5 | met |
| Scan hops | at most 30 um off partition boundaries | partition 27.9 um; top 27.9 um | route-t3, route-p5 | met |
| Scan shift on the final netlists | every chain flushes | partition 8 of 8; tracker 32 of 32 | signoff-2 | met |
| clk skew across the hierarchy | 100 ps | 210.4 ps at SS and 181.8 ps at FF (partition flops 511 to 660 ps, top flops 450 to 645 ps at SS) | flat timing | open |
| Clock skew inside each level, SS | - | partition 63.6 ps with 271 ps latency; top 195 ps with 485 ps latency | signoff-2 | - |
| Hold buffers | under 10% of cell area | 3.85% over the tracker (27,676 buffers) | check_cells | met |
| SLVT share | at most 35% of cells | 2.8% over the tracker | check_cells | met |
| Static IR drop at 1.25 x power | 3% per rail | VDD 1.25 x (0.53% + 2.34%) = 3.59%, VSS 2.94% | check_ir_drop, signoff-2 | open |
| BIST through the TAP on the final netlists | pass | clean run and five fault runs pass | gate BIST | met |
| Four-state reset simulation | no control output unknown | pass | fourstate | met |
| Coverage, lines and branches | 90% | partition 99.3% and 98.3%; top 97.7% and 95.9% | signoff-2 | met |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | partition 30 and 18; top 27 and 19 | signoff-2 | met |
| DRC and LVS | no error beyond a stock block's | partition 0 and clean; top 0 (on 310 of its 1,548 windows) and LVS clean | signoff-2 | met |
| Synthesized cells, partition | about 26,000 (ceiling 52,000) | 68,669 (63,588 logic) | signoff-2 | over the plan, inside the size bar |
| Synthesized cells, top's own | about 16,000 (ceiling 32,000) | 39,369 | synth-2 | over the ceiling, inside the size bar |

Outlines: the partition's die is 183.4 x 140.4 um (25,747 um2, core 181.2 x
138.2 um at 53% utilization once grown by 20%), and the top's die is 858.0 x
176.9 um (151,729 um2). The workload's power is 187.2 mW at the top and
40.1 mW in one partition (signoff-2).

## What is closed and what is open

Closed: the specification and interface description, the reference model and
its cases, the RTL of every unit with the testbench passing all eleven runs at
both levels and the mutant and coverage bars met, the constraints of all four
modes with their exceptions' reasons and proofs, and the flow of both levels
from synthesis to GDS with the scan chains stitched in it. The partition is
routed clean and passes every sign-off check but rtl. The top is routed clean
and passes equiv, rtl, crossings, constrained, power, routing, LVS,
port-register skew, bench, gatesim, mutants and coverage. Both levels' chains
meet the balance and hop targets and flush on the final netlists, and memory
BIST runs through the TAP on the final netlists of both levels together.
`make signoff` runs every level's sign-off and every check of the project's
own; CI runs the lock, design, bench, mutants and coverage at both levels,
the partition through global placement with its checks, and the early
sign-off runs (`make ci`).

Open, each with its figure in `signoff/pending`:

- rtl (partition): 32 registers of the update lanes differ. The RTL
  registers a constant 1 at bit 0 of `start_raw_re` and `start_raw_im` in
  `csi_cmac_lane`, which synthesis ties off, so the registers fed from it
  start from other states. The fix is that bit as a constant in the RTL,
  then a new implementation of both levels, so the RTL is not frozen yet
  (deliverable 7 of the first full pass).
- Top timing across `clk` and `aclk`: the AXI registers on `aclk` are
  clocked 300 to 450 ps before the `clk` registers, since the tree builder
  balances each clock alone. The partitions' status pins then miss setup
  into the read data registers by up to 69 ps, through a 700 um net from
  `u_part3` that also breaks the slew limit, and the configuration registers
  miss hold by 14 ps into the partitions' pins at FF. `aclk` needs the
  latency of `clk` at its root, as the plan's clock section has it, and the
  status nets need buffers or a register stage near the AXI registers.
- One `aclk` register clock pin has 88 ps of slew at TT.
- IR drop at the top: VDD 2.34% and VSS 1.83% against the top's 1.8%
  share, at the middle of the partitions, down from 7.4% with the denser M8
  and M9 mesh. The M7 straps that feed the partitions' M6 pins are next.
- clk skew across the hierarchy (DR-10): the flat run reads 210.4 ps at SS and 181.8 ps at FF across 47,912 partition flops and 7,355 top flops, against 100 ps, with partition flops from 511 to 660 ps and top flops from 450 to 645 ps at SS. The designed trunk is
  not built; the tree builder balances the partitions' pins by their views'
  insertion delay and the north band on its own nets.
- The record check at the top: this pass moved its main figures by more
  than 2% from `runs/signoff.csv`, which the next whole top run is to renew
  with `--record`.
- The timing ECO on a routed database (flow/eco.tcl with ECO_REPAIR = 1)
  took up every net again in its detailed route, so it stays off, and the
  last misses above are not repaired after routing.
- Cell counts are well over the plan (doc/floorplan.rst), which is why the
  top's outline grew from the plan's channels and bands.
- The partition's router needs 30 GB and the machine has 47 GB: one routing
  attempt and one sign-off run were killed for want of memory while other
  jobs ran beside them (runs route-p5 and signoff-2).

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
