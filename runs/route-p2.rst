route-p2: partition routed clean
================================

``make build/csi_partition/final.gds NUM_THREADS=8`` (the ECO stage with 12)
on the RTL of commit 8987617, after three changes to the partition's stages:
the scan stage gates each ``scan_out`` with ``test_mode`` and repairs the
stitched nets, the tree stage repairs setup to 30 ps past zero, and global
routing keeps more of the lower layers back (0.55 on M2, 0.40 on M3, 0.25 on
M4 and 0.15 above, against a flat 0.25 in route-p1).

.. list-table::
   :header-rows: 1

   * - Stage
     - Func setup WNS (ps)
     - Hold WNS (ps)
     - Other
   * - tree (cts-p2, before)
     - -190.4 (six scan_out ports)
     - +6.2
     - 76,863 cells, 52.5%
   * - tree
     - +30.5
     - +6.2
     - 76,881 cells, 52.5%, 5,989 hold buffers
   * - global route
     - -16.3 (3 endpoints)
     - -2.2
     - no overflow, M2 58.6%, M3 45.2%, M4 34.4%, M5 7.0%, M6 8.6%
   * - detailed route
     - no miss at the ECO's start
     - 287 endpoints under 5 ps
     - 0 violations, 452,419 um of wire
   * - ECO
     - met with 5 ps margin
     - +5.0 (repair's own figure)
     - 124 new or resized cells, 249 nets rerouted

The detailed router's first pass left 17,844 violations (route-p1: 23,771),
mostly M2 end-of-line keep-out, and the repair iterations went 2,103, 1,201,
29, 1 and 0::

    [INFO DRT-0199]   Number of violations = 17844.
    [INFO DRT-0199]   Number of violations = 2103.
    [INFO DRT-0199]   Number of violations = 1201.
    [INFO DRT-0199]   Number of violations = 29.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 07:26:43, elapsed time = 01:01:41, memory = 25019.32 (MB), peak = 28824.00 (MB)

M5 and M6 now carry 49,085 um of wire against 19,013 um in route-p1, and M2
105,362 um against 141,984 um. The net that tied every SI pin low, which
route-p1 still had with its 12,003 pins, is gone since the chains are
stitched before the tree.

The partition's ``clk`` pin had been placed centred on the die's south edge
by ``place_pin``, half of it outside the die, and its abstract's obstruction
reached 0.096 um below the partition. The top's router then found no access
to two pins beside it (DRT-0073 on ``u_part0/bist_diag_out`` and
``u_part2/bist_diag_out``). The ECO stage moves such a pin inside the die and
reroutes its net, and the partition's abstract is now written from the
finished partition.
