synth-1: first synthesis of both levels
=======================================

The first synthesis of the partition and the top, with ``make cells`` after
``make synth-partition synth-top`` (Yosys read_slang, flops in LVT, logic in
LVT, RVT and SLVT at SS, ``abc -D 1176``, one module kept per unit).

Result
------

Both levels are far above the plan. The partition has 90,347 cells against
the planned 26,000, and the top 41,485 of its own against 16,000. Both are
also over the ceilings in their limits files (52,000 and 32,000 synthesized
cells).

.. list-table:: Partition (csi_partition), synthesized cells
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area (um2)
     - SLVT
   * - u_ortho
     - 54,825
     - 4,163
     - 6,890
     - 8%
   * - u_update
     - 27,150
     - 5,446
     - 3,891
     - 7%
   * - u_bist
     - 3,545
     - 778
     - 513
     - 8%
   * - u_ingest
     - 2,796
     - 630
     - 372
     - 8%
   * - u_ctrl
     - 1,199
     - 241
     - 153
     - 6%
   * - u_store
     - 806
     - 24
     - 79
     - 8%
   * - partition
     - 90,347
     - 11,287
     - 11,901
     - 8%

.. list-table:: Top (csi_tracker), own synthesized cells
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area (um2)
   * - u_pmi
     - 29,069
     - 4,467
     - 3,816
   * - nine register slices (g_carrier[N], u_report_slice)
     - 6,149
     - 1,229
     - 769
   * - u_metric_bist
     - 2,169
     - 526
     - 337
   * - u_axi_regs
     - 1,750
     - 303
     - 213
   * - u_bist_ctrl
     - 1,308
     - 265
     - 171
   * - u_tap
     - 973
     - 215
     - 139
   * - top
     - 41,485
     - 7,045
     - 5,452

The orthonormalizer alone is twice the update array. Its 4,163 flops are in
line with the state that the specification describes, so the excess is in
its combinational logic. The RTL owners should look at it before anything
else, because the partition outline follows from it: at 0.53 utilization the
core comes out at 199 x 151 um instead of the planned 126 x 96 um.

An earlier snapshot of the same RTL, synthesized while it was being written,
gave 97,076 partition cells (u_ortho 57,297, u_update 30,995).

Settings that decided this run
------------------------------

The first placement (place-p1) found a 48-bit carry chain in u_ortho 340 ps
short of the period, built from ripple MAJ cells. Carries are now mapped
with Yosys's Kogge-Stone choice (``-extra-map +/choices/kogge-stone.v``),
which the figures above include (90,347 cells, against 88,315 with the
ripple map on the same RTL).
