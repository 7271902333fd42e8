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

Stage outputs against run signoff-6
-----------------------------------

Each stage's output files were compared with those of run signoff-6's
build by SHA-256 (a scratch script over both build folders) as they were
written:

.. code-block:: text

   csi_partition  synth.v  floorplan.odb  pdn.odb  gplace.odb  place.odb  scan.odb  scan.v
                  cts.odb  groute.odb  route.odb  eco.odb  final.odb  final.def  final.v
                  csi_partition.lef  csi_partition_SS.lib  _TT.lib  _FF.lib          same as signoff-6
   csi_tracker    synth.v  floorplan.odb                                           same as signoff-6

Progress
--------

.. list-table:: Partition stages, 10 threads (signoff-6's start 1 for comparison)
   :header-rows: 1

   * - Stage
     - signoff-7
     - signoff-6
   * - synthesis, floorplan, grid
     - 54, 23 and 3 s
     - 68 and 33 s (floorplan and grid)
   * - global placement
     - 449 s
     - 665 s
   * - placement, scan, tree, global route
     - 77, 35, 173 and 169 s
     - 94, 39, 211 and 211 s
   * - detailed route
     - 2,900 s
     - 3,817 s
   * - ECO
     - 3,716 s
     - 4,568 s
   * - final, GDS
     - 27 and 8 s
     - 28 and 9 s

The stage times are shorter than signoff-6's, whose first start ran beside
other work; the outputs are the same bytes, the partition's views for the
top included. At 05:20, 2 hours 13 minutes into the run, the partition was
finished and its sign-off running beside the top's layout stages, of which
synthesis and floorplan had given signoff-6's bytes too; the top's other
layout stages, its sign-off and the project's own checks were still to
come. The session's end stops the run; its figures will be added here
when it has finished.
