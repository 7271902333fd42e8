place-p2: partition placed, setup met at SS before the clock tree
=================================================================

``make place-partition`` with the fixes of place-p1, on the RTL as it stood
after the update array was reduced (u_update 11,647 cells at placement,
against 27,150 in synth-1). The core came out at 184.7 x 140.9 um.

Global placement left 780 endpoints failing, worst -176 ps at SS, in
u_ortho (``lane_total_im`` and ``norm``). Repair fixed them with few moves::

    RSZ-0094 Found 1004 endpoints with setup violations.
    final | ... | 295 resized | 8 inserted | WNS 0.633 | 0 violating
    RSZ-0051 Resized 295 instances: 48 up, 0 up match, 0 down, 247 VT

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Cell area (um2)
     - Utilization
     - Setup WNS / TNS at SS (ps)
     - Hold WNS (ps)
     - SLVT
   * - gplace
     - 76,932
     - 10,923
     - 48.7%
     - -175.6 / -25,378
     - -9.3
     - 2.3%
   * - place
     - 77,137
     - 10,944
     - 48.8%
     - +2.5 / 0
     - +4.4
     - 2.6%

Clocks are ideal here, so the slack leaves out skew and the tree's own
delay. The figures are from ``build/csi_partition/reports/place.rpt``.

Cells by unit after placement: u_ortho 56,303, u_update 11,647, u_bist 3,191,
u_ingest 2,711, u_ctrl 1,166, u_store 857, port buffers and the rest 1,262.

Not checked here: hold with a real tree, routability (no global route yet)
and the grid's drop.
