cts-t4 and cts-t5: the top's tree, the north band on nets of its own
====================================================================

Trial runs of the top's tree stage, on the partition views of run route-p3
and the placement of this session's top flow, each from the same stitched
database. The latencies are the clk arrivals at the register clock pins at
SS with placement parasitics, right after the tree and before repair.

In run signoff-t1 the ingest slices in the north band were clocked 235 ps
after the mean of the port registers. The one register tree of the strip
reached them through leaves fed across the partitions, where the builder's
buffers could not stand: a ``BUFx16f`` repair buffer drove 33 fF of wire to
a leaf, whose delay was 122 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Ingest slices (ps)
     - Result slices (ps)
     - Report slice (ps)
     - PMI search (ps)
   * - cts-t4
     - buffers at most 60 um apart, one register tree
     - 546 to 687, mean 633
     - 519 to 563
     - 518 to 555
     - 384 to 559, mean 539
   * - cts-t5a
     - the same, the north band on one net of its own
     - 510 to 679, mean 549
     - 522 to 559
     - 528 to 535
     - 395 to 558, mean 538
   * - cts-t5
     - the same, a net for the registers above each partition
     - 568 to 587, mean 577
     - 546 to 577
     - 545 to 555
     - 419 to 586, mean 558

With one net along the whole band, the builder's tree for it still ran
780 um of band and left its leaves 105 ps apart. A net for each ingest
slice gives four compact trees, which the builder balances against the rest
of ``clk`` with its delay buffers (46 of them). The port registers then lie
within 42 ps of each other, against 59 ps allowed. ``flow/clock_split.tcl``
makes these nets, as a stage of the top between scan and the tree.

The buffer distance of 60 um alone (cts-t4) took the mean of the ingest
slices from 793 ps to 633 ps, but not their spread. Runs with
``-balance_levels``, smaller clusters and other buffer distances were
stopped before they reported, once the split showed the cause.
