place-t1: top placed with the partition's abstract
==================================================

``make place-top`` with the abstract written from place-p4's placed
database. The top has 41,576 synthesized cells of its own (u_pmi 30,758).
The die is 822.5 x 160.7 um (5.1:1): the west column of 18 um, u_part0 and
u_part1 (R0) with a 4 um channel, a 60 um centre with u_metric0 above
u_metric1 at its east side, u_part2 and u_part3 (MY) with a 4 um channel, a
15 um south band and a 3 um north band. Partition origins sit on a 0.432 um
grid, so their M5 pins land on the top's tracks in both orientations.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Cell area (um2)
     - Setup WNS / TNS at SS, flow SDC (ps)
     - Setup WNS at SS, func (ps)
     - Hold WNS (ps)
   * - gplace (on place-p3's abstract)
     - 42,823
     - 6,237
     - -648 / -1,456,900
     - -
     - -0.5
   * - place
     - 42,573
     - 6,351
     - -685 / -269,907
     - +54.6
     - +13.1

The first attempt stopped in repair with RSZ-0025 (max utilization reached):
the top's utilization counts its partitions (85%), so its repair limit is
now 95% and the partition keeps 70%.

In func mode every path meets; the worst is in the beam correlator
(``s3_im_carry`` to ``x_im``, +54.6 ps). Every failing endpoint under the
flow SDC starts at ``scan_en`` or ``test_mode``, which that SDC times at
850 MHz from 30% of the period::

    scan_en   -> u_part3 (scan_en pin)        -685.4
    scan_en   -> u_part2                      -467.0
    scan_en   -> u_part1                      -281.7
    scan_en   -> u_pmi/u_correlator.s2_product -193.8
    test_mode -> u_axi_regs/config_error       -110.6

``scan_en`` enters at the west edge and reaches u_part3's pin 700 um away,
where the partition's own SE tree adds its delay. Neither control changes
at speed in any sign-off mode (func and bist hold them low, shift and
capture run at 100 MHz), so the flow SDC should give paths from them a
multicycle bound rather than a single 850 MHz cycle. Until then the flow
SDC's figures at the top are set by these paths.

Not checked: the top's tree (a designed trunk), routing and drop.
