skew-t1: clk skew across the hierarchy, measured and tried
===========================================================

The specification holds clk skew within 100 ps across the hierarchy. The
project's flat timing script (``scripts/flat_timing.tcl``) measures it as
the spread of the midway clk latency of every flop of the top and of the
four partitions, one corner at a time. It had not run on a routed top of
this flow before this record.

Flat timing on start 7 of run signoff-6
---------------------------------------

``MODE=func sta -no_init -exit scripts/flat_timing.tcl`` on the sign-off
netlists and parasitics of run signoff-6, start 7 (flow of commit 257a920),
written to a scratch folder:

.. code-block:: text

   FAIL setup/func/SS: -107.3 ps
   FAIL hold/func/SS: -13.3 ps
   note: setup/func/FF 280.3 ps
   FAIL hold/func/FF: -11.5 ps
   FAIL skew/func/SS: 119.8 ps (at most 100.0); 47880 partition flops from 810.4 to 922.5 ps, 7314 top flops from 805.3 to 925.1 ps
   FAIL skew/func/FF: 140.3 ps (at most 100.0); 47880 partition flops from 531.4 to 586.5 ps, 7314 top flops from 491.9 to 632.2 ps
   6 passed, 5 failed

Setup and hold agree with the sign-off command's own figures for that start
(-104.7 ps and -13.3 ps at SS). The clk latency by unit, from the same
run's latency lists (mean over each unit's flops):

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - SS mean (ps)
     - FF mean (ps)
     - FF / SS
     - SS span (ps)
     - FF span (ps)
   * - u_part0
     - 11,970
     - 878.6
     - 570.7
     - 0.650
     - 49.2
     - 35.2
   * - u_part1
     - 11,970
     - 902.0
     - 564.6
     - 0.626
     - 49.1
     - 35.3
   * - u_part2
     - 11,970
     - 876.2
     - 556.7
     - 0.635
     - 49.2
     - 35.3
   * - u_part3
     - 11,970
     - 839.1
     - 550.8
     - 0.656
     - 49.2
     - 35.3
   * - u_pmi (correlator, evaluator, Q buffer)
     - 4,617
     - 839.1 to 844.1
     - 497.2 to 519.7
     - 0.590 to 0.619
     - 12.1 to 33.5
     - 9.1 to 36.7
   * - ingest slices
     - 532
     - 839.4
     - 518.4
     - 0.618
     - 56.0
     - 14.4
   * - u_axi_regs
     - 80
     - 898.3
     - 611.3
     - 0.681
     - 72.7
     - 89.2

Two causes stand out:

- **Corners.** The west column's flops (``u_axi_regs``) keep 0.68 of their
  SS latency at FF, the other top flops 0.59 to 0.62. Traced on start 8's
  routed database (below), their clk path runs 430 um from the port at the middle of the south edge, and its last
  250 ps at SS are hops of 100 to 195 um between the buffers that the tree
  stage's clock net repair placed (``wireNNNN``, BUFx16f): wire delay,
  which falls less from SS to FF than a cell's. The ECO's clock correction
  fits every flop into a 95 ps window at SS that ends at the latest top
  flop, which is one of these, so at FF the centre's flops fall 40 ps
  further behind.
- **The ECO's new route.** The correction works on the first route; the
  ECO then routes the level again, and the partitions' clk pins came out
  62 ps apart at SS in their midway arrival (``u_part1`` late,
  ``u_part3`` early) after the correction had fitted them to its window
  on the first route.

The flow's own extraction (``eco.spef`` of that start's ECO stage) gave
every top flop's midway latency within 0.2 ps of flat timing at both
corners, and each partition's flops 207 to 257 ps (SS) and 129 to 165 ps
(FF) after its clk pin, about 2 ps after the partition's latency file.
So a stage of the flow can measure this skew itself.

Trial tune-x1: Vt swaps of the top's clock buffers after the ECO
-----------------------------------------------------------------

A script (not committed) on start 7's ECO database: for the latest and
earliest sinks at the corner with the wider spread, the clock buffer
nearest the root whose sinks all stand at least 10 ps from the other end
takes the next faster or slower flavour (a swap keeps every wire); a
swap stays only if the spread falls and func setup, hold and clock slew
keep their worst figures (-238.8 ps and -17.5 ps on that database).

- Without a slack check before each swap, every trial was refused: a
  faster ``u_axi_regs`` branch took func setup to -243.0 to -245.0 ps (the
  worst path ends there), and a slower centre branch took hold to -22 to
  -25 ps.
- With a check of each sink's input and output slack before the swap, 13
  swaps stood: SS spread 119.8 to 116.0 ps, FF 140.3 to 133.0 ps. No other
  buffer had the slack to move.

Not taken into the flow: the slack that a clock move needs is not there
after the ECO.

Trial rep-x1: repeaters on long clock nets before balancing
-----------------------------------------------------------

On start 8's tree database (commit b76e93e), a row of BUFx12 at most 55 um
apart ahead of every clock load more than 66 um from its driver, then the
clock balancing as committed (a scratch build, 4 threads):

.. list-table::
   :header-rows: 1

   * - Clock balancing
     - Repeaters
     - clk groups on global routes, SS late arrival
     - Groups late of the target
   * - as committed (start 8)
     - 0
     - 774.1 to 1,034.9 ps, median 786.5
     - 46
   * - with the repeaters
     - 65 on 33 nets
     - 759.7 to 1,256.7 ps, median 774.7
     - 312

The repeaters came on top of the ``wireNNNN`` buffers instead of in their
place, and every leaf more than 66 um from its branch buffer gained a cell
delay, so 312 groups ended later than the target, where a chain can only
add delay. Dropped.

Start 8 before the ECO
----------------------

The same measure on start 8's databases (flow extraction for the route,
global-route estimates for the balancing), before the ECO's correction:

.. list-table::
   :header-rows: 1

   * - Database
     - SS (ps)
     - FF (ps)
   * - clock balancing, global routes
     - 703.3 to 976.5 (273.2)
     - 428.2 to 663.9 (235.7)
   * - detailed route
     - 649.5 to 911.1 (261.6)
     - 396.9 to 625.1 (228.2)

In both the latest flops are ``u_axi_regs``'s (SS 859.9 to 911.1 ps after
the route, against 662 to 698 ps for the centre), which the ECO's window
then follows.

Trial win-x1: the ECO's correction at both corners
---------------------------------------------------

The correction of ``flow/csi_tracker_eco.tcl`` as of commit 8f197c0, run
alone on start 8's routed database with the flow's extraction (a scratch
build, 4 threads, 10 s):

.. code-block:: text

   eco clock: group chain buffer BUFx4_ASAP7_75t_L 25.9 ps at SS, 15.0 ps at FF
   eco clock: group chain buffer BUFx4_ASAP7_75t_SL 22.0 ps at SS, 14.0 ps at FF
   eco clock: pin chain buffer BUFx12_ASAP7_75t_L 24.7 ps at SS, 14.9 ps at FF
   eco clock: pin chain buffer BUFx12_ASAP7_75t_SL 21.4 ps at SS, 14.0 ps at FF
   eco clock: no window of 60 ps at both corners; u_part3 does not fit
   eco clock: window 65 ps, 902.1 to 967.1 ps at SS and 564.1 to 629.1 ps at FF (latest flops 911.1 and 625.1 ps); 0 groups without a driver to delay
   eco clock: u_part0, 4 + 6 chain buffers added (227.1 ps at SS, 143.7 at FF)
   eco clock: u_part1, 4 + 5 chain buffers added (205.7 ps at SS, 129.7 at FF)
   eco clock: u_part2, 2 + 7 chain buffers added (199.1 ps at SS, 128.0 at FF)
   eco clock: u_part3, 6 + 1 chain buffers added (169.6 ps at SS, 103.3 at FF)
   eco clock: 803 chains of 9215 buffers added

The window's 35 ps below the limit are for the ECO's new route, which in
start 7 widened the spread by about 30 ps at SS. Start 9 of run signoff-6
runs this correction.

Start 9 of run signoff-6
------------------------

The window of trial win-x1 in a full ECO (the same numbers: 65 ps at both
corners, 803 chains of 9,215 buffers), then the ECO's new route and the
trim. The trim's own report on the final routes, and flat timing on the
sign-off parasitics:

.. list-table::
   :header-rows: 1

   * - Measure
     - SS
     - FF
   * - trim, flow extraction
     - 881.1 to 991.2 ps (110.1 ps)
     - 557.0 to 660.2 ps (103.2 ps)
   * - flat timing, func
     - 108.2 ps; partition flops 883.0 to 954.8 ps, top flops 911.5 to
       991.2 ps
     - 102.8 ps; partition flops 557.4 to 618.9 ps, top flops 567.4 to
       660.2 ps

Against start 7 the spread fell by 11.6 ps at SS and 37.5 ps at FF; the
new route widened the 65 ps window by about 40 ps at both corners. The
trim's figures stand up to 1.9 ps wider than flat timing's, from the partition
windows that the latency files give.

Left open
---------

The top's clk distribution needs a correction after the ECO's last route,
which only a detailed route of the changed nets can keep, and branches of
more equal wire to the west column, the centre and the partitions' pins,
so that the corners track without 9,215 chain buffers. Neither is in the
flow; the skew item stays open with the figures above.
