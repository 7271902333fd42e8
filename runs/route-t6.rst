route-t6: the fenced top's detailed route and its ECO repairs
=============================================================

The top of run groute-t6 went on to detailed routing and its ECO in the
same scratch build folder, on 8 threads, with the partition views of run
route-p7 copied in before the route (the partition's LEF is byte for byte
that of run eco-p1, and its flop latency after ``clk`` moved by at most
1.6 ps). The first attempt of the route was killed by the kernel for want
of memory at 50% of its first pass (21.4 GB), beside the partition's
sign-off run and a CI dry run; the second ran alone with the sign-off run
and finished. The ECO then stopped in its incremental global route (below),
so this run has no final database and no sign-off run.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - detailed route, passes 0 and 1
     - 2,253 s, peak 21.4 GB
   * - extracted, before the ECO
     - func setup -55.4 ps on 35 endpoints (worst
       ``u_bist_ctrl/step[8]_reg/D``), 1,177 hold endpoints within 8 ps
   * - clock correction
     - window 842.3 to 937.3 ps at SS, ending at the latest top flop;
       partition pins at 542.6 to 583.0 ps get 2 or 3 chain buffers each,
       and 736 early clk leaf groups and 22 aclk groups get chains
   * - slew sizing
     - 1 driver over 304 ps: ``g_carrier[3].u_result_slice/_264_``,
       325.2 ps as INVx1 in RVT, 265.1 ps in LVT
   * - setup repair
     - 37 cells resized and 4 pins swapped; -55.4 ps to +6.0 ps against
       the 5 ps margin, 0 endpoints failing
   * - hold repair
     - 1,319 buffers, -39.6 ps to +8.0 ps
   * - routing again
     - 3,664 new or resized cells legalized, then the incremental global
       route stopped the session: ``Error: eco.tcl, 235
       vector::_M_range_check: __n (which is 0) >= this->size() (which is
       0)``

Slew at the partitions' inputs on the routed database, before the ECO's
sizing, SS, flow extraction, with the views' 320 ps limit. Before is the
top of run signoff-4, timed the same way with the new views:

.. list-table:: The ten worst partition input pins
   :header-rows: 1

   * - Run signoff-4 layout
     - ps
     - This run
     - ps
   * - ``u_part3/cfg_perf_clear``
     - 738.6
     - ``u_part1/ingest_data[57]``
     - 246.4
   * - ``u_part3/cfg_rank[1]``
     - 679.1
     - ``u_part1/ingest_data[56]``
     - 241.3
   * - ``u_part0/bist_skip_shift``
     - 636.4
     - ``u_part1/ingest_data[54]``
     - 225.3
   * - ``u_part3/bist_start``
     - 623.5
     - ``u_part1/ingest_data[46]``
     - 223.7
   * - ``u_part3/scan_in[5]``
     - 620.4
     - ``u_part1/ingest_data[63]``
     - 222.8
   * - ``u_part3/bist_skip_shift``
     - 598.5
     - ``u_part1/ingest_data[49]``
     - 219.1
   * - ``u_part2/cfg_bwp_size[8]``
     - 591.6
     - ``u_part1/ingest_data[50]``
     - 212.6
   * - ``u_part3/cfg_bwp_offset[1]``
     - 588.4
     - ``u_part1/ingest_data[59]``
     - 212.5
   * - ``u_part3/cfg_bwp_size[8]``
     - 561.0
     - ``u_part1/ingest_data[58]``
     - 210.0
   * - ``u_part3/cfg_bwp_size[5]``
     - 557.4
     - ``u_part1/ingest_data[60]``
     - 206.5

Over the whole top, 92 pins stood over 304 ps on the signoff-4 layout and
87 over 320 ps; here 3 pins of one net stand over 304 ps (325.2 ps) and the
sizing brings it to 265.1 ps. The band nets no longer reach the list: the
repeaters every 100 um did what the slew margin alone did not.

The clock window is the cost of the west column: its flops sit about 430 um
from the ``clk`` root at the south edge's centre, the latest top flop is at
937.3 ps, and the correction delays everything else towards it. Run
signoff-4 had 652 ps of latency at the top. The derates act on that
latency, so the next run has to show whether hold and setup still close
at sign-off, and whether the skew across the hierarchy stays within 100 ps.

The ECO no longer uses the incremental global route. Since it routes every
signal net again anyway, it now clears the wires after legalization and
takes a full global route with the level's layer adjustments, as the global
routing stage does. A second ECO on the same routed database, with that
change, repeated the repairs to the same figures (one driver sized, setup
+6.0 ps, 1,319 hold buffers), cleared 55,699 nets and routed them globally
with no overflow on any layer (M2 33.6%, M4 22.5%, M6 10.2%). Its detailed
route was stopped in its first pass at the end of the session, so the
routed result of the ECO is still to come.
