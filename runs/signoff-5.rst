signoff-5: the partition of run route-p7
========================================

``make signoff-partition SIGNOFF_CORES=7`` on the partition of run route-p7,
with the sign-off command 1.6d, at commit ea22296's flow and the RTL of
commit 5aa09c8 (the partition's RTL is that of commit d38dccd). The top was
not run: its layout with this session's flow had not reached the routed
database (runs groute-t6 and route-t6).

The first run ended ``SIGNOFF FAIL`` on drc and lvs. The partition's GDS was
that of run eco-p1, since the flow had been taken to the final database and
its views but not through the GDS stage::

   fail gds/wires: 495919 wires, vias or pins of the database are missing from the GDS
   fail gds/cells: 105 cells differ between the GDS and the database

After the GDS stage (11 s) the second run passed::

   SIGNOFF PASS csi_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-4 (run eco-p1)
     - signoff-5 (run route-p7)
   * - setup, func and bist, SS / TT / FF
     - +39.7 / - / +236.4 ps
     - +38.9 / +191.2 / +236.5 ps
   * - setup, shift and capture, SS
     - +1,398.6 ps
     - +1,393.9 ps
   * - hold, SS / TT / FF, every mode
     - +22.0 / +14.4 / +7.2 ps
     - +22.7 / +14.6 / +7.3 ps
   * - clock skew and latency, SS
     - 60.6 ps, 268 ps
     - 61.2 ps, 268 ps
   * - port skew, clock slew
     - -
     - 33.1 ps, 26.7 ps
   * - cells, cell area, utilization
     - 77,422, 11,465 um2, 52.8%
     - 77,430, 11,466 um2, 52.8%
   * - wire
     - -
     - 458,985 um, 771,738 vias, 0 router violations
   * - DRC
     - 0 on 57 of 285 windows
     - 0 on 57 of 285 windows (19,269 markers in the 14 rules that stock
       blocks break too, not judged)
   * - LVS
     - clean
     - clean (metal traced to the cells' pins; the kit has no LVS deck)
   * - IR drop, power
     - 0.53%, 40.1 mW
     - 0.532% (3.72 mV), 40.1 mW
   * - coverage, mutants
     - 99.3% and 98.3%; 30 of 30 and 18 of 20
     - 99.3% and 98.3%; 100% and 90%

The project's own checks on the same partition (run by hand): the floorplan
check on the final database passes 22 of 22, the chain check passes with
every one of 11,970 SE pins reaching ``scan_en`` through buffers, and the
shift simulation from the STIL file flushes 8 of 8 chains with every scan
cell in place.
