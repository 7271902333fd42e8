signoff-9: one make signoff from an empty build
===============================================

``make signoff NUM_THREADS=10 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record``,
run once on a clean clone of commit 0f5770d, with ``build`` a link to an
empty folder, on a replaced machine (15 cores, 47 GB), from 2026-12-30
20:21 to 2026-12-31 03:31 (25,843 s, "16 passed, 0 failed", exit 0). The command takes both levels from synthesis to GDS,
runs the sign-off command on each and every check of the project's own on
the final databases and netlists, in the four lines of steps of the
Makefile's ``signoff`` target. The commits after 0f5770d change
documents and run records only (``git diff --stat 0f5770d``).
``scripts/gate_bist_sim.py`` reads the worked example of
``doc/interface.rst``, and the text changed there since lies outside it.

Result: **SIGNOFF PASS at both levels (partition 27 checks, top 28) and
every check of the project's own passing, in one invocation.**

Steps
-----

.. list-table::
   :header-rows: 1

   * - Line
     - Step
     - Result
   * - 1
     - ``gds-partition``: synthesis 54 s, then floorplan, grid, global
       placement, placement, scan, tree, global route, route (20:37 to
       21:31), ECO (21:31 to 22:34), final and GDS
     - pass, 8,059 s
   * - 2
     - ``signoff-partition``, then ``scan-sim-final-partition`` and
       ``check-scan-partition``
     - SIGNOFF PASS (27 checks passed; not applicable: lock, since no
       locked set stands beside the clone, frozen, antenna, rebuilt,
       levels, faults, and record in a ``--record`` run), 1,088 s; scan
       shift 8 of 8 chains, 11,970 scan flops compared, 0 wrong (180 s);
       chain check pass
   * - 2
     - ``gds-top``: the partition's views, then the top's synthesis (to
       22:38), floorplan, grid, global placement (22:41 to 22:51, beside
       the partition's sign-off), placement, scan, clock split, tree (22:53
       to 23:18), clock balancing (to 23:23), global route (to 23:41),
       route (to 00:10), ECO (to 00:50), trim (to 00:54), patch (to 01:51,
       two attempts), fix (to 02:19), final and GDS (02:20)
     - pass, 13,472 s
   * - 2
     - ``fourstate``
     - pass: 0 of 46 outputs unknown over 600 cycles (7 s)

The partition's sign-off wrote the same 15 figures to ``runs/signoff.csv``
as run signoff-8 had (no line of the file changed).

Partition figures (``build/signoff/csi_partition/report.json``): setup
+36.5 ps at SS in func and bist, +2,773.5 ps in shift and capture; hold
+22.1, +12.0 and +3.6 ps at SS, TT and FF in every mode; clock slew
29.4 ps, port-register skew 22.6 ps at SS, skew 62.5 ps at 268.5 ps mean
latency; utilization 52.8%; IR drop 0.532% (VDD) and 0.526% (VSS); power
40.1 mW; DRC 0 on 57 of 285 windows (19,189 markers in 14 rules that stock
blocks break too, not judged); 0 shorts, 0 of 76,518 nets open; coverage
99.3% of lines and 98.3% of branches; mutants 29 of 30 and 17 of 20
(control) caught, survivors 12, 93, 94 and 107 (``doc/verification.rst``).

Top layout
----------

Each stage report of the top that was compared gave run signoff-8's
figures: global route func setup -28.4 ps on 10 endpoints and hold
-10.3 ps with 61,562 cells (run repair-t1), ECO func setup -19.9 ps and
hold -13.7 ps, patch func setup +2.7 ps and hold -6.3 ps on one endpoint,
fix func setup +2.1 ps and hold +3.4 ps. The patch stage's first attempt
stopped on ``DRT-1231`` at ``u_pmi/q_buffer[0][20]_reg/SI`` and the second
routed clean, as in run signoff-8:

.. code-block:: text

   patch: 0 drivers of partition inputs strengthened
   clock patch: within 88 ps at both scenes, no edit
   patch: 3 band chains laid straight (37 buffers), 2 skipped
   patch: attempt 1 stopped on DRT-1231 at 1 pins, which the next attempt routes again
   fix: u_pmi/u_eval.store[2][39]_reg/SI hold -6.3 ps, 1 delay buffers, 13.7 ps before routing; setup none in func
   fix: u_pmi/u_eval.store[2][39]_reg/SI hold 17.5 ps after routing

``flow/layout_picture.py`` drew ``build/csi_tracker/final.odb`` into a PNG
file byte for byte equal to run signoff-8's
(``doc/images/csi_tracker_route.png``).

Sign-off and own checks
-----------------------

.. list-table::
   :header-rows: 1

   * - Line
     - Step
     - Result
   * - 3
     - ``check-scan-top``, ``signoff-top``
     - chain check pass (6 s); SIGNOFF PASS, 28 checks passed, not
       applicable: lock, frozen, antenna, rebuilt, faults, record (3,281 s)
   * - 4
     - ``flat-timing`` (671 s), ``check-ir``, ``check-cells``,
       ``check-channels``, ``check-floorplan-final``, ``check-scan-final``,
       ``scan-sim-final-top`` (897 s), ``gate-bist`` (1,031 s)
     - every step passes

.. code-block:: text

   top slack: setup +2.1 ps func SS (u_axi_regs/cfg_step[0]_reg to
     g_carrier[0].u_ingest_check/port_cfg[3]_reg), +423.3 ps shift SS;
     hold +7.1 SS, +7.9 TT, +3.4 FF in every mode
   top clocks: slew 56.0 ps (TT); clk port skew 57.4 of 58.8 ps (SS); skew 189.2 ps
   top IR: VDD 1.221%, VSS 1.452% (limit 1.8); power 198.4 mW
   top DRC 0 on 310 of 1,548 windows; 0 shorts, 0 of 67,662 nets open
   top coverage 97.8% / 96.2%; mutants 27 of 30, 19 of 20 (survivors 2, 19, 25, 95)
   flat: setup +2.1 ps SS, +3,575.3 ps shift; hold +7.1 ps SS, +0.7 ps FF;
     clk skew 93.8 ps SS, 74.2 ps FF (47,880 partition and 7,755 top flops)
   IR rails: VDD 2.191%, VSS 2.473% (limit 3%)
   cells: SLVT 3.7% of 377,202; hold buffers 5.05% (38,385); top alone 8.1%, 9.20%
   channels 11.88 um; chains 32 of 1,728 to 1,748 flops (0.98%), 73 lockups,
     hop 27.9 um, SE 7,964 of 7,964 (top) and 11,970 of 11,970 (partition)
   scan shift 32 of 32 chains, 55,844 scan cells; gate BIST 12 of 12 runs

``runs/signoff.csv``, renewed by both ``--record`` runs, is the file of
commit 0f5770d line for line.
