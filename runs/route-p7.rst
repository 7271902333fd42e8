route-p7: the partition with the memory keep-out
================================================

``make abstract-partition NUM_THREADS=10`` from synthesis on the RTL of
commit d38dccd (the partition's RTL is unchanged since), with the flow of
this session as it stood at each stage's start. Every memory had the 2 um
placement blockage from the floorplan on. The stages up to global routing
ran before the global placement stage learned to clear the keep-out and to
release the fences, and before the ECO took its guides from a full global
route; the partition has no fences, so only the first of those touches it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - global placement
     - 559 s
     - two cells within 1 um of a memory (``u_ingest/_4650_`` at 0.57 um
       and ``u_bist/place4844`` at 0.49 um), the same two with a 1 um
       blockage; the stage now moves such cells to the blockage's edge
       (9 cells on this database), after which the floorplan check passes
   * - placement
     - 96 s
     - func setup +12.5 ps, hold +4.0 ps
   * - tree
     - 211 s
     - func setup +29.9 ps, hold +9.9 ps
   * - global route
     - 240 s
     - no overflow; func setup +10.4 ps, hold +10.0 ps
   * - detailed route
     - 4,049 s
     - 0 violations after 63 minutes on 10 threads, peak 29.2 GB
   * - ECO
     - 3,872 s
     - 32 hold buffers; no driver over the slew target, so no sizing; every
       signal net routed again, 0 violations after 57 minutes on 10
       threads, peak 31.5 GB; 0 hold endpoints failing after it
   * - final
     - 29 s
     - 77,430 cells (11,466 um2), 52.8% utilization; func setup +38.9 ps,
       hold +7.3 ps on the flow's extraction
   * - views
     - 78 to 99 s each
     - ``view: 8 outputs held by test_mode = 0, 8 arcs conditioned on
       it``; LEF identical to run eco-p1's; flop latency after ``clk`` at
       SS 221.9 to 272.5 ps late (274.1 before)

The floorplan check on the final database passes (22 of 22), the chain
check passes (8 segments of 1,496 to 1,497 flops, longest hop 27.0 um, every
one of 11,970 SE pins reaching ``scan_en`` through 2 to 7 buffers), and the
shift simulation from the STIL file flushes every chain with every scan cell
in place.
