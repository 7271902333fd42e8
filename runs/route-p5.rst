route-p5: partition on the netlist of run synth-2, repaired after global route
=============================================================================

``make build/csi_partition/final.odb`` from synthesis, with the register
arrays mapped word by word (run synth-2), one tie cell per pin, and timing
repair on the global routes' parasitics. Detailed routing ran on 12 threads.

A first attempt at detailed routing (route-p4) was killed by the kernel's
out-of-memory handler 33 minutes in, at 28 GB, while trial runs of the top
and a flat timing session shared the machine's 47 GB. The partition's router
needs 30 GB, so nothing large may run beside it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - tree
     - func setup +30.1 ps, hold +9.8 ps
   * - global route
     - no overflow; repair added 7 buffers and 174 hold buffers; func setup
       +10.1 ps, hold +10.0 ps
   * - detailed route
     - 0 violations after 37 minutes (18,267, 2,172, 1,353, 18, 0), peak
       30.4 GB, 469,500 um of wire
   * - final
     - 76,771 cells (11,413 um2), 52.6% utilization, core 181.2 x 138.2 um,
       die 183.4 x 140.4 um

With extracted parasitics under the flow SDC (``scan_en`` and ``test_mode``
free) the routed partition reads func setup +110.6 ps and hold -16.2 ps on
111 endpoints. That SDC times shift paths at 850 MHz; the sign-off modes
follow in run signoff-p4.
