route-t5: the top on the partition of run eco-p1, with its clock correction
=========================================================================

``make build/csi_tracker/final.gds NUM_THREADS=10`` from the floorplan, with
the partition views of run eco-p1, and the ECO stage again with
``NUM_THREADS=12`` after its clock correction had changed (commit 80da638).
The top's route stage now runs the router's passes 0 and 1 only, since the
ECO stage routes the whole top again.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - tree
     - 19 minutes
   * - clock balancing
     - 476 registers' nets split from branch nets, 295 buffers in chains,
       ``clk`` groups 713 to 783 ps (median 738) against the partitions'
       flops at 730 ps on the global routes' estimates; 5 minutes
   * - global route
     - no overflow; func setup -5.7 ps on one scan hop (below), hold +8.9 ps;
       12 minutes
   * - route (passes 0 and 1)
     - 10,478 and 983 violations; 25 minutes
   * - ECO, clock correction
     - see below
   * - ECO, repair
     - 5 nets repaired for slew, 45 hold buffers for 41 endpoints within
       8 ps
   * - ECO, detailed route
     - 0 violations after 26 minutes on 12 threads, peak 24.3 GB; the stage
       took 30 minutes
   * - after the ECO, extracted, flow SDC
     - hold +7.1 ps, 0 endpoints failing; func setup -2.8 ps on one
       endpoint
   * - final
     - 48,502 cells (7,075 um2), 74.7% utilization with the partitions, the
       same outline

The clock correction read the routed partition pins 33 ps apart, where the
balancing had them within 4 ps on its estimates:

.. code-block:: text

   eco clock: window 666.3 to 761.3 ps; partition pins at 472.3 470.2 439.2 454.9 ps; partition flops 222.3 to 274.1 ps after the pin
   eco clock: u_part0 at 472.3 ps, 1 of 5 chain buffers removed (29.1 ps each)
   eco clock: u_part1 at 470.2 ps, 1 of 4 chain buffers removed (26.1 ps each)
   eco clock: u_part2 at 439.2 ps, 1 chain buffers added (26.8 ps each)
   eco clock: u_part3 at 454.9 ps, 0 of 6 chain buffers removed (27.9 ps each)
   eco clock: clk, 29 early groups given chains, 0 of them short of the window

The first start of the ECO left ``u_part2`` alone, since it was within the
6 ps tolerance, although its earliest flop then lay 4.8 ps before the
window. It was stopped in its detailed route, and an early pin now gains
buffers until its earliest flop is inside.

The one setup miss is a scan hop that func and bist keep timed, from the
lockup latch at the end of ``u_part0``'s segment 7 (``scan_out[7]``, at the
falling edge of ``clk``) into ``u_axi_regs/write_data[7]_reg/SI`` on
``aclk``, half a ``clk`` cycle later. The partition's clock-to-output is
552 ps of the 588, and the net crosses from ``u_part0`` into the west
column. Neither the clock correction nor the repair touches setup, and
sign-off finds the same -2.8 ps (run signoff-4). The hop carries data only
in shift, where it has 478 ps to spare.
