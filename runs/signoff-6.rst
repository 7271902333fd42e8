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
     - The BIST controller moved to the centre fence, which left the west
       column at 77%. Every partition stage up to date; the partition's
       sign-off ran again and passed again (1,763 s). The top's global
       route stage failed (below).
   * - 4
     - a496197
     - The BIST controller in a fence of its own, 60 um wide, in the south
       band west of the centre. ``make gds-top NUM_THREADS=14``; global
       placement diverged (``[ERROR GPL-0305] RePlAce diverged``), since
       the fence's utilization came out negative (-39.2%): global placement
       takes the same 1,919.7 um2 of fixed cells off every fence's free
       area, and the fence had 1,268 um2.
   * - 5
     - 9f283f7
     - The same fence 120 um wide (2,548 um2, 40.6% as global placement
       counts it), with ``make gds-top NUM_THREADS=14``. Placement left no
       west column cell outside its fence and one BIST controller cell
       0.3 um outside; func setup -98.2 ps on ideal clocks
       (``u_axi_regs/hysteresis[22]_reg`` to ``u_pmi/chosen[5]_reg``). The
       clock balancing again put ``u_part0``'s pin late (574.2 ps against
       440.8 to 504.0 ps). Setup repair on the global routes started from
       -615.1 ps on 65 endpoints and stopped the stage inside the
       incremental global route: ``[ERROR GRT-0228] Horizontal edge usage
       exceeds the maximum allowed. (569, 291) usage=65534 limit=3300``,
       a usage that has wrapped below zero.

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

Top, start 3
------------

.. list-table:: Stages, on 10 threads
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - floorplan, grid
     - 25 s
     - fences: west column 16% of its area in cells, centre 37% with the
       BIST controller
   * - global placement, placement
     - 536 and 79 s
     - func setup -63.7 ps on ideal clocks (run place-t6: -111.9 ps, with
       the BIST controller in the west column); 3 of 3,404 west column
       cells outside it by at most 0.4 um, 19 of 33,196 centre cells by at
       most 1.5 um
   * - scan, clock split, tree
     - 55, 15 and 1,362 s
     -
   * - clock balancing
     - 308 s
     - 1,064 buffers in chains; ``clk`` groups 774.9 to 961.6 ps, median
       791.5 ps, against the partitions' flops at 788.7 ps; the first pass
       measured 5.3 ps a chain buffer where later passes measured 24 to
       28 ps, and put ``u_part0``'s pin at 561.2 ps against 396 to 401 ps
       for the others
   * - global route
     - 4,513 s, failed
     - see below

The first global route took 8 minutes and 47 extra iterations to end
without overflow. Design repair then added 2,108 buffers on 1,785 nets
(1,745 long wires, 141 slew misses). Setup repair started from -1,525.9 ps
on ``g_carrier[1].u_ingest_slice/m_data[33]_reg/D``, a path from the
``ingest1_data[33]`` port that placement's estimate had at +397.8 ps; we
did not trace why the global routes' estimate differed so much. It ended
at -456.6 ps on 11 endpoints, the worst ``u_tap/diag_held[49]_reg/D``,
behind the BIST controller's diagnosis word. Hold repair started from
-84.5 ps on 1,646 endpoints. The full global route of the repaired
database then stopped::

   M2   10 / 0 / 27     M4   11 / 0 / 68     M6   12 / 0 / 69     Total 34 / 7 / 180
   [ERROR GRT-0116] Global routing finished with congestion.

Every congested gcell lay in the north band around x = 276 um, over
``u_part1``, and the nets through them were the ingest slice of carrier 1,
its clock balancing chains, and some hundred ``u_tap/net*`` nets: the
BIST controller's status and diagnosis words on their way from the centre
to the TAP. The partitions block M2 to M6 for the top, so those words can
only take the north or the south band, and the 10 um north band was full.
The fix gives the BIST controller a fence in the 24 um south band (starts
4 and 5).

Left open by this run: the top's layout and sign-off, flat timing, the
top's chains on the final netlist, the gate-level BIST and the hand-off.
