place-t7: fenced legalization on the top, first try
===================================================

Run place-t6 found that detailed placement cannot legalize the top's fenced
groups, so the flow lets the fences guide global placement only: global
placement releases them, and every later legalization is plain
``detailed_placement``, which moves cells to the nearest free sites wherever
the fences lie. This run tried a legalization that keeps them without
regions: three passes of ``detailed_placement``, each with the other passes'
cells locked and with hard placement blockages around the cells that may
move (the method that ``flow/fenced_legalize.tcl`` writes down, run
place-t8):

1. the logic of units without a fence, with every fence box blocked;
2. the logic of the fences' units inside their fences, with the core outside
   the fences blocked;
3. free cells anywhere: repeaters, repair, hold and tree buffers, named after
   their driver's unit but placed along the nets that they drive, and the
   top's own cells.

Cells on the wrong side of a fence edge were first set across the nearest
edge, since detailed placement searches about 27 um (500 sites, 100 rows)
around a cell.

The run took the top's stages from placement on in a scratch clone of
commit 5bcc302 whose ``flow/common.tcl`` called the fenced legalization in
place of ``detailed_placement``, on the partition views and the top's global
placement of the release build (run signoff-6, start 17), 10 threads, on
2026-12-28. The scratch script and the scratch build were not kept: the
machine was replaced before the next session. The figures below were read
from the stage reports and logs while the run lasted; run place-t8 repeats
the method with the script committed.

A first version counted the buffers inside a fence as the fence's members.
It pulled repeaters of the long band nets into the fences, far from their
nets, and func setup at placement fell to -130.1 ps; the version above
leaves them free.

Result
------

Every stage from placement to global route ended with no fenced cell
outside its fence and no other logic inside a fence. Placement moved 4
``u_pmi`` cells into the centre and 188 cells of the result slices
(``g_carrier[0..3].u_result_slice``) out of the centre and the BIST
controller's fence. Against the same stages of the release build (plain
legalization, the same inputs), at SS on the flow SDC:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release build (plain)
     - place-t7 (fenced)
   * - placement, func setup
     - -98.2 ps, 23 endpoints
     - -98.1 ps, 23 endpoints
   * - tree, func setup
     - -369.2 ps, 30 endpoints
     - -369.6 ps, 30 endpoints
   * - clock balance, clk group arrivals
     - 774.1 to 1,034.9 ps
     - 760.3 to 1,018.8 ps
   * - global route, func setup
     - -48.1 ps, 10 endpoints
     - -31.1 ps, 14 endpoints
   * - global route, hold
     - -5.9 ps
     - -1.6 ps
   * - global route, overflow
     - 0
     - 0
   * - global route, wire length
     - 701,481 um
     - 707,514 um
   * - global route, cells
     - 54,368
     - 54,822

The top's detailed route then finished in 1,582 s; its ECO stage was
running when the session ended, which stopped it. The run shows that the
fences can be kept legal at placement, the tree and global route without a
loss of slack; it did not reach the final database, so the port path
lengths, the flat skew across the hierarchy and the sign-off figures that
issue 11's item 3 asks for are not measured here.
