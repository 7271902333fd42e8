signoff-3: both levels on the frozen RTL
========================================

The sign-off command ran on the partition of run route-p6 and the top of run
route-t4, both with ``--record``, and the project's own checks ran on the
same databases and netlists. The steps of ``make signoff`` ran one by one
(the partition's sign-off run beside the top's flow, the top's beside flat
timing and the simulations), not as one ``make signoff``, and make was kept
from repeating the partition's global routing with ``-o`` (run route-t4).

Verdicts::

    SIGNOFF FAIL csi_partition (not signed off): 26 passed; failed: rtl, slack
    SIGNOFF FAIL csi_tracker (not signed off): 24 passed; failed: ir, clocks, record; open: slack, electrical, levels

The partition's rtl check, and the top's ir, clocks and record checks,
failed only on their stale pending rows: the 32 registers of run signoff-2
are gone, the top's IR drop and clock slew now pass, and ``--record`` wrote
the top's figures to ``runs/signoff.csv``. Those rows are removed, which
leaves the partition failing on slack and the top open on slack, electrical
and levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2
     - signoff-3
   * - Partition setup, func at SS
     - +36.6 ps
     - +37.8 ps
   * - Partition hold, worst corner
     - +1.4 ps (FF)
     - -6.0 ps (SS), on 2 endpoints from ``scan_in[1]`` and ``scan_in[6]``
   * - Partition rtl
     - 32 of 12,482 registers differ
     - pass
   * - Top setup, func at SS
     - -69.4 ps on 5 endpoints
     - met (every mode and corner)
   * - Top hold, FF
     - -14.2 ps on 11 endpoints
     - -1.0 ps on 1 endpoint
   * - Top slew over the limit, SS
     - 35 pins, worst 0.485 ns
     - 2 pins, worst 0.322 ns (limit 0.32)
   * - Top clock slew, TT
     - 88.4 ps on 1 pin
     - pass
   * - Top IR drop, VDD
     - 2.34%
     - 1.22% (VSS 0.67%)
   * - IR at 1.25 times power, VDD
     - 3.59%
     - 2.19% (VSS 1.50%)
   * - Flat setup, func at SS
     - -218.2 ps
     - +31.8 ps
   * - Flat hold, FF
     - -72.7 ps
     - -0.8 ps
   * - Flat clk skew, SS and FF
     - 210.4 and 181.8 ps
     - 202.1 and 119.6 ps (flops alone 111 and 97 ps)
   * - Top DRC
     - 0 on 310 of 1,548 windows
     - 0 on 310 of 1,548 windows
   * - Top mutants (all, control)
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20 (the same survivors)

The top's setup and most of its hold came back with ``aclk`` balanced to
``clk``. The remaining top hold miss and the flat one are the same path,
from the ingest slice above ``u_part0`` into that partition, whose flops
are clocked 19 to 44 ps after the other three partitions' (medians, SS and FF):
the balancing brought the four ``clk`` pins within 10 ps of each other on
the global routes' estimates, and the routed parasitics spread them again.
The flat skew counts the lockup latches at their falling edge, and these
are what carry it from about 100 ps to 202 ps at SS.

Own checks: scan shift 8 of 8 and 32 of 32 chains on the final netlists,
BIST through the TAP 6 of 6 runs, four-state 0 of 46 outputs unknown, cell
mix 2.7% SLVT and hold buffers 4.29% of cell area over the tracker, channels
11.88 um, floorplan of both final databases pass.
