place-t2: fences for the top's west column and centre
=====================================================

In place-t1 the west-column units and the PMI search were spread along the
south band, and the scan check then found two hops over 30 um from AXI
registers that sat far from every other top flop. This run places the top in
a separate build directory with two exclusive fences made in the top's
floorplan script (``FENCES = 1``), on place-p4's abstract for the floorplan
and the stitched partition's abstract (scan-p1) for placement.

.. list-table::
   :header-rows: 1

   * - Fence
     - Members
     - Box (um)
     - Fill of synthesized cells
   * - ``west_column``
     - u_axi_regs, u_tap, u_bist_ctrl, u_aclk_reset
     - 15.9 x 158.5, 2 um from the west edge
     - 21%
   * - ``pmi_centre``
     - u_pmi, u_metric_bist, u_report_slice, u_clk_reset, the two memories
     - 58.6 x 156.5, 2 um above the south edge
     - 59% (about 65% once the flops are scan flops)

Three things had to change before global placement kept the fences:

* A fence of two boxes (the centre and the south band beside it) was spread
  over its bounding box, so that PMI cells landed on u_part1 and u_part2.
  Each fence is now one rectangle.
* The buffers that timing-driven placement keeps join no group, and 6,000 of
  them were pushed out of the centre along the south band (setup WNS
  -18,550 ps at gplace). With fences, placement now drops them
  (``-keep_resize_below_overflow 0``) and repair adds them later. Cells that
  repair and the tree add inside a fence join its group before legalization.
* The floorplan replaces each flop by a scan flop as a new instance, which
  lost its group. The scan flop now takes the group of the flop it replaces.

Global placement saw no memory inside the fence until the memories joined the
fence's group, and it put PMI cells over the lower memory. With the padding,
the centre is filled to about 0.83, so the top is placed at a density of 0.90
when fences are on. After that every member was inside its fence::

   west_column    4039 members,    0 outside, farthest 0.0 um
   pmi_centre    33584 members,    0 outside, farthest 0.0 um

The picture of that global placement (``flow/layout_picture.py``) shows the
AXI slave, the TAP and the BIST controller in the west column, between 15 and
125 um from the south edge, the metric BIST beside the memories, and the PMI
search and the report slice filling the centre down to the report ports.

Detailed placement fails
------------------------

Detailed placement legalizes the global placement with a reach of 3,000
sites and 600 rows (94 um at most, 0.7 um on average). After port buffering
and ``repair_design`` it stops on the first scan flop of the PMI fence, at the
fence's south-west corner, whatever the reach, with exclusive and with
inclusive fences alike::

   [INFO DPL-0005] Max displacement: +/- 55555 sites horizontally, +/- 2222 rows vertically.
   [ERROR DPL-0017] cannot place instance u_pmi/q_buffer\[1\]\[171\]_reg.

The fence edges were not on the site and row grid (the centre fence starts
2 um above the core). With both fences moved onto the grid, the legalizer no
longer stopped at once, but it had not finished after 7 minutes on 4 threads,
where it takes under 2 without repair. The fences are therefore off by default
(``FENCES = 0``), and ``make place-top`` places the top as in place-t1 at a
density of 0.62. The next attempt should put the fence edges on the grid in
the floorplan script and legalize with a bounded reach.

Setup repair in func
--------------------

Setup repair now holds ``scan_en`` and ``test_mode`` low, as the func
constraints do. With the stitched abstract, the partitions' ``scan_in`` pins
carry setup checks to ``clk`` that the top's case analysis cannot turn off,
and repair at the top then works on them (``u_part3/scan_in[7]``, -1,718 ps
before repair and -1,574 ps after). The abstract needs a func view without
those arcs, or the pins need ``set_disable_timing`` during setup repair.

Not checked: the top's chains on a fenced placement, and the clock tree of
either level with the new setup repair.

Hold in shift mode is not repaired yet. One session keeps every SDC it reads,
so the pass needs a session of its own after the tree: a script that reads
``cts.odb`` with ``::clock_tree_built`` set, reads only
``constraints/LEVEL_shift.sdc``, propagates the clocks, runs ``repair_timing
-hold`` with ``HOLD_MARGIN``, joins the fences, legalizes and writes
``cts.odb`` again. The cts stage would run it after ``flow/cts.tcl`` and take
the shift SDC and the script as inputs.
