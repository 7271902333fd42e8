signoff-7: one make signoff from an empty build
===============================================

``make signoff NUM_THREADS=10 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` in a
fresh clone of main at commit 5bcc302 (the flow of commit e24a99d, on which
release 1.1 was signed off in start 17 of run signoff-6), with ``build/`` a
link to an empty folder and the locked limits beside the clone, started on
2026-12-28 at 03:07 as one command. Run signoff-6 reached its signed-off
layout over 17 starts on newer commits, each reusing the stages whose
inputs had not changed; this run asks whether one command on one commit
gives the same.

The clone is not pulled while the run lasts. A session that ends before the
run does stops it; the next session starts the same command in the same
clone and build, and the stages that had finished are kept (their stamps
hold the content hashes of their inputs).

Result: **SIGNOFF PASS at both levels and 16 of 16 steps of** ``make
signoff`` **passing**, every stage output of both levels the same bytes as
start 17 of run signoff-6 (release 1.1), the GDS files and the ECO's SPEF
but for their date records.

Invocations
-----------

The one command was started three times on the same commit, clone and
build, each time without a pull and with nothing deleted:

.. list-table::
   :header-rows: 1

   * - Invocation
     - Log
     - What ran
     - Why it ended
   * - 1, 2026-12-28 03:07
     - ``make-fresh.log`` (beside the clone)
     - the partition from synthesis to GDS (``gds-partition``, 7,634 s),
       its sign-off (SIGNOFF PASS, 28 checks, 1,012 s), its scan shift,
       chain check and four-state check beside the top's layout; the top
       from synthesis to the trim stage, and the first 20 minutes or so of
       the patch stage
     - the session ended, which stopped every run
   * - 2, 07:33
     - ``make-fresh-2.log``
     - ``gds-top``: the patch stage (4,116 s in two attempts), final (26 s)
       and GDS (15 s); beside it the partition's sign-off, scan shift and
       checks again, since the steps of ``make signoff`` keep no stamps
     - the partition's sign-off was stopped on purpose at 07:46, 826 s in
       (its slack check had passed), by a scratch memory guard that ends it
       when less than 4 GB is free: beside the patch's router (25.2 GB) the
       machine was down to 3 GB. The line then failed and, as ``make
       signoff`` stops after a failed line, the top's sign-off did not start
   * - 3, 08:47
     - ``make-fresh-3.log``
     - every step: the two layout steps up to date (1 s and 5 s), the
       partition's sign-off (923 s), the top's (2,619 s) and the project's
       own checks
     - 16 of 16 steps passed in 4,295 s

The patch stage's first attempt in invocation 2 stopped after about 34
minutes on ``DRT-1231`` (``u_bist_ctrl/metric_bist_skip_shift_reg/SI``
without an access point), the pin that run signoff-6's start 15 had met;
``flow/patch_attempts.sh`` listed it in ``build/csi_tracker/patch_unroute.txt``
and the second attempt, in a session of its own, cleared its net and routed
clean in about 35 minutes (peak 26.2 GB), as the README's open list
expected of a fresh build.

A restarted ``make signoff`` runs the partition's sign-off (about 16 GB)
again beside the top's layout step; from an empty build that step is at the
top's synthesis then, but in a restart it can meet the patch's router, and
the two do not fit in the machine's 47 GB. This is listed open.

Stage outputs against run signoff-6
-----------------------------------

Each stage's output files were compared with those of run signoff-6's
build (the release build of start 17) by SHA-256, with a scratch script
over both build folders, as they were written:

.. code-block:: text

   csi_partition  synth.v  floorplan.odb  pdn.odb  gplace.odb  place.odb  scan.odb  scan.v
                  cts.odb  groute.odb  route.odb  eco.odb  final.odb  final.def  final.v
                  csi_partition.lef  csi_partition_SS.lib  _TT.lib  _FF.lib          same
   csi_tracker    synth.v  floorplan.odb  pdn.odb  gplace.odb  place.odb  scan.odb  scan.v
                  clock_split.odb  cts.odb  clock_balance.odb  groute.odb  route.odb
                  eco.odb  trim.odb  patch.odb  final.odb  final.def  final.v       same
   final.gds (both levels)     same once the BGNLIB and BGNSTR date records are zeroed
   csi_tracker/eco.spef        same but for its *DATE line

``runs/signoff.csv`` as the top's ``--record`` run wrote it (09:45) is the
file of commit 47ceeb5, line for line.

Stage times
-----------

.. list-table:: Stage wall times, 10 threads (top stages of invocation 1 from the times of their log files)
   :header-rows: 1

   * - Level
     - Stages
   * - partition
     - synthesis 54 s, floorplan 23, grid 3, global placement 449, placement
       77, scan 35, tree 173, global route 169, detailed route 2,900, ECO
       3,716, final 27, GDS 8 (``gds-partition`` 7,634 s)
   * - top
     - global placement about 530 s, placement 49, scan 38, clock split 12,
       tree 1,071, clock balance 220, global route 634, detailed route
       1,475, ECO about 2,378, trim about 157, patch 4,116 (two attempts),
       final 26, GDS 15
   * - sign-off
     - partition 923 s (invocation 3; 1,012 s in invocation 1), top 2,619 s,
       flat timing 569 s, scan shift on the top's final netlist 587 s,
       gate-level BIST 750 s, the other checks under 20 s each

From an empty build the run took 4 h 2 min to the top's trim stage (03:07
to 07:09). Without repeated work, the rest is the patch stage with its one
failed attempt (69 minutes), final and GDS (under a minute), the top's
sign-off (44 minutes) and the own checks after it (13 minutes): about six
hours in all. The repeated work was the patch attempt that the session's
end stopped and the partition's second and third sign-off runs.

Figures
-------

The sign-off command's figures (``python3`` over each ``report.json``) are
those of start 17 of run signoff-6 in every item, only the steps' wall
times differ:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
     - Violations
     - Other
   * - csi_partition
     - SIGNOFF PASS, 28 checks
     - func and bist +36.5 / +181.7 / +231.8; shift and capture +1,407.5 /
       +1,490.7 / +1,538.0
     - +22.1 / +12.0 / +3.6 in every mode
     - setup 0, hold 0, electrical 0, router 0, DRC 0 (57 of 285 windows)
     - 77,424 cells, 52.8%, die 183.384 x 140.4 um (25,747 um2), clock skew
       62.5 ps, IR drop 0.532%, 40.1 mW
   * - csi_tracker
     - SIGNOFF PASS, 29 checks
     - func and bist +11.8 / +221.7 / +328.4; shift and capture +442.3 /
       +735.9 / +910.0
     - +6.9 / +8.1 / +3.3 in every mode
     - setup 0, hold 0, electrical 25 of 25, router 0, DRC 0 (310 of 1,548
       windows), LVS and routing pass
     - 71,335 cells, 76.5%, die 857.952 x 176.85 um (151,729 um2), wire
       625,252 um, clock slew 33.5 ps, skew 183.9 ps, 208.7 mW, IR drop
       1.222%

The project's own checks (invocation 3, ``build/signoff-steps/``), all
PASS: flat timing setup at SS +4.9 ps in func and bist (``scan_chain0_lockup``
into ``u_part0``), shift and capture +3,564.2 ps, hold +10.9 ps (SS) and
+3.3 ps (FF), clk skew across the hierarchy 90.9 ps (SS) and 80.5 ps (FF)
in every mode; IR drop per rail VDD 2.192% and VSS 1.517%; cells: top SLVT
16.8%, hold buffers 9.36%, tracker 5.4% and 5.10%; channels 11.88 um;
final floorplan 21 of 21; chains 32 of 1,712 to 1,737 flops (1.13%), hop
28.0 um, 69 lockup latches, 0 scan flops off the chains, SE 7,531 of 7,531
(top) and 11,970 of 11,970 (partition); scan shift 32 of 32 and 8 of 8 from
the STIL files; gate-level BIST through the TAP 12 of 12; four-state pass.
