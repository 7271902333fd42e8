place-t8: fenced legalization on the top, committed script
==========================================================

Run place-t7 kept the top's fences legal from placement to global route
with a scratch legalizer that was lost with its machine. This run repeats
the method with ``flow/fenced_legalize.tcl``, run by
``scripts/trial_fenced_legalize.sh`` (both at commit 2d31779) in a scratch
clone whose ``flow/common.tcl`` calls it in place of ``detailed_placement``,
on 2026-12-28, 10 threads. That version of the script sourced the
legalizer from ``flow/common.tcl``, so that an edit of the legalizer alone
left the stage stamps current; the script now writes the legalizer into
``flow/common.tcl`` itself (and stops when it finds no stock
``legalize`` to replace, as on a second application). The partition views and the top's global placement
come from this session's build in the checkout, from an empty folder
(``make place-top NUM_THREADS=10`` started on commit a38d17e, then ``make
build/csi_tracker/groute.odb`` on commit 2d31779 as the baseline; the
stage inputs of the two commits are the same). Its top stages gave the
release build's figures (run signoff-6, start 17): placement func -98.2 ps
(23 endpoints), tree -369.2 ps (30), clk groups after balancing 774.1 to
1,034.9 ps with 1,234 chain buffers, global route func -48.1 ps (10), hold
-5.9 ps, 54,368 cells and 701,481 um of wire. The signed-off flow was not
changed.

The legalizer
-------------

Each legalization runs three kinds of ``detailed_placement`` pass, each
with the other cells locked and hard placement blockages around the cells
that may move: the logic of units without a fence, with every fence box
blocked; the logic of each fence's units, one fence at a time, with the
core outside that fence blocked; and the free cells (repeaters, repair,
hold and tree buffers, and the top's own cells) anywhere. A cell on the
wrong side of a fence edge is first set across the nearest edge. The last
line of each call counts fenced cells outside their fence and other logic
inside a fence.

On an earlier top placement of this session (partition views written from
the partition's tree stage, 4 threads), the fenced legalization and plain
``detailed_placement`` moved cells about as far in total (40,786 um against
39,230 um, at most 72.9 um both, the farthest a free cell), and setup
after placement was -99.7 against -100.3 ps; plain legalization left two
cells of the PMI fence outside it, one by 163.6 um.

Result
------

Every legalization from placement to global route (17 calls) ended with no
fenced cell outside its fence and no other logic inside a fence. Placement
set 65 cells into their fence and 224 out of a fence before the passes
(place-t7: 4 and 188 after them). The baseline's reports show what plain
legalization leaves: after placement and after the tree, 4 cells of the
PMI fence outside it (the farthest 110.8 um) and 1 of the BIST
controller's fence (0.3 um).

Placement and the tree came out as in place-t7: func -98.1 ps (23
endpoints) after placement and -369.6 ps (29) after the tree.

The clock balancing stage then failed. Its first incremental global route,
after the first round of chain buffers, ended with ``[ERROR GRT-0116]
Global routing finished with congestion``, which the baseline's same stage
(plain legalization inside the same incremental route) does not meet. For a
diagnosis only, the scratch clone's ``flow/csi_tracker_clock_balance.tcl``
was then given ``-allow_congestion`` on that incremental route: the
congestion stood after the first round (``GRT-0115``) and not after the
later ones, and the stage ended with 303 chain buffers against the
baseline's 1,234, and clk groups from 729.6 to 1,093.6 ps (median 753.3,
target 743.7) against 774.1 to 1,034.9 (median 786.5, target 788.3).
Global route then ended without overflow, but with worse timing:

.. list-table::
   :header-rows: 1

   * - Global route, SS, flow SDC
     - Baseline (plain)
     - place-t7 (fenced)
     - place-t8 (fenced, congestion allowed in balancing)
   * - func setup
     - -48.1 ps, 10 endpoints
     - -31.1 ps, 14 endpoints
     - -172.0 ps, 14 endpoints
   * - hold
     - -5.9 ps, 37 endpoints
     - -1.6 ps
     - -95.1 ps, 66 endpoints
   * - overflow
     - 0
     - 0
     - 0
   * - wire
     - 701,481 um
     - 707,514 um
     - 706,467 um
   * - cells
     - 54,368
     - 54,822
     - 53,372

The worst hold path runs from ``scan_en`` into the SE pin of
``u_axi_regs/length_held[3]_reg``, whose clk arrives at 810.2 ps against the
415.1 ps from which the port's budget counts: a group of the west column
that the balancing left late. The worst func path is the tck-to-clk
crossing from ``u_tap/bist_memory[2]_reg`` to
``u_bist_ctrl/diag_word[54]_reg`` through six repeaters. The balancing stage's log shows where the late group comes from. Its
first step delays the partitions' clock pins by whole buffers towards the
top's clk groups: the baseline chose 5 buffers, for groups at 752.9 ps, and
set the partitions' flops as the target at 788.3 ps, so that 44 groups were
late and 697 early, and chains brought the early ones up. place-t8 chose 3
buffers, for groups at 744.9 ps, and a target of 743.7 ps, below the median
of the top's groups after the split (753.3 ps): 333 groups were late, which
a chain, that only adds delay, cannot mend, and 324 stayed late. The
partition pins' arrivals that the step reads were measured on the first
incremental route, the congested one (328.1 to 403.5 ps in place-t8
against 359.4 to 403.3 ps in the baseline, as its first pass prints them). Why the
fenced legalization leaves that route congested was not found. Locking
the other cells FIRM in place of LOCKED (a second scratch run of the stage)
gave the same congestion and the same passes, line for line. On the tree
stage's database, with the stage's layers and adjustments, a full global
route followed by an incremental one in which nothing changed, in which
the fence boxes were made placement blockages and removed again, or in
which the fenced legalization ran, ended without congestion all three
times (openroad sessions of their own, 4 threads each): neither the
blockages nor the passes congest a route by themselves, and the cause lies
with the cells that the balancing stage adds or moves before that route. place-t7
passed the same stage; its script legalized the fences' logic in one pass
with the core outside every fence blocked, and how it locked cells is not on
record.

The global-routed top of this run, drawn by ``openroad -python -exit
flow/layout_picture.py groute.odb PNG 1600``, colours each cell by the unit
in its name, so the repeaters and repair buffers that carry their driver's
unit (free cells, which may stand anywhere) show outside the fences, along
the south band and the channels:

.. image:: ../doc/images/csi_tracker_groute_t8.png

West-edge ports
---------------

``make port-paths`` on both builds (the worst path of each port under the
flow SDC, its slack at SS on placement estimates, its length the sum of the
Manhattan distances between its pins; full tables in the build's
``*_port_paths.rpt``):

.. list-table::
   :header-rows: 1

   * - Ports
     - Placement, baseline
     - Placement, place-t8
     - Global route, baseline
     - Global route, place-t8
   * - AXI, 107 (19 without a path: unused address and data bits, tied
       response bits, ``aresetn``)
     - median 37.2 um, longest 109.6 um, worst +888.4 ps
     - median 37.2 um, longest 109.6 um, worst +888.4 ps
     - median 47.4 um, longest 159.4 um, worst +750.1 ps
     - median 47.4 um, longest 158.5 um, worst +757.5 ps
   * - TAP, 4
     - median 28.5 um, longest 39.7 um, worst +880.6 ps
     - median 28.5 um, longest 39.7 um, worst +880.4 ps
     - median 39.7 um, longest 109.6 um, worst +892.4 ps
     - median 39.7 um, longest 109.6 um, worst +891.9 ps
   * - scan, 66 (32 ``scan_out`` without a path found)
     - median 651.3 um, longest 1,066.7 um, worst -628.5 ps
     - median 652.9 um, longest 1,069.4 um, worst -628.2 ps
     - median 700.1 um, longest 1,216.7 um, worst -779.6 ps
     - median 677.3 um, longest 1,240.3 um, worst -782.7 ps

The AXI and TAP paths are the same with and without the fenced
legalization, since global placement had already put their units in the
west column; the fences change where a few cells of the PMI search and the
result slices stand. The scan ports run to the partitions' scan pins across
the die, and their slack is that of the flow SDC, in which ``scan_en`` and
``test_mode`` are free and no mode holds them (sign-off times shift in its
own mode).

Stage times
-----------

This machine, 10 threads, beside a CI dry run and the baseline's stages:
placement 117 s, scan 84, clock split 25, tree 1,554, clock balancing 178
(failed) and 395 (congestion allowed), global route 1,156.

Conclusion
----------

The method keeps the regions legal through global route, but in this run
it broke the clock balancing stage's incremental route and cost 124 ps of
func setup and 89 ps of hold at global route against the baseline. The
signed-off flow keeps plain legalization; the fences stay a guide for
global placement only.
