cts-p2: partition clock tree on the stitched database
=====================================================

``make cts-partition NUM_THREADS=8`` after place-t3, so the tree was built on
the scan stage's database for the first time (CTS_INPUT = scan). The tree
inserted 3 delay buffers to balance latency, and hold repair then added
5,989 hold buffers, against 1,491 in cts-p1: the shift paths between
neighbouring scan flops are now real wires with no logic, and the fast
corner needs a buffer on most of them.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Utilization
     - Func setup WNS / TNS (ps)
     - Failing func endpoints
     - Hold WNS (ps)
   * - cts-p1 (unstitched)
     - 71,916
     - 51.2%
     - +0.9
     - 0
     - +9.3
   * - cts-p2 (stitched)
     - 76,863
     - 52.5%
     - -190.4 / -494
     - 6
     - +6.2

Every failing func endpoint is a partition ``scan_out`` port, driven by its
segment's lockup latch from the falling edge of clk against the 30% budget
of the scan ports::

      588.0  588.0   clock clk (fall edge)
      343.6  931.6   clock network delay (propagated)
      205.1 1136.8 ^ scan_segment7_lockup/Q (DLLx1_ASAP7_75t_L)   slew 567 ps
      163.3 1300.1 ^ scan_out[7] (out)
     -352.8 1109.7   output external delay
                     -190.4   slack (VIOLATED)

The latch drives its port through an unbuffered wire with a 567 ps slew,
because the scan stage adds the latch after placement's repair. The next run
repairs the stitched nets before the tree. The func-mode budget on
``scan_out`` at this level also needs a decision: the top reads these pins
only through its test_mode gates (DR-9), so a func-mode bound on them guards
nothing that works at speed, but any exception for it needs its written
reason in the partition's SDC.
