route-p6: partition on the frozen RTL
=====================================

``make abstract-partition NUM_THREADS=10`` from synthesis, on the RTL of
commit d38dccd, where the start value's rounding bit in ``csi_cmac_lane`` is
a constant and no longer a register. The flow is that of run route-p5 with
the repair steps in one procedure, and the views now read the extracted
parasitics back through SPEF.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - tree
     - func setup +29.9 ps, hold +9.9 ps
   * - global route
     - no overflow; repair added 2 buffers, 8 buffers for setup and 93 hold
       buffers; func setup +10.4 ps, hold +10.0 ps
   * - detailed route
     - 0 violations after 67 minutes on 10 threads (17,840, 1,990, 1,286,
       23, 4, 4, 0), peak 28.9 GB, 458,898 um of wire. A CI dry run shared
       the machine at low priority for the first 50 minutes.
   * - final
     - 77,398 cells (11,463 um2), 52.8% utilization, core 181.2 x 138.2 um,
       die 183.4 x 140.4 um, the same outline as before
   * - views
     - ``clk`` clock tree path 199.5 to 288.5 ps at SS, 152.8 to 220.1 ps
       at TT and 125.7 to 180.8 ps at FF

With the extracted parasitics read through SPEF, under the flow SDC, the
routed partition reads func setup +37.8 ps and hold +0.1 ps.

The views of run route-p5 gave 138.2 to 210.4 ps at SS. The extractor's
parasitics, handed to the timer directly, leave out the coupling
capacitance: on the same partition a leaf net read 3.7 fF that way and
6.5 fF through SPEF, which is what the sign-off run's timing reads as well.
The top's tree builder balances against these figures, so the old views
put the partitions' flops 60 to 80 ps later than the top expected.

The global placement still leaves one cell within 1 um of ``u_ingest_ram``
and one of ``u_bank0`` (``make ci-floorplan``), which legalization moves
clear.
