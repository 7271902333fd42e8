groute-p1: partition through global routing
===========================================

``make route-partition`` on cts-p1's database (RTL of place-p4, 68,631
synthesized cells). Global routing on M2 to M6 with the platform's 0.25
adjustment on every layer.

The first attempt read the SDC in the routing session without the tree
flag, so the port budgets counted from an ideal clock while the flops were
clocked 330 ps late: every input port failed hold, by up to -258 ps, and
the outputs failed setup (-238 ps)::

    0.0    0.0   clock network delay (propagated)
    ...    85.1   data arrival time  (cfg_bwp_size[7] to u_ingest/port_size[7]_reg)
  330.4  330.4   clock network delay (propagated)
                -258.0   slack (VIOLATED)

The stages after the tree now set ``::clock_tree_built`` before reading the
SDC, as the clock tree stage does.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow
     - Wire length (um)
     - Setup WNS / TNS at SS, flow SDC (ps)
     - Setup WNS at SS, func (ps)
     - Hold WNS (ps)
   * - first attempt
     - 0
     - 571,495
     - -237.8 / -16,354
     - -237.8
     - -258.0
   * - groute-p1
     - 0
     - 571,495
     - -27.2 / -594
     - -26.9 (11 endpoints)
     - +5.4

Layer usage: M2 46%, M3 37%, M4 24%, M5 3%, M6 4%. The worst func paths are
u_ortho's final carry-propagate sums (``lane_carry_im`` to ``lane_total_im``,
-26.9 ps, and ``dot_re_carry`` to ``dot_total_re``, -18.0 ps), which lose
about 28 ps to the routed wire estimate against the tree stage. No repair is
run at global route yet.

The net tying every SI pin low (``scan_si_tied``, 12,003 pins) is still in
the database, and global routing routes it like any other net until the
chains are stitched.

Detailed routing
----------------

Detailed routing was started on this database (``make route-partition``).
Its first iteration took 19.5 minutes on 8 threads with a peak of 25.6 GB
and left 23,771 violations, most of them on M2 (7,410 end-of-line
keep-out, 4,716 recheck, 2,100 shorts)::

    Viol/Layer     M2     M3     M4
    Short        2100    555    187
    eolKeepOut   7410    687    367
    Total wire length = 448712 um (M2 141984, M3 186800, M4 100913, M5 9089, M6 9924)

M5 and M6 carry 4% of the wire, so the next run should raise the global
router's adjustment on M2 (0.25 now, on every layer) to move wire up. The
routed result was not reached when this record was written, so no DRC count,
routed timing or GDS stands for the partition yet.
