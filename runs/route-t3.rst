route-t3: top on the partition of run route-p5
==============================================

``make build/csi_tracker/final.gds NUM_THREADS=8`` on the views written
from the partition of run route-p5, one corner per session. The changes
since run route-t2:

- synthesis maps register arrays word by word (run synth-2);
- one tie cell per pin;
- the top's SDC times SI hops between ``clk`` and ``aclk`` (the setup false
  path covers hops within one clock only), and the flow times the removal
  of ``rst_n`` and ``aresetn`` as the scan modes do;
- the partitions stand on the grid below, so each channel is at most
  12 um, and the north band is 10 um (run groute-t3);
- the scan stage puts short runs of top flops after the partition segment,
  as the tail of a chain (doc/dft.rst);
- the registers above each partition have their own clk net (run cts-t5),
  and the tree's buffers stand at most 60 um apart;
- repair on the global routes' parasitics;
- M8 and M9 straps of 2 um at a 10 um pitch per rail (doc/floorplan.rst).

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - scan
     - 32 chains of 1,729 to 1,738 flops (0.37%), longest hop 27.9 um, 80
       lockup latches, 7 tails (133 flops on chains 0, 15, 17 and 24)
   * - tree
     - 16 minutes, 2,934 hold buffers, func setup -8.8 ps, hold +9.9 ps
   * - global route
     - no overflow; repair added 102 hold buffers, func setup -4.0 ps,
       hold +9.5 ps
   * - detailed route
     - 0 violations after 27 minutes (10,516, 1,008, 501, 12, 2, 2, 0),
       peak 19.5 GB
   * - final
     - 45,434 cells (6,783 um2), 74.5% with the partitions, die 858.0 x
       176.9 um, func setup +96.3 ps with extracted parasitics under the
       flow SDC

With extracted parasitics the flow SDC reads hold -94.2 ps on 3 endpoints,
all from ``u_axi_regs`` configuration registers on ``aclk`` into
``u_part2``'s pins: those registers are clocked at 109 ps, and the
partition's view asks 99 ps of hold after a ``clk`` latency of 191 ps at its
pin. Global routing's estimate had passed them.

The whole flow from synthesis took 61 minutes.
