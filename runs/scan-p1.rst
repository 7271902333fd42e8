scan-p1: partition chains in the flow
=====================================

The scan stage now runs between placement and the clock tree at both levels
(``build/LEVEL/scan.odb`` and ``scan.v``), the chain file is written from its
output, and the tree is built on it (``CTS_INPUT = scan``). This run stitched
a copy of the partition's placed database of groute-p1 (12,002 scan flops) in
a separate build directory, wrote the chain file and the abstract from the
stitched database, and ran the chain check and the shift simulation on them.

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - Result
   * - Chains
     - 8
     - 8, of 1,500 to 1,501 flops (0.05% from the mean)
   * - Longest hop
     - 30 um
     - 26.6 um (segment 7)
   * - Lockup latches
     - one per segment
     - 8
   * - Scan flops off the chains
     - none
     - none
   * - Shift simulation
     - every chain flushes
     - 8 of 8

The abstract written from the placed database had no timing on the scan
ports, since their nets were still tied or open there. Written from the
stitched database it has them, so the partition's abstract now comes from
``scan.odb`` (``ABSTRACT_SOURCE = scan``)::

   scan_in[0]   related clk   hold_rising, setup_rising
   scan_out[0]  related clk   falling_edge   (from the lockup latch)

Not checked here: the clock tree and routing on the stitched database, which
the next ``make route-partition`` builds.
