Sizes and floorplan
===================

This page derives the block's main sizes from the synthesized netlists and
the specification's targets: the lane count, the partition outline at 53%
utilization, and the die outline of the strip. The flow scripts
(``flow/csi_partition_floorplan.tcl`` and ``flow/floorplan.tcl``) compute the
same figures from the netlist they are given, so the numbers below are those
of the runs named with them.

Lane count
----------

``LANES`` sets how many complex multiply-accumulate lanes a partition has.
A snapshot takes 36 / ``LANES`` cycles and the update of a subband 256 /
``LANES``, so a full subband of 64 snapshots takes about 2,304 + 256 cycles
with one lane, 1,152 + 128 with two and 768 + 86 with three, plus about 25
cycles of drain. Only two or three lanes meet the specification's 1,600
cycles. The partition test measured 2,602, 1,304 and 914 cycles.

Each lane costs about 6,400 cells, so two lanes are nearest the planned
26,000 cells per partition, and ``LANES`` is 2. The partition is still well
above that plan (table below), because its multipliers are larger in this
library than the plan assumed.

Cells per unit
--------------

.. list-table:: Synthesized cells at the RTL of commit ac59fdf
   :header-rows: 1

   * - Level
     - Unit
     - Cells
     - Area (um2)
   * - partition
     - orthonormalizer (``u_ortho``)
     - 34,698
     - 4,610
   * - partition
     - update array (``u_update``)
     - 25,904
     - 3,940
   * - partition
     - BIST engine (``u_bist``)
     - 3,545
     - 513
   * - partition
     - ingest (``u_ingest``)
     - 2,801
     - 647
   * - partition
     - sequencer (``u_ctrl``)
     - 1,196
     - 153
   * - partition
     - subspace store (``u_store``)
     - 808
     - 1,460
   * - partition
     - total
     - 68,978
     - 11,326
   * - top
     - PMI search (``u_pmi``)
     - 29,358
     -
   * - top
     - total of its own
     - 39,510
     -

Areas include the memories (ingest RAM 281 um2, each bank 702 um2). The
partition counts come from ``yosys -c flow/synth.tcl`` run on that commit;
the top's are from the quick placement run recorded with the top's timing
fixes. The partition's total is that of run synth-2 before it mapped the
register arrays word by word, which left 68,672 partition cells and 39,369
of the top's own. The first synthesis (run synth-1) had 90,347 partition
cells, most of the difference in the orthonormalizer, which went from four
complex multipliers to two.

Partition outline
-----------------

The core holds the standard cells and taps plus the three memories at 53%
utilization. The flow grows the synthesized cell area by 20% for scan, the
clock tree and repair before it sizes the core, and keeps the plan's aspect
ratio of about 1.31. With the netlist of run synth-2 this gives a core of
181.2 x 138.2 um (25,052 um2) and a die of 183.4 x 140.4 um (25,747 um2),
against the plan's 126 x 96 um core. Routed, the partition filled 52.6% of
the core in run route-p5, and 52.8% in run route-p7, the partition that
signed off in run signoff-5.

Strip
-----

The die is a row of, from west to east: an 18 um column for the AXI slave,
the TAP and the BIST controller; ``u_part0`` and ``u_part1`` with a 12 um
plain channel; the centre region of 80 um for the PMI search and its two
memories; ``u_part2`` and ``u_part3``, mirrored, with a 12 um channel. A
10 um band runs along the north edge and a 24 um band along the south edge.
The partition's width thus sets the strip's length, and its height the
strip's height. The partitions stand on a 0.432 um grid, the one after each
channel rounded down so that no channel is wider than 12 um. With the
partition of run route-p5 (183.4 x 140.4 um) the die is 858.0 x 176.9 um
(151,729 um2). Every later partition kept that outline, so the top of runs
route-t5 and place-t6 has the same die.

The first plan had 4 um channels, a 60 um centre and bands of 3 and 15 um,
sized for 16,000 top cells. The top has three times that, and its global
route at that outline (824.3 x 160.9 um) overflowed in 36,316 gcells, most of
them on nets that crossed a partition between the two bands because the
channels could not carry them (run groute-t1). The wider channels and bands
removed the overflow. Channels stay at the specification's 12 um at most.
The north band grew from 8 to 10 um when the ingest slice above ``u_part3``
overflowed with its hold buffers (run groute-t3).

Regions and keep-outs
---------------------

Three exclusive fences place the top's units where the strip plans them.
The west column fence takes ``u_axi_regs``, ``u_tap`` and ``u_aclk_reset``
beside their ports, the centre fence takes ``u_pmi``, ``u_metric_bist``,
``u_report_slice`` and ``u_clk_reset``, and a fence in the south band just
west of the centre, 120 um wide, takes ``u_bist_ctrl``. Each fence is one
rectangle with its edges on the site and row grid, 2 um clear of the die
edge for the port buffers and 0.5 um clear of the partitions. Global
placement takes the same 1,919.7 um2 of fixed cells off the free area of
every fence (GPL-0017 prints it for each), so each fence has that much area
above its own cells' need.

The BIST controller was first planned in the west column beside the TAP. It
runs on ``clk`` alone and talks to the four partitions' BIST engines, whose
pins face the south band, and to the metric BIST, and only its request,
status and diagnosis words cross to the TAP, under the crossing
constraints. It moved twice in run signoff-6:

- In the west column its flops were the latest of the top's ``clk`` tree
  (881 to 926 ps at SS before the ECO, 400 um from the root), so the ECO
  delayed 736 other leaf groups to meet them, and its paths to ``u_part3``
  ran 800 um (run route-t6). Once the TAP took its own ``tck`` copies of the
  status and diagnosis word (commit 5aa09c8), the column no longer held its
  four units either: ``[ERROR GPL-0301] Utilization 107.453 % exceeds
  100%``.
- In the centre fence its status and diagnosis words to the TAP took the
  10 um north band over ``u_part1``, since the partitions block M2 to M6 for
  the top. The full global route after the repairs then ended with 180
  gcells over on M2, M4 and M6 around x = 276 um, beside the ingest slice of
  carrier 1 (``[ERROR GRT-0116]``).

In the south band those words run to the west column along the 24 um band
that carries the partitions' BIST wires, and the controller's flops sit 30
to 150 um from the ``clk`` root. A first fence of 60 um (1,268 um2) got a
negative utilization from the fixed-cell deduction above, and placement
diverged (GPL-0305). No layout with the 120 um fence had been through
global routing when these notes were written.

The fences guide global placement only. Detailed placement in this
OpenROAD could not legalize the fenced groups. It stopped on PMI cells near
the centre's south end (DPL-0017) with the fences exclusive and with them
suggested, at a reach of 40 um and of 27 um, and had not finished after 10
minutes with an unbounded reach. With the groups removed it took 2 s (run
place-t6). So the global placement stage writes each fence into a block
property (``fences``) and removes its region. The global placement,
placement and tree stages report the cells of each fenced unit that lie
outside its fence (``reports/STAGE_fences.rpt``). Repeaters, hold buffers
and tree buffers carry their driver's unit in their names and are counted
apart, since they stand along the nets that leave the fence. After repair
and legalization in run place-t6, 10 of the west column's 4,107 cells stood
outside it, by at most 1.2 um, and 2 of the centre's 31,932, by at most
0.3 um.

Every memory, at both levels, has a 2 um hard placement blockage around it
from the floorplan on, and its rows are cut 2 um from it by the tap
insertion. Global placement stops at 10% overflow and still leaves a few
cells over the blockage, so its stage moves each of them to the nearest edge
of the blockage before it writes its database. That keeps the 1 um keep-out
of the floorplan check true from global placement on. Run route-p7 built
the partition with the blockage before the stage moved any cell, and its
global placement left two cells within 1 um of a memory (0.57 and 0.49 um).
The move takes 9 cells out of the blockages of that database, after which
the floorplan check passes.

The top's long nets get a repeater at least every 100 um in design repair
(``REPAIR_MAX_WIRE``), besides the 30% slew margin. With the margin alone,
nets of 220 to 230 um reached 0.34 ns of slew at their drivers (run
signoff-4), because the placement and global-route estimates leave out the
coupling capacitance of the crowded bands. The same layout reached up to
0.74 ns at the partition pins (run views-1), where the views then set no
limit. Each input pin of the partition's views now carries the kit's
``max_transition`` of 320 ps, so repair and sign-off at the top judge those
pins too.

The ECO stage then takes each driver whose net is still within 5% of the
slew limit on the extracted parasitics and gives it the first LVT cell of
its function, of the same size or larger, that brings the net under that
target. On the fenced top of run route-t6, with the repeaters, the worst
partition input stood at 246.4 ps, and the ECO found one driver over its
target of 304 ps and sized it from 325.2 to 265.1 ps. The layout of run
signoff-4 had 92 pins over 304 ps.

Power grid
----------

The partition has M1 and M2 rails under M5 and M6 straps at a 5.4 um pitch,
and its supply pins are the M6 straps. The top adds its own rails and M5 and
M6 straps, M7 straps of 0.544 um (the widest M7 that the kit allows) at a
5.4 um pitch for each rail over everything, and a mesh of M8 and M9 straps
under the bumps. M7, M8 and M9 have 0.4 ohm a square, and the kit allows M8
and M9 at most 2 um wide, so the mesh has 2 um straps at a 5 um pitch for
each rail, VDD and VSS alternating 2.5 um apart. Bumps stand on a 50 um pitch
for each rail, with VSS 25 um west and 25 um north of VDD.

For the IR check each bump is a 16 um pad that feeds the two or three straps
of its rail under it, at points 2 um apart (``scripts/bump_sources.py``
writes them). The grid got there in three steps:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - Run
   * - M8 and M9 straps of 1.6 um at the 50 um bump pitch, one point a bump
     - 7.4%
     - signoff-t1
   * - M8 and M9 at 10 um, M7 at 10.8 um
     - 2.34%
     - signoff-2
   * - M8 and M9 at 5 um, M7 at 10.8 um
     - 1.75%
     - ir-t1
   * - M8 and M9 at 5 um, M7 at 5.4 um
     - 1.22%
     - ir-t1

The drop lies in the middle of the partitions, where their current spreads
from the bumps through the mesh and comes down the M7 straps into the
partitions' M6 pins. M7 carried 0.1% of the top's signal routing in run
route-t1, so its denser straps take no track that the router needs.

Clock trees
-----------

The partition's tree is built by the tree builder from its ``clk`` pin, with
sink clustering and BUFx4 to BUFx12 buffers in the clock Vt. Each memory
clock pin gets a buffer of its own beside it, fed from the input of the
nearest leaf buffer. The partition's Liberty views carry the built tree as
the ``clk`` pin's minimum and maximum clock tree paths, which the top's tree
builder balances against. Each view is written in a session of one corner,
because with several corners loaded every view takes the slow
clock-to-output, and from the SDC with ``set_driving_cell`` turned off,
because the model would otherwise count the port's driver into every arc.
The views are timed on the partition's extracted parasitics, read back
through SPEF so that the coupling capacitance counts. Without it, the views
of run route-p5 gave 138 to 210 ps of clock tree path at SS, and those of
run route-p6, read through SPEF, give 200 to 289 ps.

At the top the tree builder sees each partition as one pin with that
insertion delay, balances each clock alone, and keeps its buffers at most
60 um apart. The registers above each partition have a ``clk`` net and root
buffer of their own (``flow/clock_split.tcl``). The builder's balance comes
from placement estimates, and in run signoff-2 it left the top's ``clk``
flops 450 to 645 ps from the port at SS, the partitions' flops 511 to 660 ps
and ``aclk`` 300 to 450 ps ahead of ``clk``.

A stage of its own between the tree and global routing,
``flow/csi_tracker_clock_balance.tcl``, routes the design globally, measures
the arrivals on the global routes' parasitics and adds chains of the tree's
own buffer types, so that the corners track:

1. Registers on a branch net that also feeds buffers get a leaf buffer of
   their own.
2. Each partition's ``clk`` pin is brought to the latest of the four, with
   BUFx12 chains.
3. The target is the partitions' mean flop latency, the pins' mean arrival
   plus the mean of the view's two clock tree paths. Where the top's median
   ``clk`` leaf group is later than that, all four pins are delayed to it
   first, since a chain can only add delay.
4. ``aclk`` gets one chain at its root for the delay that all its leaf
   groups lack.
5. Every leaf group of ``clk`` and ``aclk`` more than 12 ps early gets a
   BUFx4 chain ahead of its driver, in up to four passes.

Global routing then starts afresh on the balanced database, with its repair
of slew, setup and hold. In run route-t4 the balancing brought the top's
``clk`` leaf groups to 712 to 786 ps (median 737 ps) and ``aclk`` to 713 to
749 ps, against the partitions' flops at 727 ps on the global routes'
estimates, with 456 leaf buffers split off branch nets and 239 buffers in
chains. The flat timing script then measures the skew across the hierarchy
on the sign-off parasitics (Target checks, "Flat timing and skew").

Once routed, the estimates proved off. In run signoff-3 the balancing had
brought the four ``clk`` pins within 10 ps of each other on the global
routes, and the routed parasitics spread them again, so that ``u_part0``'s
flops were clocked 19 to 44 ps after the other partitions' (medians at SS
and FF). The ECO stage therefore corrects the tree on the routed database
(``flow/csi_tracker_eco.tcl``, sourced by ``flow/eco.tcl``). It extracts the
parasitics and reads every flop's midway latency, between early and late
arrival, at SS and at FF, as flat timing measures it. It then fits every
``clk`` and ``aclk`` flop into one window at each corner, the narrowest
from 60 ps up that both corners allow. Nothing in the ECO can make a top
flop earlier, so each window ends at or after the latest flop.

- The partitions' flops follow from their pin arrival and the partition's
  own flop latency after the pin, which its view sessions write to
  ``csi_partition_SS_clock.txt`` and ``csi_partition_FF_clock.txt``. A late
  pin loses BUFx12 buffers of its balancing chain, and an early one gains
  some.
- Each top leaf group gets a chain of BUFx4 ahead of its driver.
- A chain mixes the tree's LVT buffers with SLVT ones of the same size.
  Their delays are measured on the balancing stage's own chains, the SLVT
  ones by swapping those chains for a moment: 25.9 and 22.0 ps at SS, 15.0
  and 14.0 ps at FF for the BUFx4 of start 8's route (run skew-t1). The two
  ratios of FF to SS delay, 0.58 and 0.64, let a chain add more at FF for
  the same delay at SS. Each element takes the mix that puts it nearest the
  middle of both windows.

Up to run signoff-6, start 7, the window was 95 ps of late arrival at SS
alone. That start's flops then spread over 119.8 ps at SS and 140.3 ps at
FF in flat timing: the west column's flops, on long wire-bound branches,
keep 0.68 of their SS latency at FF, the chains of LVT cells 0.58, and the
ECO's new route moved the partition pins apart again (run skew-t1).

In run route-t5 the routed partition pins lay 33 ps apart, where the
balancing had put them within 4 ps on its estimates. The correction took one
buffer from the chains of ``u_part0`` and ``u_part1``, added one to
``u_part2`` and gave 29 early top groups a chain. Flat timing then found the
flops within 90.9 ps at SS (627.2 to 718.1 ps) and 81.2 ps at FF (run
signoff-4). On the fenced top the west column's flops end the window much
later, and the correction delays everything else towards them (run
route-t6, given in "Clock distribution" of the specification). With the
window at both corners, flat timing on the top of run signoff-6, start 9,
found the flops within 108.2 ps at SS and 102.8 ps at FF: the ECO's new
route, after the correction, widened its 65 ps window by about 40 ps (run
skew-t1).

The ECO stage at both levels then works on the same extraction. It
repairs slew and capacitance, sizes the drivers of nets that are still near
the slew limit (above), repairs setup with ``scan_en`` and ``test_mode``
held low, to a margin of 5 ps in the partition and 15 ps at the top, and
repairs hold to a margin of 8 ps. At the top it first splits routed runs over 200 um with a repeater, since
the final route of run signoff-6 (start 6) left ``u_part3/cfg_bwp_size[3]``
259 um from its last repeater at 445 ps of slew (at the level's 100 um
pitch, in start 7, the step split 149 nets with BUFx2 cells between the
existing repeaters of the 800 um paths and cost them over 100 ps of
setup), and repairs the west column's hold with 25 ps more
uncertainty on its 699 clock pins, since that route moved the west
column's clk leaves, 400 um from the root, by -15 to +34 ps at SS and left
nine ``u_axi_regs`` endpoints at up to -20.4 ps of hold. The setup
repair came with the fenced top, whose paths between the west column and
``u_part3`` run 800 um. On the extracted parasitics of run route-t6 they
stood at -55.4 ps, and the repair brought them to +6.0 ps with 37 cells
resized. The port budgets count from the routed clock arrival, since the
SDC is read after the extracted parasitics. Read before them, as in the
stages up to routing, the budgets counted from another register, and the
partition's scan input paths, which the flow had at +0.1 ps, failed
sign-off by 6.0 ps (run signoff-3).

New cells are legalized with every other cell locked. The detailed router
can't keep the existing wires while it routes a few changed nets. Given only
those, it routed every net again over the old wires and stood at 1.3
million violations at 60% of its first pass (run eco-p1). So every
signal net loses its wires and is routed again from a full global route
with the level's layer adjustments, which takes as long as the route stage.
The incremental global route is not used, because it stopped with an
internal range error after the fenced top's 3,664 changed cells (run
route-t6). The ECO of run route-t6, started again with the full global
route, routed its 55,699 nets globally without overflow, and its detailed
route was stopped in its first pass.

Since the ECO repairs against routes that it then replaces, the top has one
more stage after it (``flow/trim.tcl``) that works on the final routes and
moves no wire. The kit's L, R and SL flavours of a cell differ only in their
implant layer, so a cell can take another flavour of itself in place. The
stage gives each slew driver over 95% of the limit a faster flavour, swaps
every cell on a func path within 2 ps of failing to its next faster flavour
a round at a time, and slows cells on failing hold paths where their setup
slack leaves 30 ps. It stops with an error if a swap changed a footprint,
and undoes the swaps on the paths whose hold fell below the worst before
(the setup swaps) or the hold swaps as a whole where they made setup or
hold worse. On the routed top of
run route-t6 before its ECO it took func setup from -71.2 to +14.5 ps with
139 swaps, and its hold step took 81 failing hold endpoints to 66 (run trim-t1). The flow's extraction and the
sign-off command's gave that path the same slack to 0.1 ps there. The
stage extracts in a session of its own (``flow/write_spef.tcl``):
extraction orders each net's wire and drops the router's minimum-area
patches, and the trimmed top of run signoff-6 (start 6), written after
extracting, failed the sign-off routing and DRC checks with 24,620 M2
minimum-area and 51,805 V1 enclosure markers.

A first try at patching the final routes failed: a last stage that added
61 hold buffers and repaired 2 slew nets on the trimmed top, cleared the
124 nets that they touched and routed them with the incremental global
route, had the router stand at 153,205 violations at 20% of its first
pass (trial patch-x, in the record of run signoff-6). A second try on the
trimmed top of start 9 (trial patch-x2, "Patch trial" in the same record)
cleared nothing but the nets that the hold repair reconnected, kept the
incremental global route's guides, and locked the unchanged cells while
the new ones were legalized. The router then kept the other wires and
finished clean in five iterations (2,024 s), hold went from -30.3 to
+2.9 ps in the flow's extraction, and the clock arrivals moved by 0.5 ps.
The top's patch stage (``flow/patch.tcl``, between the trim and the final
stage) is built on it: on the trimmed routes it puts a BUFx16f repeater
midway on the last run of each net over 95% of the slew limit, whose
driver is that buffer already, repairs hold (to a margin of 4 ps then, 8 now), locks the
unchanged cells while the new ones are legalized, clears the wires of the
nets whose pins changed, and routes those alone. It then reports the clk
spread across the hierarchy on a new extraction. On the trimmed top of run
signoff-6, start 9, it added 2 repeaters and 297 hold buffers and routed
593 nets clean in 28 minutes; the flow's extraction then gave func setup
+2.3 ps, hold +2.7 ps and no slew miss (trial patch-x3). Its sign-off in
start 10 passed slew and missed hold by 2.2 ps on input port paths and
removal by 3.2 ps on ``rst_n``: the stage read the SDC before its SPEF, so
the port budgets counted from a register picked on unextracted clock nets,
13 ps later at FF than the sign-off's. It now reads the SDC after the SPEF,
as the ECO does.

The stage then has three more steps, each from a run that showed the need.
A weak buffer (BUFx2 to BUFx4) that drives a partition input at more than
80 ps of slew at SS becomes a BUFx12f: the partition's view times its input
arcs from the pin and misses how a slow edge slows the buffer behind it,
and flat timing of start 11 had a ``cfg_bwp_size`` path into ``u_part3`` at
-32.6 ps behind a BUFx2 at 151 ps. clk is fitted into one window of 88 ps
at SS and FF (``flow/clock_patch.tcl``): each partition's clk pin (with its
flops' window from the latency file) and each net of top flops that lies
outside the window gains or loses a chain buffer, the fewest edits that fit
every element, and none that moves a group of flops by more than the setup
slack it leaves, less 2 ps. On start 10's database it made 9 edits and took
the flow's clk spread from 110.1 and 103.7 ps to 85.6 and 84.1 ps (trial
cp-x1), and flat timing of start 11 read 83.3 ps at SS and 84.1 ps at FF.
Start 11 had no setup guard and delayed ``u_part3`` by 22.9 ps, which took
its read-data paths into ``u_axi_regs`` to -24.4 ps; a setup repair after
the edits did not see it, because the nets that a repair changes lose their
extracted parasitics in the session. After the clock edits, the band
nets' repeater chains are laid straight where setup is short
(``flow/band_patch.tcl``). Those nets were buffered after global
placement on Steiner routes across the partitions, and the repeaters went
to the nearest free sites, in the north band, the channels and the centre:
the chain from ``u_axi_regs`` to ``u_part3``'s ``cfg_step[0]`` pin ran
1,069 um of hops for an 856 um way along the south band, its last run of
84 um reached the pin at 82.7 ps of slew, and flat timing of start 13 had
the path at -41.1 ps at SS where the partition's view, timed from a sharp
edge at the pin, gave +1.5 ps. Each chain of single-load buffers between a
partition pin and its far end whose setup slack at SS is under 80 ps and
whose hops run over 1.1 times the way (down or up the far end's column,
along the band 3 um off the partitions' edge, into the pin) gets its
buffers set at even steps along that way; none is added or removed. On
start 13's trimmed database that is 36 chains (502 buffers, into
``u_part2`` and ``u_part3`` and from ``u_part3``), legalized with at most
10.7 um of displacement. The hold repair comes last, to 8 ps of margin
since start 13 missed by 0.025 ps at FF with 4. On start 16 flat timing
had one of the 16 paths left, at -19.9 ps: the step had set that chain's
first buffer 52 um from its INVx1 driver, whose edge then took 104.9 ps;
the pin's slew was 33.1 ps. Since commit e24a99d the first buffer behind a
partition input stays beside the chain's driver, the others follow at even
steps from there, and the moved buffers take their SLVT twins (294 of the
502 on start 17). On start 17, the layout of release 1.1, that path is at
+125.9 ps in flat timing, and the worst flat setup at SS is +4.9 ps, on a
scan hop (run signoff-6, "Band chains, trial bc-x2" and "Top, start 17").
