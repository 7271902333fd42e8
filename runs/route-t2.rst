route-t2 and signoff-t1: top routed, first whole sign-off run
=============================================================

``make gds-top NUM_THREADS=8`` on the partition of run route-p3, with its
views written from the finished partition, one corner per session. Then
``signoff run signoff/csi_tracker.toml -j 8 --record``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - tree
     - func setup -37.2 ps (2 endpoints), hold +9.9 ps, 6,743 hold buffers
   * - global route
     - no overflow after its extra iterations (5 minutes)
   * - detailed route
     - 0 violations after 30.5 minutes (10,996, 1,088, 667, 12, 1, 1, 0), peak 19.2 GB, 458,644 um of wire (M7 710 um)
   * - final
     - 49,180 cells (7,040 um2), 75.5% with the partitions, func setup +35.1 ps with extracted parasitics under the flow SDC

Two earlier attempts of the sign-off run were stopped and restarted: the
first found the mirrored partitions one width off in the GDS (the stream-out
had missed the partition's LEF, now fixed in ``flow/gds.py``), the second a
wrong guess in the list of constant AXI outputs. The crossings entry that
still named the TAP's old request flop was corrected during the run and
passed in a run of its own (``--only crossings``).

Checks that failed::

    FAIL  electrical   slew 64 pins over at SS, worst g_carrier[2].u_result_slice/_495_/A 0.811 ns (at most 0.32); capacitance 6 pins over, place6183/Y 102.9 fF (at most 92.16)
    FAIL  slack        setup/func/SS -167.3 ps, g_carrier[3].u_ingest_slice/m_data[3]_reg/QN to u_part3/ingest_data[3], 28 endpoints
                       hold/func/SS -131.8 ps, scan_in[15] to g_carrier[0].u_ingest_slice/m_data[53]_reg/SI, 30 endpoints
                       hold/func/FF -137.1 ps, ingest1_data[8] to g_carrier[1].u_ingest_slice/g_skid.skid_data[8]_reg/D, 478 endpoints
                       removal/shift/SS -74.7 ps, rst_n to u_clk_reset/stage1_reg/RESETN
    FAIL  clocks       port skew 235 ps at SS (at most 58.8), ingest slices clocked at 0.793 ns against a mean of 0.558; aclk slew 131 ps at TT on one pin
    FAIL  constrained  clk to aclk and back: no bound on the shift hops into u_axi_regs SI pins
    FAIL  equiv        32 partition scan_in pins differ from the synthesized netlist
    FAIL  rtl          314 u_pmi q_buffer registers differ; 666 RTL registers without partner; the same 32 scan_in pins
    FAIL  ir           VDD 7.43% (52 mV at u_part1), VSS 7.30% (at most 1.8)
    FAIL  crossings    an entry naming u_tap*control* matched nothing (corrected, see above)

Causes, as far as read:

- The ingest slices sit in the north band, far from the root of the tree,
  and were clocked 235 ps after the mean of the port registers. Their hold
  and port-skew misses and the setup miss into ``u_part3/ingest_data`` follow
  from that, together with hold repair that the tree stage judged on
  estimated parasitics: the extracted clock routing moved the arrivals, and
  no repair ran after routing.
- The result slices' inputs are driven straight from the partitions'
  ``res_*`` pins across the band, through nets that repair never buffered.
- The SI setup exception stops at the clock boundary: the hops between
  ``clk`` and ``aclk`` segments need it from one clock to the same clock only,
  so that the crossing keeps its bound.
- In the RTL, each partition's ``scan_in`` pin is wired from the top's own
  ``scan_in`` port, and the flow drives it from a lockup latch, so equiv and
  rtl compare different functions at these pins with ``scan_en`` at 0.
- IR: the top's M8 and M9 straps are 1.6 um wide at a 50 um pitch, with one
  source point per bump, and at 0.4 ohm a square they drop 52 mV over the
  partitions. Wider straps and source points spread over each bump's pad
  are the next step.
- rtl (``u_pmi.q_buffer``) is the same kind of difference as the partition's
  (runs/route-p3.rst).
