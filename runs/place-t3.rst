place-t3: both levels placed on the final RTL of this pass, partition stitched
==============================================================================

``make place-top NUM_THREADS=6`` after the last RTL changes (the PMI search's
pipelining and the decoded i2 writes, commit 8987617) and the scan stage of
the flow. The partition was placed again (67,956 cells, core 181.7 x 138.2
um, 48.8%), stitched (``make check-scan-partition``: 8 chains of 1,500 to
1,501 flops, longest hop 26.6 um, 8 lockup latches), and its abstract was
written from the stitched database. The top was then synthesized and placed
with its fences off (41,470 cells, u_pmi 29,711, die 822.1 x 158.8 um core).

``flow/mode_timing.tcl`` on the top's placed database, one session a mode
(SS setup, SS and FF hold, ideal clocks):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - func
     - +5.4
     - 0
     - +13.0
   * - bist
     - +5.4
     - 0
     - +13.0
   * - shift
     - +5,884.7
     - 0
     - -7.6 (TNS -15.1)
   * - capture
     - +5,882.6
     - 0
     - -7.6 (TNS -15.1)

The func margin fell from +54.6 ps (place-t1) to +5.4 ps, on the PMI
search's longer pipeline and the decoded writes. The flow SDC still reports
-508 ps, from ``scan_en`` and from the partitions' ``scan_in`` pins, whose
setup arcs the stitched abstract now carries; no sign-off mode times those
at 850 MHz. The west-column units and u_pmi are again spread along the
south band (doc/images/csi_tracker_place.png), since the fences of place-t2
do not yet legalize.
