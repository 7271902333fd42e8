ir-t1: denser top mesh on the signoff-2 layout
==============================================

Run signoff-2 left the top's VDD drop at 2.34% against its 1.8% share, worst
at the middle of each partition::

    Worstcase IR drop: 1.64e-02 V
    Percentage drop  : 2.34 %
    u_part0  VDD  0.683611 V   (top cells no lower than 0.692 V)

The partitions draw about 57 mA each. Their current enters at the bumps, a
16 um pad every 50 um for each rail, spreads through the M8 and M9 mesh and
comes down M7 into the partitions' M6 supply pins. At 2 um straps on a 10 um
pitch the mesh has about 2 ohm between neighbouring crossings, which is
enough for the spreading around each bump to take most of the drop.

To compare grids without a new layout, the power and ground wires and pins
of the signoff-2 top database were removed and the grid was built again with
``pdngen`` from variants of ``flow/csi_tracker_pdn.tcl``. The sign-off
command's own VDD script for that run then ran on each database, with its
power map unchanged and the bump points moved onto the new straps. VSS was
not run, since its grid is the same pattern shifted by half a pitch.

.. list-table::
   :header-rows: 1

   * - Variant
     - M7 pitch per rail
     - M8 and M9 pitch per rail
     - Source points
     - VDD drop
   * - signoff-2
     - 10.8 um
     - 10 um
     - 408
     - 2.34%
   * - A
     - 10.8 um
     - 5 um
     - 816
     - 1.75%
   * - C
     - 5.4 um
     - 10 um
     - 408
     - 1.85%
   * - B
     - 5.4 um
     - 5 um
     - 816
     - 1.22%

Variant B went into ``flow/csi_tracker_pdn.tcl``, and
``scripts/bump_sources.py`` now puts the points on straps at a 5 um pitch
(VDD at 1.08 um and VSS at 3.58 um, modulo 5). In run signoff-2 the global
router put 0.09% of the top's routing demand on M7, so the doubled M7 straps
should cost no routing. These figures come from a layout whose signal
routes were drawn for the old grid, so the new straps overlap some of its
wires. The drop on the next routed layout, with its DRC, is the figure that
counts.
