signoff-4: both levels after their hold ECOs
============================================

The sign-off command ran on the partition of run eco-p1 and the top of run
route-t5, both with ``--record``, and the project's own checks ran on the
same databases and netlists. As in run signoff-3, the steps of
``make signoff`` ran one by one: the partition's sign-off run beside the
top's flow, and the top's beside the scan shift, the gate-level BIST and
then flat timing.

Verdicts::

    SIGNOFF PASS csi_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL csi_tracker (not signed off): 26 passed; failed: levels; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The partition's first run this session failed only on its stale slack row
and was stopped and started again without it. The top's levels check failed
only on its stale row, since the partition now passes: the row is removed,
and ``signoff run signoff/csi_tracker.toml --only levels`` then passes. That
leaves the top open on slack and electrical.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3
     - signoff-4
   * - Partition setup, func at SS
     - +37.8 ps
     - +39.7 ps
   * - Partition hold, SS, TT and FF
     - -6.0, -3.8 and -5.3 ps
     - +22.0, +14.4 and +7.2 ps
   * - Top setup, func and bist at SS
     - met
     - -2.8 ps on 1 endpoint (a scan hop, below)
   * - Top hold, SS, TT and FF
     - met, met, -1.0 ps
     - +21.3, +12.8 and +7.1 ps
   * - Top slew over the limit, SS
     - 2 pins, worst 0.322 ns
     - 5 pins, worst 0.338 ns (limit 0.32)
   * - Top clock skew and latency, SS
     - 202 ps, 646 ps
     - 183 ps, 652 ps
   * - Top IR drop, VDD and VSS
     - 1.22% and 0.67%
     - 1.22% and 0.67%
   * - Flat setup, func at SS
     - +31.8 ps
     - +39.7 ps
   * - Flat hold, SS and FF
     - +6.9 and -0.8 ps
     - +21.3 and +7.1 ps
   * - Flat clk skew over flops, SS and FF
     - 111 and 97 ps
     - 90.9 and 81.2 ps
   * - Top power
     - 188.6 mW
     - 188.9 mW
   * - DRC
     - 0 at both levels
     - 0 at both levels (partition 57 of 285 windows, top 310 of 1,548)

The top's setup miss is a scan hop that func and bist keep timed, because it
changes clock: from the lockup latch at the end of ``u_part0``'s segment 7,
which opens while ``clk`` is low, into ``u_axi_regs/write_data[7]_reg/SI``
on ``aclk``. The partition's view gives the ``clk`` to ``scan_out[7]`` arc
552 ps, nearly the whole half cycle of 588 ps. Flat timing reads the latch
in the partition's own netlist and finds the worst ``aclk`` endpoint at
+175.2 ps, so the miss comes from the view's model of that latch output. In
shift the hop has +478 ps.

The five slew pins are placement buffers on long band nets. The ECO stage's
``repair_design`` reported five nets repaired on the extracted parasitics and
changed no cell, and the flow's report after the ECO lists the same five.

Flat timing judges the flops since this run, as the specification measures
skew, and lists the 72 lockup latches on ``clk`` apart: at SS they sit from
704.2 to 810.3 ps at their falling edge. Counted as run signoff-3 counted
them, the spread would be 183 ps.

The project's own checks, on the same databases and netlists:

.. code-block:: text

   scan shift of csi_partition: 8 of 8 chains flush correctly
   scan shift of csi_tracker: 32 of 32 chains flush correctly
   gate-level BIST through the TAP: 6 of 6 runs pass
   csi_tracker: 32 chains of 1728 to 1734 flops (mean 1731.6, largest deviation 0.21%)
   csi_tracker: longest hop 27.8 um, 79 lockup latches, 2 scan flops off the chains
   pass tracker/slvt: 2.7% of 358190 cells are SLVT (L 90478, R 257879, SL 9833; at most 35%)
   pass tracker/hold_buffers: 31360 hold buffers, 2286.1 of 52935.0 um2 or 4.32% (under 10%)
   pass rail/VDD: 1.25 x (0.532% + 1.217%) = 2.187% (at most 3%)
   pass rail/VSS: 1.25 x (0.526% + 0.6729%) = 1.499% (at most 3%)
   pass channel/u_part2-u_part3: 11.88 um (at most 12)
   FOURSTATE PASS
