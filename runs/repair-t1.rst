Run repair-t1
=============

The top's RTL was repaired at commit 49825f8 (ingest checks at the port,
the BIST launch that waits for the record under way, the TAP's update edge,
the status bits on ``clk``), with the partition's RTL unchanged. This run
took both levels from an empty build on a replaced machine with
``NUM_THREADS=10``: the partition to its final database and views in a
clone of commit 1e697e9, then, with those results copied into the build of
the working tree of the repair, the top from synthesis to global route.
It shows whether the new top logic fits the floorplan and the flow before
a sign-off run is spent on it.

Partition
---------

The partition's stages took 64 s (synthesis), 536 s (global placement),
219 s (tree), 3,617 s (route) and 4,324 s (ECO). In the repair's build the
partition's synthesis ran again, because the RTL file list gained
``rtl/csi_ingest_check.sv``, and wrote the same netlist, so every later
partition stage was reused by content.

Top
---

The first placement (the repair without its last two changes) had two new
failing paths in func at SS:

.. code-block:: text

   -196.1 g_carrier[3].u_ingest_check/sts_in_slot_reg -> u_axi_regs/s_axi_rdata[8]_reg
   -143.4 slot_epoch_reg -> u_part1 (cfg_enable)
   -102.2 slot_epoch_reg -> u_part0 (cfg_enable)

``IN_SLOT`` now comes from the ingest port check in the north band, 800 um
from the read multiplexer, and one ``slot_epoch`` flop fed all four
carriers' compare gates ahead of the partitions' ``cfg_enable`` pins. The
repair registers ``IN_SLOT`` again in ``u_axi_regs`` and keeps a copy of
the epoch in each carrier. The run was stopped at the scan stage and
started again from synthesis.

.. list-table:: Top, func setup and hold at SS
   :header-rows: 1

   * - Stage
     - Release build (commits a38d17e and 2d31779)
     - repair-t1
   * - Placement
     - -98.2 ps, 23 endpoints
     - -146.6 ps, 9 endpoints (``u_part3`` to the AXI read data, and
       ``hysteresis`` to ``u_pmi/chosen``)
   * - Tree
     - -369.2 ps
     - -406.3 ps
   * - Global route, setup
     - -48.1 ps, 10 endpoints
     - -28.4 ps, 7 endpoints (``u_part3`` to the AXI read data and to
       ``u_bist_ctrl``, one ``CFG`` bit into ``u_ingest_check``)
   * - Global route, hold
     - -5.9 ps
     - -10.3 ps, 3 endpoints in ``u_pmi``
   * - Overflow
     - 0
     - 0
   * - Cells, wire
     - 54,368, 701,481 um
     - 61,562, 736,468 um
   * - clk groups after balancing
     - 774.1 to 1,034.9 ps, 1,234 chain buffers
     - 778.3 to 883.2 ps, 2,120 chain buffers

Stage times: synthesis 32 s, global placement 339 s, tree 1,877 s, global
route 1,495 s. M7, which crosses the partitions, is 0.21% used after the
configuration wires from the north band to the partitions' ``cfg_*`` pins.
The fences hold as before (2 cells of the centre fence outside it at
placement, 44.2 um at most).

.. figure:: ../doc/images/csi_tracker_groute_repair_t1.png

   The top after global route, drawn by ``flow/layout_picture.py`` from
   ``build/csi_tracker/groute.odb``. The port checks stand beside their
   ingest slices in the north band and the channels.

The route stage then ran too (1,951 s, peak 21.0 GB): 11,249 router
violations after the 0th iteration and 1,004 after the 1st, where the
stage stops and the ECO's full route takes over, as in the release's flow
(run signoff-6: 12,149 and 793). Antenna: 0 nets and 0 pins.

Not run here: the ECO with its full route, the patch, sign-off and the
project's own checks on the repaired RTL's layout.
