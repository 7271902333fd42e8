signoff-6: make signoff on a clean checkout
===========================================

``make signoff NUM_THREADS=10 SIGNOFF_FLAGS=--record`` in a fresh clone of
main, with ``build/`` a link to an empty folder, on the RTL of commit
5aa09c8 and the sign-off command 1.6d. The make was started three times in
the same clone and build folder. Each restart pulled main forward and kept
every stage whose inputs, settings and command had not changed
(``flow/stage.sh`` hashes their content), so no partition stage ran twice
except the 28 s final stage.

.. list-table::
   :header-rows: 1

   * - Start
     - Commit
     - What happened
   * - 1
     - b233e96
     - The partition from synthesis to GDS (first table below). The first
       trim experiments (run trim-t1) showed that the top's ECO leaves the
       misses of its own new routes, so the make was stopped once the
       partition's GDS was written, before the top had started.
   * - 2
     - c5779c1
     - The partition's final stage ran again for its new input variable
       (same database out). The top's global placement stopped:
       ``[ERROR GPL-0301] Utilization 107.453 % exceeds 100%.`` in the
       west column fence. The TAP's ``tck`` copies of the BIST status and
       diagnosis word (commit 5aa09c8) had grown ``u_tap`` to 1,565 cells,
       and the fence's free area under global placement's cell padding no
       longer held its four units (92% in run place-t6, before that
       change). The sign-off of the partition that had started beside it
       was stopped too.
   * - 3
     - 0e3b6b3
     - The BIST controller moved to the centre fence (doc/floorplan.rst,
       "Regions and keep-outs"), which left the west column at 77%. Every
       partition stage up to date; the top from its floorplan on, and the
       partition's sign-off run again.

Partition
---------

.. list-table:: Stages, on 10 threads
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 68 s
     - 68,758 cells (63,673 logic)
   * - floorplan, grid
     - 33 s
     -
   * - global placement
     - 665 s
     -
   * - placement, scan, tree, global route
     - 94, 39, 211 and 211 s
     -
   * - detailed route
     - 3,817 s
     - 0 violations, peak 29.8 GB
   * - ECO
     - 4,568 s
     - 25 hold endpoints within 8 ps before it, 26 new or resized cells,
       76,459 nets routed again to 0 violations in 68 minutes (peak
       31.9 GB), 0 hold endpoints failing after it
   * - final, GDS, views
     - 28 s, 9 s, about 1 minute a view
     - 77,424 cells (11,465 um2), 52.8%; ``view: 8 outputs held by
       test_mode = 0, 8 arcs conditioned on it`` at each corner

The sign-off run gave::

   SIGNOFF PASS csi_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in the clone, since the locked set does not
stand beside it; ``signoff lock`` in the main checkout, on the same files,
passes. ``record`` wrote the run's figures to ``runs/signoff.csv``.

.. list-table:: Partition against run signoff-5
   :header-rows: 1

   * - Item
     - signoff-5 (run route-p7)
     - signoff-6
   * - setup, func and bist, SS / TT / FF
     - +38.9 / +191.2 / +236.5 ps
     - +36.5 / +181.7 / +231.8 ps
   * - setup, shift and capture, SS
     - +1,393.9 ps
     - +1,407.5 ps
   * - hold, SS / TT / FF, every mode
     - +22.7 / +14.6 / +7.3 ps
     - +22.1 / +12.0 / +3.6 ps
   * - clock skew, latency, port skew, clock slew (SS)
     - 61.2 ps, 268 ps
     - 62.5 ps, 268.5 ps, 33.5 ps, 29.4 ps
   * - cells, utilization
     - 77,430, 52.8%
     - 77,424, 52.8%
   * - IR drop, power
     - 0.532%, 40.1 mW
     - 0.532%, 40.1 mW
   * - DRC, LVS
     - 0 on 57 of 285 windows, clean
     - 0 on 57 of 285 windows (19,189 markers in the 14 rules that stock
       blocks break too, not judged), clean
   * - coverage, mutants
     - 99.3% lines, 98.3% branches; 30 of 30 and 18 of 20
     - the same

The chain check passed (8 segments of 1,496 to 1,497 flops, 0.05% off the
mean, longest hop 27.0 um, 8 lockup latches, no scan flop off the chains),
the shift simulation from the STIL file flushed 8 of 8 chains with all
11,970 scan flops compared, and the four-state simulation found 0 of 46
outputs unknown over 600 cycles.

The hold slack at FF fell from +7.3 to +3.6 ps between the two runs of the
same flow. The ECO's full new route sets the final parasitics, and it
differs from run to run with the repairs before it. Flat timing found a
partition's hold a few ps worse inside the top than alone in earlier runs,
so the flat check is where this margin is judged.

Top
---

The top's layout was still running when this record was written.
