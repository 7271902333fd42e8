signoff-8: sign-off of the repaired RTL
=======================================

Both levels on the RTL repaired at commit 49825f8 (issue 27: the BIST status
capture, the BIST launch in traffic, the configuration taken at the port,
the TAP's update edge and the status bits on ``clk``), with ``make`` and
``NUM_THREADS=10``, ``SIGNOFF_CORES`` 12 and then 11 and
``SIGNOFF_FLAGS=--record``, in the build that run repair-t1 began from an
empty folder on this machine (the partition in a clone of commit 1e697e9,
the top in the working tree of the repair). Every stage reran only where
the content of its inputs had changed (``flow/stage.sh``).

Result: **SIGNOFF PASS at both levels and every check of the project's own
passing, on commit 287ad71** (top: SIGNOFF PASS, 29 checks; 12 of 12 steps of invocation 2).

Invocations
-----------

.. list-table::
   :header-rows: 1

   * - Invocation
     - What ran
     - Result
   * - repair-t1 (2026-12-29)
     - the partition from synthesis to its final database and views; the
       top from synthesis to its route stage
     - run repair-t1
   * - 1, 2026-12-30 03:05, commit 30dc6bd
     - ``make gds-top``: the top's ECO (2,716 s), trim (201 s), patch
       (4,084 s in two attempts: the first stopped on ``DRT-1231`` at
       ``u_pmi/q_buffer[0][20]_reg/SI``, the second routed clean), final
       (34 s) and GDS (22 s); then ``make signoff``: its layout steps up to
       date, the partition's sign-off (1,159 s), the partition's scan
       shift, chain checks and the four-state check, and the top's sign-off
       (3,740 s)
     - partition SIGNOFF PASS (28 checks); top SIGNOFF FAIL on slack
       alone (28 passed): hold -6.3 ps at SS and -1.3 ps at TT in every
       mode on one scan hop,
       ``g_carrier[2].u_ingest_check/remaining[4]_reg/QN`` to
       ``u_pmi/u_eval.store[2][39]_reg/SI``; the line of own checks did not
       run
   * - 2, 07:53, commit 287ad71
     - the new fix stage (2,047 s), final (25 s) and GDS (16 s) of the
       top; then the steps of ``make signoff`` that judge the top, in
       ``.ci/steps`` as ``make signoff`` runs them: the top's chain check,
       its sign-off beside its scan shift on the final netlists, then flat
       timing, IR drop, cells, channels, floorplan, the SE trace and
       gate-level BIST through the TAP
     - top SIGNOFF PASS (29 checks, 3,121 s); scan shift 32 of 32 chains,
       55,844 scan cells (866 s); flat timing (620 s), IR, cells, channels,
       floorplan, SE trace pass; gate-level BIST 12 of 12 (1,031 s)

The partition's layout is the same in both invocations (its stages were up
to date), so its sign-off, scan shift and chain check of invocation 1
stand; the second invocation did not run them again, to leave the machine
to the top's sign-off.

The hold miss
-------------

The patch stage's hold repair ended at +8.0 ps on its own estimate, and
its report after the route had this hop at -6.3 ps, the only failing
endpoint (``hold failing 1 endpoints`` in ``build/csi_tracker/reports/patch.rpt``).
The launching flop sits in the north band and the capturing one in the
PMI centre: the clock reaches them at 711.3 and 835.9 ps at SS, with
45.4 ps of common path, and the data wire is 0.4 ps. The sign-off
command found the same -6.3 ps. The new stage ``flow/fix.tcl`` times
the patched database on a fresh extraction and gives each endpoint under
``FIX_HOLD_BELOW`` (2 ps) delay buffers ahead of its pin until it reaches
``FIX_HOLD_MARGIN`` (8 ps), checking that the functional setup through the
pin still meets, and routes only the new nets: here one ``BUFx2``, the
hop at +13.7 ps before routing and +17.5 ps after. The flow's report of
the fix stage: func setup +2.1 ps (patch: +2.7), hold +3.4 ps, no failing
endpoint.

Patch stage on the new layout
-----------------------------

The clock edit and the strengthening of partition-input drivers found
nothing to do (``clock patch: within 88 ps at both scenes, no edit``;
``0 drivers of partition inputs strengthened``); the band step laid three
chains straight (``u_part2/sts_slot_done``, ``u_part3/cfg_perf_clear``,
``u_part3/sts_slot_done``, 37 buffers) and skipped two whose far end's
column crosses a partition; hold repair added 92 buffers. After the
route, clk across the hierarchy spread 91.1 ps at SS and 73.7 ps at FF by
the flow's extraction.

Sign-off figures
----------------

.. code-block:: text

   top slack (sign-off): setup +2.1 ps func SS (u_axi_regs/cfg_step[0]_reg to
     g_carrier[0].u_ingest_check/port_cfg[3]_reg), hold +7.1 SS, +7.9 TT, +3.4 FF
   top clocks: clock slew 56.0 ps (TT, limit 60); clk port skew 57.7 of 58.8 ps (SS)
   top IR: VDD 1.22%, VSS 1.45% (limit 1.8); power 198.4 mW (TT, workload)
   flat: setup +2.1 ps SS; hold +7.1 ps SS, +0.7 ps FF; clk skew 93.8 ps SS, 74.2 ps FF
   cells: SLVT 3.7% of 377,202; hold buffers 5.05% of cell area (38,385)
   chains: 32 of 1,728 to 1,748 flops (0.98%), 73 lockup latches, hop 27.9 um

Stage times
-----------

.. list-table:: Stage wall times, 10 threads
   :header-rows: 1

   * - Level
     - Stages
   * - partition
     - synthesis 64 s, global placement 536, tree 219, route 3,617, ECO
       4,324 (run repair-t1)
   * - top
     - synthesis 32 s, global placement 339, tree 1,877, global route
       1,495, route 1,951 (run repair-t1); ECO 2,716, trim 201, patch
       4,084 (two attempts), fix 2,047, final 25, GDS 16
   * - sign-off
     - partition 1,159 s; top 3,740 s (invocation 1, its last part beside
       the fix stage) and 3,121 s (invocation 2); own checks of invocation 2 as listed above

Not run here: the release runs (``signoff run ... --release``) and
``make handoff`` on this layout; the integrator's package and the view
check against flat timing are still those of release 1.1.
