place-t6: the top's fences through legalization
================================================

Run signoff-4 placed the top without fences: ``u_axi_regs``, ``u_tap``,
``u_bist_ctrl`` and ``u_aclk_reset`` stood along the south band beside the
PMI search instead of in the west column by their ports, and ``u_pmi``
spilled out of the centre into the south band. Run place-t2 had found that
detailed placement stopped on the fenced PMI cells after repair. This run
took the top from synthesis through placement in a scratch build folder,
with the flow of this session and the partition views of run views-1 (the
partition of run eco-p1), on 4 threads.

Global placement kept both fences whole (``reports/gplace_fences.rpt``)::

   west_column    4046 members,    0 outside, farthest 0.0 um
   pmi_centre    31898 members,    0 outside, farthest 0.0 um

The fill of synthesized cells was 19% in the west column and 37% in the
centre, so both took the level's density of 0.62; run place-t2 had needed
0.90 for a 60 um centre.

Legalization failed in every form that kept the groups:

.. list-table::
   :header-rows: 1

   * - Fences at legalization
     - Reach
     - Result
   * - exclusive, metric memories in the PMI group
     - unbounded
     - ``DPL-0017 cannot place instance u_pmi/u_metric0.u_macro``
   * - exclusive, memories out of the group
     - unbounded
     - not finished after 10 minutes (single thread), stopped
   * - exclusive
     - 40 x 10 um
     - ``DPL-0017 cannot place instance u_pmi/_43147_``, at (444.5, 11.6)
   * - suggested
     - default (500 sites, 100 rows)
     - ``DPL-0017 cannot place instance
       u_pmi/u_correlator.c_carry\[1\]\[118\]_reg``, at (438.6, 21.6)
   * - exclusive, memory blockages removed
     - default
     - the same DPL-0017 on ``c_carry\[1\]\[118\]_reg``
   * - none (regions removed after global placement)
     - default
     - legal in 2 s

Before each attempt every new cell inside a fence had joined its group, so
no cell stood in a fence that it did not belong to and no member stood
outside. The fill around the failing cells was about 50% in 10 um bins, and
the fence edges lie on the site and row grid, so neither crowding nor the
grid explains the failures; the cause inside the legalizer was not found.

The flow therefore lets the fences guide global placement only. The global
placement stage writes each fence and its units into the block property
``fences`` and removes the regions, and every later stage reports the
fenced units' cells against the property. After repair and legalization
(``reports/place_fences.rpt``, with the report's repeater rule of the final
flow)::

   west_column    4107 cells of u_aclk_reset, u_axi_regs, u_bist_ctrl, u_tap,   10 outside, farthest 1.2 um; 408 buffers apart
   pmi_centre    31932 cells of u_clk_reset, u_metric_bist, u_pmi, u_report_slice,    2 outside, farthest 0.3 um; 314 buffers apart

The buffers counted apart are repair's repeaters and rebuffers, which carry
their driver's unit in their names and stand along the long nets into the
partitions. The picture of this placement shows the AXI slave, the TAP and
the BIST controller in the west column and the PMI search inside the centre
(``doc/images/csi_tracker_place_t6.png``).

.. image:: ../doc/images/csi_tracker_place_t6.png

The west column brings the AXI slave and the BIST controller 800 um from
``u_part3``. At placement, on ideal clocks, func setup was -111.9 ps on
``u_part3/bist_diag_out`` into ``u_bist_ctrl/diag_word[149]_reg``, -1.5 ps
on ``u_part3/bist_done`` and -0.4 ps on a status bit into
``u_axi_regs/s_axi_rdata[9]_reg``, with 3 endpoints failing.
