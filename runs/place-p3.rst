place-p3: partition placed on the full update array, abstract for the top
=========================================================================

``make place-top`` rebuilt the partition first, since the RTL had changed:
the update array was back to its full size (27,498 synthesized cells) and
the partition came to 91,898 synthesized cells. The flow sized the core at
200.2 x 152.6 um (die 202.4 x 154.7 um). The abstract for the top
(``csi_partition.lef`` and one Liberty per corner) was written from this
run's placed database.

Repair took the partition from -176 ps at global placement to -11 ps::

    RSZ-0094 Found 3440 endpoints with setup violations.
    final | 3 removed | 1124 resized | 14 inserted | 2 cloned | WNS -10.926

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Cell area (um2)
     - Utilization
     - Setup WNS / TNS at SS (ps)
     - Failing endpoints
     - Hold WNS (ps)
     - SLVT
   * - place
     - 93,368
     - 13,116
     - 48.8%
     - -11.3 / -492
     - 120
     - +0.8
     - 3.1%

Cells by unit: u_ortho 56,395, u_update 27,753, u_bist 3,182, u_ingest 2,699,
u_ctrl 1,155, u_store 851, port buffers and the rest 1,333.

The worst paths are the lane's carry-save outputs in u_update
(``imag_carry`` to ``term_im``, -11 ps) and ``scan_en`` to the SE pins of
u_bist's diagnosis registers (-9 ps). The flow's SDC times ``scan_en`` at
850 MHz from 30% of the period, which the functional modes hold at 0.

The placed timing is within 60 ps of the period, so the partition goes on
to the clock tree. Not checked: hold with the tree, routability and drop.
