groute-t6: the fenced top through global routing
================================================

The top of run place-t6 went on through the scan stitching, the tree, the
clock balancing and global routing in the same scratch build folder, on 4
threads, with the partition views of run views-1.

The tree took 1,557 s and added 4,178 hold buffers; the balancing took
369 s. The first global route had no overflow on any layer (M2 32.7% of its
capacity after the adjustments, M4 22.2%, M6 10.5%). Setup repair on the
global routes then met the paths between the west column and the far
partitions, which stood at -532.3 ps on ``u_bist_ctrl/engine_busy_seen[1]``
before it, and hold repair added 2,033 buffers for 1,875 endpoints (worst
-77.7 ps on ``u_axi_regs/cfg_bwp_size[26]_reg/SI``).

The incremental global route that follows each repair then stopped::

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

A full global route of the same database, with the same layer
adjustments, took 15 s and had no overflow on any layer (M2 33.3%, M4
22.4%, M6 10.1%, 55,699 nets). The incremental route does not run the
overflow removal of a full route. The stage now ends each incremental route
with ``-allow_congestion`` and routes the repaired database again in full,
which must end without overflow; the ECO takes its guides from a full route
too. With that change the stage finished in this run without error.

After global routing, on the flow SDC with the scan controls held low:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - func setup
     - -68.8 ps, 19 endpoints: ``u_axi_regs/cfg_*`` (aclk) into
       ``u_part3/cfg_*`` (clk) across 800 um, and ``u_part3/sts_*`` into
       ``u_axi_regs/s_axi_rdata`` the other way
   * - hold
     - -37.2 ps on 9 endpoints, left to the ECO
   * - cells
     - 55,473 (8,196 um2), 75.4% with the partitions
   * - fences
     - reported by the stage against the block property, as in run
       place-t6

The worst path takes 1,006 ps from the AXI register to the partition pin,
of which about 800 ps is 14 repeaters at up to 100 um apart, some stages 85
to 99 ps. M5 to M7 carry 0.4 to 10.5% of their capacity, so the long band
nets run mostly on M2 to M4. The ECO stage now repairs setup on the
extracted parasitics as well (margin ``ECO_SETUP_MARGIN``, 5 ps) before its
hold repair and full route, and the top's routing of this run continues
with it.
