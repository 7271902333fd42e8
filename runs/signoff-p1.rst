signoff-p1: first whole sign-off run of the partition
=====================================================

``signoff run signoff/csi_partition.toml -j 7`` on the database of run
route-p2 (RTL of commit 8987617), 25 minutes 44 s. Verdict FAIL: 24 checks
passed, and rtl, slack, clocks, electrical and record failed::

    FAIL  electrical   24 of 25 items passed
            fail port_buffers: 10 ports meet logic with no buffer or pad between: scan_in[4], scan_in[6], scan_out[0], ...
    FAIL  slack        68 of 72 items passed
            fail hold/func/SS: -0.001129 ns (at least 0), scan_in[4] to u_ortho/coefficient_im[2][20]_reg/SI
    FAIL  clocks       16 of 20 items passed
            fail slew/func/TT: 69.526 ps (at most 60), u_ingest/beat_data[9]_reg/CLK; 8 of 12010 pins over
    FAIL  rtl          5 of 6 items passed
            fail registers: 1754 of 11708 registers' next states differ from the RTL: u_ortho.accumulator_im[1][0], ...
    ERROR record       runs/signoff.csv has no row for csi_partition

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS (func and bist)
     - +36.2 ps (FF +233, TT +186)
   * - Hold slack, SS / TT / FF
     - -1.1 / +3.9 / +0.5 ps, the same in every mode
   * - Clock latency and skew, SS
     - 272 ps, 81 ps
   * - Clock pin slew, TT
     - 69.5 ps on 8 of 12,010 pins (limit 60)
   * - Static IR drop
     - 0.53% (3.7 mV)
   * - Power, top's workload on u_part0
     - 40.1 mW (memories 17.6, clock 8.9)
   * - Cells, placed / synthesized logic
     - 76,881 / 63,855
   * - Die, core
     - 183.8 x 140.4 um (25,808 um2), 181.7 x 138.2 um (25,112 um2)
   * - Routing
     - 0 router violations, 0 DRC beyond the stock markers (19,322), LVS clean
   * - Coverage, mutants
     - lines 99.3%, branches 98.3%; mutants 100% and control 90%

Causes and fixes, all in the partition's second pass:

- ``port_buffers`` and the hold miss: the scan stage joined ``scan_in[4]``
  and ``scan_in[6]`` straight to the first flop's SI pin and each
  ``scan_out`` gate straight to its port. The scan stage now puts a BUFx4 at
  every scan port that meets anything but a single buffer.
- Clock slew: the ingest memory's two clock pins hung on one leaf net of a
  BUFx8 (``clknet_leaf_218_clk_regs``) and slowed its flops' clock edges. Each
  memory clock pin now gets a BUFx4 of its own beside it, fed from the input
  of the nearest leaf buffer. The tree stage also legalizes the tree before
  repair, since the top lost 40 ps of hold when its tree was legalized after
  hold repair.
- The ``clk`` pin lay across the die edge; the floorplan now places it inside,
  so the ECO stage's pin move is no longer needed.
- rtl: 1,142 registers of ``u_ortho`` differ and 2,030 of the final netlist's
  registers (``accumulator_re[5]``, ``accumulator_re[7]``, ``lane_total_*[1]``
  and more) have no match in the check's reading of the RTL, while equiv
  (final netlist against the synthesized one) passes and the bench passes on
  both netlists from four starts each (gatesim). The orthonormalizer writes
  the accumulator rows by a variable index from each lane; that reading of the
  RTL is the first suspect and is not settled yet.
- record: the first run has nothing to compare with; the run of the second
  pass is recorded with ``--record``.
