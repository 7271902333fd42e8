signoff-6: make signoff on a clean checkout
===========================================

``make signoff NUM_THREADS=10 SIGNOFF_FLAGS=--record`` in a fresh clone of
main, with ``build/`` a link to an empty folder, on the RTL of commit
5aa09c8 and the sign-off command 1.6d. The make was started three times in
the same clone and build folder. Each restart pulled main forward and kept
every stage whose inputs, settings and command had not changed
(``flow/stage.sh`` hashes their content), so no partition stage ran twice
except the 28 s final stage.

.. list-table::
   :header-rows: 1

   * - Start
     - Commit
     - What happened
   * - 1
     - b233e96
     - The partition from synthesis to GDS (first table below). The first
       trim experiments (run trim-t1) showed that the top's ECO leaves the
       misses of its own new routes, so the make was stopped once the
       partition's GDS was written, before the top had started.
   * - 2
     - c5779c1
     - The partition's final stage ran again for its new input variable
       (same database out). The top's global placement stopped:
       ``[ERROR GPL-0301] Utilization 107.453 % exceeds 100%.`` in the
       west column fence. The TAP's ``tck`` copies of the BIST status and
       diagnosis word (commit 5aa09c8) had grown ``u_tap`` to 1,565 cells,
       and the fence's free area under global placement's cell padding no
       longer held its four units (92% in run place-t6, before that
       change). The sign-off of the partition that had started beside it
       was stopped too.
   * - 3
     - 0e3b6b3
     - The BIST controller moved to the centre fence, which left the west
       column at 77%. Every partition stage up to date; the partition's
       sign-off ran again and passed again (1,763 s). The top's global
       route stage failed (below).
   * - 4
     - a496197
     - The BIST controller in a fence of its own, 60 um wide, in the south
       band west of the centre. ``make gds-top NUM_THREADS=14``; global
       placement diverged (``[ERROR GPL-0305] RePlAce diverged``), since
       the fence's utilization came out negative (-39.2%): global placement
       takes the same 1,919.7 um2 of fixed cells off every fence's free
       area, and the fence had 1,268 um2.
   * - 5
     - 9f283f7
     - The same fence 120 um wide (2,548 um2, 40.6% as global placement
       counts it), with ``make gds-top NUM_THREADS=14``. Placement left no
       west column cell outside its fence and one BIST controller cell
       0.3 um outside; func setup -98.2 ps on ideal clocks
       (``u_axi_regs/hysteresis[22]_reg`` to ``u_pmi/chosen[5]_reg``). The
       clock balancing again put ``u_part0``'s pin late (574.2 ps against
       440.8 to 504.0 ps). Setup repair on the global routes started from
       -615.1 ps on 65 endpoints and stopped the stage inside the
       incremental global route: ``[ERROR GRT-0228] Horizontal edge usage
       exceeds the maximum allowed. (569, 291) usage=65534 limit=3300``,
       a usage that has wrapped below zero.
   * - 6
     - 1055eac
     - ``make signoff NUM_THREADS=10 SIGNOFF_FLAGS=--record`` again. The
       top's global route now has a script of its own
       (``flow/csi_tracker_groute.tcl``), which repairs setup and hold on
       placement estimates and then routes in full. The partition's sign-off
       ran again and passed again (1,849 s). The top reached GDS and its
       sign-off failed in seven groups (below). The make was stopped after
       the top's sign-off had started, to rerun the top from its clock
       balancing with the fixes that this start showed; the sign-off run
       itself was left to finish.
   * - 7
     - 257a920
     - ``make gds-top NUM_THREADS=10`` in the same build, from the top's
       clock balancing on, with the memory clock trace (375e924), the trim
       fixes (52618b3, 17b74fd) and the ECO's repeater step and west column
       hold repair (257a920), each pulled in before its stage started; then
       ``make signoff-top SIGNOFF_CORES=12``. The make had read the Makefile
       of commit 375e924, so the trim stage's stamp lacks
       ``flow/write_spef.tcl`` among its inputs and the stage runs again
       under a newer make.

Partition
---------

.. list-table:: Stages, on 10 threads
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 68 s
     - 68,758 cells (63,673 logic)
   * - floorplan, grid
     - 33 s
     -
   * - global placement
     - 665 s
     -
   * - placement, scan, tree, global route
     - 94, 39, 211 and 211 s
     -
   * - detailed route
     - 3,817 s
     - 0 violations, peak 29.8 GB
   * - ECO
     - 4,568 s
     - 25 hold endpoints within 8 ps before it, 26 new or resized cells,
       76,459 nets routed again to 0 violations in 68 minutes (peak
       31.9 GB), 0 hold endpoints failing after it
   * - final, GDS, views
     - 28 s, 9 s, about 1 minute a view
     - 77,424 cells (11,465 um2), 52.8%; ``view: 8 outputs held by
       test_mode = 0, 8 arcs conditioned on it`` at each corner

The sign-off run gave::

   SIGNOFF PASS csi_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in the clone, since the locked set does not
stand beside it; ``signoff lock`` in the main checkout, on the same files,
passes. ``record`` wrote the run's figures to ``runs/signoff.csv``.

.. list-table:: Partition against run signoff-5
   :header-rows: 1

   * - Item
     - signoff-5 (run route-p7)
     - signoff-6
   * - setup, func and bist, SS / TT / FF
     - +38.9 / +191.2 / +236.5 ps
     - +36.5 / +181.7 / +231.8 ps
   * - setup, shift and capture, SS
     - +1,393.9 ps
     - +1,407.5 ps
   * - hold, SS / TT / FF, every mode
     - +22.7 / +14.6 / +7.3 ps
     - +22.1 / +12.0 / +3.6 ps
   * - clock skew, latency, port skew, clock slew (SS)
     - 61.2 ps, 268 ps
     - 62.5 ps, 268.5 ps, 33.5 ps, 29.4 ps
   * - cells, utilization
     - 77,430, 52.8%
     - 77,424, 52.8%
   * - IR drop, power
     - 0.532%, 40.1 mW
     - 0.532%, 40.1 mW
   * - DRC, LVS
     - 0 on 57 of 285 windows, clean
     - 0 on 57 of 285 windows (19,189 markers in the 14 rules that stock
       blocks break too, not judged), clean
   * - coverage, mutants
     - 99.3% lines, 98.3% branches; 30 of 30 and 18 of 20
     - the same

The chain check passed (8 segments of 1,496 to 1,497 flops, 0.05% off the
mean, longest hop 27.0 um, 8 lockup latches, no scan flop off the chains),
the shift simulation from the STIL file flushed 8 of 8 chains with all
11,970 scan flops compared, and the four-state simulation found 0 of 46
outputs unknown over 600 cycles.

The hold slack at FF fell from +7.3 to +3.6 ps between the two runs of the
same flow. The ECO's full new route sets the final parasitics, and it
differs from run to run with the repairs before it. Flat timing found a
partition's hold a few ps worse inside the top than alone in earlier runs,
so the flat check is where this margin is judged.

Top, start 3
------------

.. list-table:: Stages, on 10 threads
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - floorplan, grid
     - 25 s
     - fences: west column 16% of its area in cells, centre 37% with the
       BIST controller
   * - global placement, placement
     - 536 and 79 s
     - func setup -63.7 ps on ideal clocks (run place-t6: -111.9 ps, with
       the BIST controller in the west column); 3 of 3,404 west column
       cells outside it by at most 0.4 um, 19 of 33,196 centre cells by at
       most 1.5 um
   * - scan, clock split, tree
     - 55, 15 and 1,362 s
     -
   * - clock balancing
     - 308 s
     - 1,064 buffers in chains; ``clk`` groups 774.9 to 961.6 ps, median
       791.5 ps, against the partitions' flops at 788.7 ps; the first pass
       measured 5.3 ps a chain buffer where later passes measured 24 to
       28 ps, and put ``u_part0``'s pin at 561.2 ps against 396 to 401 ps
       for the others
   * - global route
     - 4,513 s, failed
     - see below

The first global route took 8 minutes and 47 extra iterations to end
without overflow. Design repair then added 2,108 buffers on 1,785 nets
(1,745 long wires, 141 slew misses). Setup repair started from -1,525.9 ps
on ``g_carrier[1].u_ingest_slice/m_data[33]_reg/D``, a path from the
``ingest1_data[33]`` port that placement's estimate had at +397.8 ps; we
did not trace why the global routes' estimate differed so much. It ended
at -456.6 ps on 11 endpoints, the worst ``u_tap/diag_held[49]_reg/D``,
behind the BIST controller's diagnosis word. Hold repair started from
-84.5 ps on 1,646 endpoints. The full global route of the repaired
database then stopped::

   M2   10 / 0 / 27     M4   11 / 0 / 68     M6   12 / 0 / 69     Total 34 / 7 / 180
   [ERROR GRT-0116] Global routing finished with congestion.

Every congested gcell lay in the north band around x = 276 um, over
``u_part1``, and the nets through them were the ingest slice of carrier 1,
its clock balancing chains, and some hundred ``u_tap/net*`` nets: the
BIST controller's status and diagnosis words on their way from the centre
to the TAP. The partitions block M2 to M6 for the top, so those words can
only take the north or the south band, and the 10 um north band was full.
The fix gives the BIST controller a fence in the 24 um south band (starts
4 and 5).

Left open by this run: the top's layout and sign-off, flat timing, the
top's chains on the final netlist, the gate-level BIST and the hand-off.

Top, start 6
------------

.. list-table:: Stages, on 10 threads
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - global route
     - 966 s
     - first full route without overflow; design repair 1,247 buffers on
       1,132 nets; setup repair on placement estimates from -615 ps;
       2,065 hold buffers; the full route after the repairs ended without
       overflow (16.42% of the capacity in use); func setup -24.5 ps on 8
       endpoints and hold -11.6 ps on the global routes' estimate; 56,434
       cells, 75.6%
   * - detailed route
     - 1,982 s
     - passes 0 and 1 only (870 violations left for the ECO), peak 22.5 GB
   * - ECO
     - 2,607 s
     - clock window 902.4 to 997.4 ps at SS; partition pins at 557.3 to
       576.1 ps, each given 4 or 5 chain buffers; 771 clk and 24 aclk
       groups given chains; 1,981 hold endpoints within 8 ps before the
       repairs; 85 cells resized for setup; 2,372 hold buffers; 6,524 new
       or resized cells; 56,642 nets routed again to 0 violations. After
       the new route: func setup -23.6 ps (6 endpoints), hold -20.4 ps
       (50 endpoints)
   * - trim
     - about 6 minutes
     - 160 setup swaps took func setup to +2.2 ps, and the hold swaps took
       failing hold paths from 39 to 29, but hold fell from -20.4 to
       -20.7 ps, so the stage undid every swap: func setup stayed at
       -23.6 ps
   * - final, GDS
     - 1 minute
     -

The top's chain check passed: 32 chains of 1,712 to 1,737 flops (1.13% off
the mean), longest hop 28.0 um, 69 lockup latches, no scan flop off the
chains.

The sign-off run of the top failed these groups (the tool's lines,
shortened):

.. code-block:: text

   FAIL  equiv   fail macros: 1 of 570 macro inputs differ from the synthesised netlist: u_pmi.u_metric0.u_macro/clk
   FAIL  rtl     fail macros: 1 of 570 macro inputs differ from the RTL: u_pmi.u_metric0.u_macro/clk
   FAIL  gatesim 12 of 24 items passed: every bench run of the final netlist fails
                 (report words, BIST_DIAG of memory 12, the eigenvalue word)
   FAIL  lvs     fail gds/wires: 8 wires, vias or pins of the database are missing from the GDS: on M2 at 286.134 22.257 um ...
   FAIL  electrical  slew/func/SS: 2 pins over; worst u_part3/cfg_bwp_size[3] 0.4452 ns (at most 0.32), u_part3/cfg_step[0] 0.361 ns
   FAIL  slack   setup/func/SS: -0.023588 ns, u_part3/sts_subband_cycles[1] to u_axi_regs/s_axi_rdata[1]_reg/D; 6 of 8490 endpoints miss
                 hold/func/SS: -0.009668 ns, u_pmi/u_eval.e2_index[5]_reg/QN to u_pmi/u_eval.store[5][54]_reg/SI; 16 of 16043 endpoints miss
                 hold/func/FF: -0.020369 ns, u_axi_regs/slots[0][1]_reg/QN to u_axi_regs/slots[0][3]_reg/D; 28 of 16043 endpoints miss
   FAIL  clocks  slew/func/TT: 91.947 ps (at most 60), u_axi_regs/slots[3][11]_reg/CLK; 5 of 7970 pins over
   FAIL  routing 5 of 19 items passed: Min_Area/M2 24,620, Corner_Spacing/M3 2,635, Corner_Spacing/M4 719,
                 Min_Area/M4 1,478, Min_Area/M3 1,404 and smaller counts
   FAIL  drc     2 of 8 items passed: V1.M2.EN.2 51,805, M3.S.6 2,155, M2.S.6 237, V1.S.3 10, M4.S.2 6,
                 and the same 8 shapes missing from the GDS
   ERROR power   error run: the workload test=workload fails on the final netlist: BENCH FAIL carrier 0 report word 2
   ERROR ir      (the same)
   SIGNOFF FAIL csi_tracker (not signed off): 17 passed; failed: gatesim, equiv, rtl, routing, power, ir, drc, lvs, slack, clocks, electrical

Causes found, and the fixes that the rerun of the top (start 7) carries:

- **Memory clock (equiv, rtl, gatesim, power, IR drop).** The tree stage hangs each memory's
  clock buffer on the input of the leaf buffer nearest to the memory,
  whatever tree that leaf is on. With the fences, the leaf nearest to
  ``u_pmi/u_metric0.u_macro`` was on the gated tree of
  ``u_pmi/u_eval.store_clk`` (behind ``u_pmi/u_eval.u_store_gate.u_icg``),
  so the memory was clocked only while the store gate was open. Every
  bench run fails on the report words or the BIST diagnosis of that
  memory (memory 12). Fix (commit 375e924): the top's clock balancing
  traces each memory clock through buffers to its net in the scan netlist
  and moves a buffer that ends elsewhere to the nearest leaf that reaches
  that net. Trial cb-x on this start's tree database: ``clock balance:
  u_pmi/u_metric0.u_macro/clk moved from a leaf on u_pmi/u_eval.store_clk
  to clkbuf_leaf_53_clk_regs on clk``. The tree stage itself is shared with
  the partition, whose memories passed both checks, so it was left as it
  is.
- **Routing and DRC.** The trim stage extracted its database and then wrote it.
  Extraction orders each net's wire, and the ordered wire has lost the
  detailed router's minimum-area patches: the DEF of the trimmed database
  had 225,158 wire segments where the ECO's had 1,170,396 (net
  ``net10896``: 25 lines in the ECO's DEF, 5 in the trim's, without the
  ``RECT`` patches). Fix (commit 17b74fd): extraction in a session of its
  own (``flow/write_spef.tcl``). Trial trim-x: the trimmed database keeps
  all 2,443,816 wire entries of the ECO database. The 8 shapes missing
  from the GDS lie in the same layout; whether they come from the same
  cause is for the next sign-off to show.
- **Setup.** The trim undid its setup swaps for 0.3 ps of hold. Fix
  (commit 52618b3): a hold loss undoes only the swaps on the paths that
  lost it. Trial trim-x on this start's ECO database: func setup -23.6 ps
  to +2.2 ps, hold -20.4 ps before and -20.3 ps after.
- **Hold.** The ECO's new route moved the clk leaves of the west column,
  400 um from the root, by -15 to +34 ps at SS (``u_axi_regs/slots[0][4]``
  946.3 to 931.0 ps, ``slots[0][6]`` 964.6 to 998.6 ps, ``slots[0][3]``
  997.2 to 1,031.3 ps, run route against run ECO). At FF the capture leaf
  ``clkbuf_leaf_0_clk_regs`` came 134 ps after the launch leaf
  ``clkbuf_leaf_481_clk_regs``; the repeater ``wire15450`` before it went
  from 47.2 to 72.0 ps. Nine u_axi_regs endpoints that the repair had left
  at +8 ps missed by up to 20.4 ps. Fix (commit 6383180): the west
  column's 699 clock pins get 25 ps more hold uncertainty for a repair of
  their own in the ECO. Trial eco-x on this start's routed database:
  3,340 hold buffers in that pass (2,372 in the whole ECO before), no
  endpoint within 8 ps after it. The misses of up to 9.7 ps at SS in
  ``u_pmi`` and up to 4.9 ps at FF in ``u_bist_ctrl`` have the same cause
  and no fix yet; a level-wide margin of 15 ps would have covered 2,464
  endpoints and of 30 ps 11,438 on the ECO's database, so the margin was
  not raised.
- **Slew.** ``u_part3/cfg_bwp_size[3]`` is driven by ``wire11601``
  (BUFx16f) at x = 508.7 um across 259 um to the pin at x = 767.5 um,
  where the top's repeater pitch is 100 um. Not fixed in start 7.
- **Clock slew** on 5 u_axi_regs clock pins at TT (92 ps against 60).
  The clock split puts every clk register above the partitions' top edge on
  the net of the partition nearest below it. Five ``u_axi_regs`` flops at
  the top of the west column (x = 9.8 to 13.8 um, y = 166 um) were taken
  onto ``u_part0``'s net, and the tree builder's leaf for them,
  ``clkbuf_4_0_0_clknet_north_u_part0`` at x = 108.2 um, ran 98 um to
  them. Fix (commit cdeecb8, after start 7 had passed the clock split):
  registers beyond the row's outer edges stay on the main tree. Trial cs-x:
  134 registers over each partition, where u_part0 had 139.

A detailed route that keeps the other nets' wires was tried for a last hold
and slew patch after the trim (trial patch-x: 61 hold buffers and 2 slew
repairs on this start's trimmed database, 124 nets cleared, incremental
global route). The detailed router routed the whole level again over the
kept wires and stood at 153,205 violations at 20% of its first pass, both
with every net's guides and with the guides of the kept nets cleared. It
was stopped, and no such stage was added.

Top, start 7
------------

.. list-table:: Stages, on 10 threads
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - clock balancing
     - 285 s
     - ``u_pmi/u_metric0.u_macro/clk`` moved to ``clkbuf_leaf_53_clk_regs``
       on ``clk``; 2,000 chain buffers; clk groups 798.3 to 1,053.6 ps at
       SS on global routes
   * - global route, detailed route
     - 956 and 2,060 s
     - as in start 6 (func setup -24.5 ps and hold -11.6 ps on the global
       routes, no overflow)
   * - ECO
     - 2,779 s, peak 26.1 GB
     - the same clock window (902.9 to 997.9 ps); repeaters at the 100 um
       pitch added 161 buffers on 149 nets; the west column's hold repair
       (699 clock pins at 33 ps of uncertainty) and the level's repair
       together added hold buffers until no endpoint was within 8 ps;
       7,598 new or resized cells; 56,627 nets routed again to 0
       violations. After the new route: func setup -238.8 ps (44
       endpoints), hold -17.5 ps (23 endpoints), no u_axi_regs endpoint
       among the hold misses
   * - trim
     - 209 s
     - 427 setup swaps: func setup -238.8 to -104.7 ps (18 endpoints); 16
       hold swaps: hold -17.5 to -13.3 ps (15 endpoints); no slew driver
       over 95% of the limit; every wire kept
   * - final, GDS
     - 46 s
     - 63,946 cells, 76.1%

What the fixes did:

- The west column's hold misses are gone. The worst hold misses left are
  ``u_bist_ctrl/diag_word[83]`` to ``diag_word[59]`` (-13.3 ps at SS),
  ``u_pmi/u_eval.e2_index[5]`` to ``u_eval.store[5][54]`` (-11.5 ps at FF)
  and ``u_tap/state[13]`` to ``u_tap/ir_shift[0]`` on tck (-7.9 ps at SS).
- No net is over the slew limit on the final routes.
- The repeaters cost setup. repair_design at the 100 um pitch on the routed
  parasitics split the routed runs between the existing BUFx16f repeaters
  of the 800 um paths from ``u_part3`` to ``u_axi_regs`` with BUFx2 cells:
  the worst path, ``u_part3/sts_slot_done`` to
  ``u_axi_regs/slots[3][8]_reg/D``, runs through five of them
  (``wire23048`` to ``wire23080``, 44 to 65 ps each, slews up to 124 ps)
  and ends at -104.7 ps after the trim. Commit of this record: the step
  now splits only routed runs over 200 um, which on the same routed
  database adds 9 buffers on 7 nets (trial eco-x3); no ECO has run with it
  yet.

The sign-off run of start 7 (``make signoff-top SIGNOFF_CORES=12``, 3,582 s)
gave:

.. code-block:: text

   PASS  equiv 6 of 6, gatesim 24 of 24, rtl 6 of 6, lvs 7 of 7, power 5 of 5, ir 2 of 2,
         routing 6 of 6, drc 3 of 3, electrical 25 of 25, and every other group but these:
   FAIL  slack   setup/func/SS: -0.10466 ns, u_part3/sts_slot_done to u_axi_regs/slots[3][8]_reg/D; 18 of 8490 endpoints miss
                 hold/func/SS: -0.013256 ns, u_bist_ctrl/diag_word[92]_reg/QN to u_bist_ctrl/diag_word[94]_reg/SI; 5 of 16043 endpoints miss
                 hold/func/FF: -0.011522 ns, u_bist_ctrl/diag_word[83]_reg/QN to u_bist_ctrl/diag_word[59]_reg/SI; 20 of 16043 endpoints miss
                 (the same in bist, shift and capture)
   FAIL  clocks  slew/func/TT: 101.49 ps (at most 60), u_axi_regs/slots[3][11]_reg/CLK; 5 of 7970 pins over
   FAIL  record  cell_area_um2 9115.2, recorded as 7074.9; power_mw 198.4, recorded as 188.86;
                 setup_slack_ns -0.10466; wire_length_um 6.1245e+05; excepted_endpoints 2154
   SIGNOFF FAIL csi_tracker (not signed off): 26 passed; failed: slack, clocks, record

So the memory clock, the trim's wires and the slew are closed on this
layout, and three groups are open:

- **Setup**, -104.7 ps on 18 endpoints: the ECO's BUFx2 repeaters (above).
  Main now splits only runs over 200 um; not yet run through an ECO.
- **Hold**, -13.3 ps at SS and -11.5 ps at FF, all on scan paths inside
  ``u_bist_ctrl``'s diagnosis word in the south band fence: the same move of
  the clock by the ECO's new route that the west column had, in the other
  fence far from the root. Main now gives the BIST controller's flops the
  west column's treatment (964 clock pins and 3,729 hold buffers in that
  pass on start 6's routed database, trial eco-x, against 699 and 3,340
  for the west column alone); not yet run through an ECO.
- **Clock slew**, 101.5 ps at TT on the five west column flops of
  ``u_part0``'s north net: fixed in main by commit cdeecb8, which the next
  start runs from the clock split.
- **Record** compares with the top's row of run signoff-4 in
  runs/signoff.csv; it passes once a passing run is recorded.

Top, start 8
------------

``make gds-top NUM_THREADS=10`` at commit b76e93e, with the clock split,
the tree and the clock balancing of the previous session kept by their
stamps:

.. list-table:: Stages, on 10 threads
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - clock split, tree, clock balancing
     - 12, 1,292 and 269 s
     - no west column register on a north-band net; the memory clock on
       ``clkbuf_leaf_51_clk_regs``; 1,234 chain buffers; clk groups 774.1
       to 1,034.9 ps at SS on global routes (median 786.5, target 788.3),
       46 groups late of the target
   * - global route, detailed route
     - 841 and 1,860 s
     - no overflow; 0 violations
   * - ECO
     - stopped by hand after 27 minutes
     -

Before the ECO had finished, flat timing on start 7's sign-off results
found clk skew of 119.8 ps at SS and 140.3 ps at FF across the hierarchy,
and start 8's routed database showed the cause again: the west column's
flops 200 ps behind the centre's at SS, on wire-bound branches that fall
less from SS to FF than the ECO's chains (run skew-t1). The ECO's
correction at one corner could not close that, so the make was stopped and
the correction changed to fit both corners (commit 8f197c0).

Top, start 9
------------

``make signoff NUM_THREADS=10 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` at
commit 8f197c0: the partition's stages and the top's stages up to the
detailed route were up to date; the partition's sign-off ran beside the
top's ECO.

.. list-table:: Stages, on 10 threads
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - ECO
     - 3,262 s beside the partition's sign-off, peak 26.4 GB
     - window 65 ps at both corners (902.1 to 967.1 ps at SS, 564.1 to
       629.1 ps at FF), 803 chains of 9,215 buffers; the west column and
       BIST controller pass (964 clock pins at 33 ps of hold uncertainty)
       found 5,151 hold endpoints and inserted 7,076 hold buffers; func
       setup -280.7 to -35.8 ps before the new route; 16,583 new or
       resized cells; 54,580 nets routed again to 0 violations in
       36.8 minutes; 110 hold endpoints failing after the new route
   * - trim
     - 181 s
     - 80 setup swaps: func setup -39.2 to +2.0 ps; 126 hold swaps: hold
       -30.7 to -30.3 ps (80 endpoints); two slew drivers already the
       fastest BUFx16f left at 323.8 and 328.5 ps (``u_part3/cfg_enable``
       and ``cfg_rank[0]``, limit 320); clk across the hierarchy 881.1 to
       991.2 ps at SS (110.1 ps) and 557.0 to 660.2 ps at FF (103.2 ps)
   * - final, GDS
     - 30 and 16 s
     - 70,661 cells, 76.5%
   * - partition sign-off
     - 1,345 s
     - SIGNOFF PASS, 27 checks, the same figures as before

The top's sign-off in the same make (``signoff-top``, 12 cores, 3,043 s
to its last group):

.. code-block:: text

   PASS  equiv 6 of 6, gatesim 24 of 24, rtl 6 of 6, lvs 7 of 7, power 5 of 5, ir 2 of 2,
         routing 6 of 6, drc 3 of 3, clocks 38 of 38, and every other group but these:
   FAIL  electrical  slew/func/SS: 2 pins over; worst u_part3/cfg_rank[0] 0.3285 ns (at most 0.32),
                     u_part3/cfg_enable 0.3238 ns (at most 0.32); the same in every mode, 1 pin at TT and FF
   FAIL  slack       hold/func/SS: -0.028243 ns, g_carrier[0].u_result_slice/m_data[55]_reg/QN to
                     g_carrier[0].u_result_slice/m_data[58]_reg/SI; 10 of 16043 endpoints miss
                     hold/func/FF: -0.030342 ns, the same path; 79 of 16043 endpoints miss
                     removal/shift/FF: -0.003496 ns, rst_n to u_clk_reset/stage1_reg/RESETN
                     (hold the same in bist, shift and capture)
   SIGNOFF FAIL csi_tracker (not signed off): 26 passed; failed: slack, electrical

Figures of the run: func setup +2.0 ps at SS, +210.6 ps at TT, +289.1 ps
at FF; shift and capture setup +433.4 ps at SS; hold -28.2, -28.4 and
-30.3 ps at SS, TT and FF; clock slew 34.2 ps, clock skew inside the top
180.9 ps with 956.8 ps latency; power 208.7 mW (clock 27.3 mW); IR drop
1.222%; 70,661 cells, 76.5%; wire 627,999 um; 0 router violations; DRC 0
markers judged on 310 of 1,548 windows.

The project's own checks in the same make, on the final databases and
netlists of start 9: IR drop per rail (VDD 1.25 x (0.532% + 1.222%) =
2.192%, VSS 1.515%), cell mix (tracker 5.3% SLVT, hold buffers 5.02% of
the cell area), channels (11.88 um), the final floorplan (21 of 21), the
top's chains (32 of 1,712 to 1,737 flops, 1.13%, hop 28.0 um, 69 lockup
latches, none off the chains), the SE trace (7,531 of 7,531 through
buffers), the shift simulation (32 of 32 chains, 55,411 scan cells, from
the STIL file) and gate-level BIST through the TAP (12 of 12) pass. Flat
timing fails in every mode: clk skew 108.2 ps at SS and 102.8 ps at FF,
hold -28.3 ps at SS and -30.3 ps at FF, and in func and bist setup
-71.3 ps at SS (``u_axi_regs/cfg_rank[6]_reg`` through the slow net into
``u_part3/u_ingest/port_rank[0]_reg``, where the net's 328 ps slew slows
the partition's input buffer to 195 ps); shift and capture setup pass
(+903.9 ps at FF). The make took 8,826 s: 14 of its 16 steps passed, and
``signoff-top`` (3,055 s) and ``flat-timing`` (2,276 s) failed.

Against start 7:

.. list-table::
   :header-rows: 1

   * - Check
     - Start 7
     - Start 9
     - Cause of the change
   * - func setup, SS
     - -104.7 ps, 18 endpoints
     - +2.0 ps
     - repeaters only on routed runs over 200 um (commit 20b9139)
   * - clock slew
     - 101.5 ps at TT, 5 pins
     - 34.2 ps
     - west column flops off the north nets (commit cdeecb8)
   * - slew
     - met
     - 328.5 ps on ``u_part3/cfg_rank[0]``, 323.8 ps on ``cfg_enable``
     - the same 200 um step leaves two 800 um nets from the west column
       with runs near 200 um, on BUFx16f SLVT drivers already
   * - hold
     - -13.3 ps at SS (``u_bist_ctrl``)
     - -30.3 ps at FF (``g_carrier[0].u_result_slice``), 79 endpoints, 55
       of them ``u_pmi`` ``q_buffer`` to correlator paths up to -11.3 ps
     - the BIST controller's misses are gone; the ECO's new route moved
       the clocks again, now with 9,215 chain buffers of the two-corner
       window and 7,076 hold buffers of the west column pass in it
   * - clk across the hierarchy (flow extraction, after trim)
     - 119.8 ps at SS, 140.3 ps at FF (flat timing)
     - 110.1 ps at SS, 103.2 ps at FF
     - the two-corner window of 65 ps, widened again by the new route

Patch trial
-----------

A detailed route of only the changed nets, tried again on start 9's
trimmed database (a scratch build, 12 threads, script not committed),
following the ECO recipe of the sign-off command's closing notes: an
incremental global route around the edits, the unchanged cells locked
while the new ones are legalized, and the routes of the changed nets
cleared. The edits: ``repair_design`` against 95% of the slew limit,
which changed nothing (the two slow nets' drivers are already the largest
buffers), and ``repair_timing -hold`` to a 4 ps margin, which found 198
endpoints and gave 284 new or resized cells on 566 nets. Those nets had
lost their routes when the resizer reconnected them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Start 9 after the trim
     - After the patch trial
   * - detailed route
     - the ECO's full route: 12,149 violations after the 0th iteration,
       0 after 36.8 minutes on 10 threads
     - 793, 193, 189, 2 and 0 violations after the 0th to 4th iterations,
       2,024 s on 12 threads, peak 27.3 GB
   * - wire length
     - 627,999 um
     - 628,788 um
   * - hold, flow extraction (worst of every mode)
     - -28.2 ps at SS, -30.3 ps at FF
     - +5.8 ps at SS, +2.9 ps at FF
   * - func setup at SS
     - +2.0 ps
     - +2.0 ps
   * - slew over 320 ps
     - ``u_part3/cfg_rank[0]`` 328.5 ps, ``u_part3/cfg_enable`` 323.8 ps
     - the same (no edit for them)
   * - clk across the hierarchy, flow extraction
     - 110.1 ps at SS, 103.2 ps at FF
     - 110.4 ps at SS, 103.7 ps at FF

So the router kept the other nets' wires: the clock arrivals moved by
half a picosecond, where the ECO's full route moves them by tens, and the
hold repair on the final routes held. The trial of the previous session
(patch-x) had cleared every net's wires and the guides of the kept ones;
this one cleared nothing but the reconnected nets and kept the
incremental global route's guides. Each iteration of the router still
sweeps the whole die, so the patch costs about as long as a full route.

Next: a patch stage after the trim, with a repeater midway on the last
run of each slow net (``insert_buffer -location``), the hold repair, and
chain buffers where the clock window on the final routes needs them, all
routed this way; then ``make signoff`` again.

The patch stage itself (``flow/patch.tcl``, commit of this record) was then
run on the same trimmed database in a scratch build, 12 threads, with
``PATCH_HOLD_MARGIN=4``:

.. code-block:: text

   patch: u_part3/cfg_rank[0] at 328.4 ps, a repeater at (684.2, 23.4) um, placed at (684.2, 23.4) um
   patch: u_part3/cfg_enable at 323.8 ps, a repeater at (684.4, 23.8) um, placed at (684.4, 23.8) um
   [INFO RSZ-0046] Found 198 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 297 hold buffers.
   patch: 2 repeaters, 299 new or resized cells, 0 moved, 593 nets to route, 294 wires cleared
   (router: 992, 184, 184, 3 and 0 violations, 27 minutes 59 s, peak 27.5 GB)
   patch: clk across the hierarchy at ss, 881.5 to 991.6 ps, spread 110.1 ps
   patch: clk across the hierarchy at ff, 557.1 to 660.8 ps, spread 103.7 ps

Its stage report, on the flow's extraction: func setup +2.3 ps, hold
+2.7 ps with no endpoint failing, no pin over the slew limit, 70,960
cells, 76.5%. The make of this commit runs it between the trim and the
final stage; no sign-off has run on its output yet, and the clock window
(the skew item) is not among its edits.

Top, start 10
-------------

``make signoff NUM_THREADS=10 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` at
commit 079f249, the same clone and build: only the top's patch, final and
GDS stages ran (gds-top 3,094 s beside the partition's sign-off, which
passed again in 1,619 s). The patch stage gave the same log as trial
patch-x3 (2 repeaters, 297 hold buffers, 593 nets routed to 0 violations;
clk across the hierarchy 110.1 ps at SS and 103.7 ps at FF in the flow's
extraction). The top's sign-off:

.. code-block:: text

   PASS  every group but slack, among them electrical 25 of 25 (slew now met), clocks,
         equiv, gatesim 24 of 24, lvs, routing, drc 3 of 3, power, ir
   FAIL  slack  hold/func/FF: -0.002245 ns, ingest3_data[55] to g_carrier[3].u_ingest_slice/m_data[55]_reg/D;
                6 of 16043 endpoints miss, by 0.006334 ns in all (the same in bist, shift and capture)
                removal/shift/FF: -0.003196 ns, rst_n to u_clk_reset/stage1_reg/RESETN (and in capture)
   SIGNOFF FAIL csi_tracker (not signed off): 27 passed; failed: slack

Figures: func setup +2.3 / +210.2 / +288.8 ps at SS / TT / FF; hold +1.7
and +2.6 ps at SS and TT, -2.2 ps at FF; shift setup +436.1 ps at SS;
clock slew 34.2 ps; clock skew inside the top 180.4 ps with 956.9 ps
latency; power 208.7 mW; IR drop 1.222%; 70,960 cells, 76.5%; wire
628,799 um; 0 DRC markers judged. The hold misses left are input port
paths and the ``rst_n`` removal. The flow's constraints give them more
slack than the sign-off modes do: the patch stage's hold repair to a 4 ps
margin left the port paths alone, so the flow had them at 4 ps or more,
and the trim of start 9 had the removal at +10.1 ps where sign-off found
-3.5 ps. The cause of the difference was not looked into. The project's own checks of this start
had not finished when this record was written.

The gap between the flow and sign-off on these paths
----------------------------------------------------

Read after start 10, on its patched database (``build/csi_tracker/patch.odb``)
with the sign-off command's extraction of the final layout, in scratch
OpenROAD sessions (4 threads each) that load the flow's libraries and
time one port path and one removal:

.. list-table::
   :header-rows: 1

   * - session
     - reference register picked for clk
     - ``ingest3_data[55]`` hold at FF
     - ``rst_n`` removal at FF
   * - sign-off command, func and shift at FF (its reports)
     - ``u_metric_bist/u_march_metric0.diagnosis[93]_reg``
     - -2.2 ps
     - -3.2 ps (shift)
   * - flow SDC read before the SPEF (the patch stage's order), SS and FF
     - ``u_pmi/corr_eig[30]_reg``
     - +11.0 ps
     - +10.1 ps
   * - shift SDC read before the SPEF, FF alone
     - ``g_carrier[0].u_result_slice/m_data[33]_reg``
     - +10.4 ps
     - +9.5 ps
   * - flow SDC read after the SPEF, SS and FF
     - ``u_pmi/eval_state[1]_reg``
     - -1.5 ps
     - -2.4 ps

Cause: the port budgets count from ``at_mean_arrival``, which picks the
register nearest the mean clock arrival when the SDC is read. The flow's
``load_checkpoint`` reads the SDC before the stage reads its SPEF, so the
pick was made on unextracted clock nets, and that register's arrival at FF
with the routed parasitics is about 13 ps later than the sign-off's
reference: the input data arrive later and the hold check reads 13 ps
better. Read after the SPEF, the flow's pick (nearest the mean at both
corners at once) lies within 0.8 ps of the sign-off's figures. The patch
stage now reads the SDC after its extraction (commit a6f8c33); its hold
repair to 4 ps then reaches these paths.

Clock patch trial, cp-x1
------------------------

Same scratch sessions, on start 10's patched database with the sign-off
extraction: ``patch_clock_window`` of the new ``flow/clock_patch.tcl``
with a window of 88 ps, then the setup repair and the hold repair that
the patch stage runs after it (no routing; the edited clock nets have no
parasitics in this session):

.. code-block:: text

   clock patch: 781 clk elements, 0 nets of flops without a buffer or gate to edit; 881.5 to 991.6 ps (110.1) at ss, 557.1 to 660.8 ps (103.7) at ff
   clock patch: BUFx12_ASAP7_75t_L 22.9 ps at ss, 13.9 ps at ff
   clock patch: BUFx12_ASAP7_75t_SL 19.8 ps at ss, 13.0 ps at ff
   clock patch: BUFx4_ASAP7_75t_L 26.2 ps at ss, 15.2 ps at ff
   clock patch: BUFx4_ASAP7_75t_SL 21.1 ps at ss, 13.4 ps at ff
   clock patch: window 88 ps, 887.0 to 975.0 ps at ss and 564.0 to 652.0 ps at ff, 9 edits on 568 of 781 elements near the ends
   clock patch: u_part1, add 1 0 (+22.9 ps at ss, +13.9 ps at ff)
   clock patch: u_part3, add 1 0 (+22.9 ps at ss, +13.9 ps at ff)
   clock patch: clknet_leaf_0_clk_regs, clknet_leaf_2_clk_regs, clknet_leaf_5_clk_regs, clknet_leaf_split_48,
                clknet_leaf_split_49, clknet_leaf_split_50 (west column), clknet_leaf_split_407: remove 1 each
   after: ss 889.0 to 974.7 spread 85.6 (u_part0 flops to u_pmi/u_eval.store[13][10]_reg/CLK)
   after: ff 567.7 to 651.8 spread 84.1 (u_pmi/q_buffer[13][56]_reg/CLK to u_axi_regs/cfg_perf_clear[0]_reg/CLK)
   func setup: +2.3 ps before, -5.3 ps after the edits (u_axi_regs/s_axi_rdata[9]_reg/D at SS),
               +2.5 ps after repair_timing -setup (1 Vt swap, 4 pin swaps, 36 s)
   hold: -2.4 ps before, +4.0 ps after repair_timing -hold (58 buffers, 29 s)

The spread is the flow's measure (``clk_spread``: each top flop and each
partition's window after its clk pin, midway latency), which read 110.1
and 103.7 ps where flat timing read 108.2 and 102.8 ps on start 9. A
window of 92 ps took 6 edits (90.4 and 91.7 ps). The 12 ps left under the
specification's 100 are for the new routes of the edited nets and the
difference between the flow's measure and flat timing. These edits, the
setup repair and the SDC order are the patch stage of commit a6f8c33.

Top, start 11
-------------

``make signoff NUM_THREADS=10 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` at
commit a6f8c33, the same clone and build: only the top's patch, final and
GDS stages ran (gds-top 3,222 s beside the partition's sign-off, which
passed again in 1,719 s). The patch stage's clock window made the 9 edits
of trial cp-x1 (``u_part1`` and ``u_part3`` one BUFx12 later, seven groups
one chain buffer earlier), the setup repair after them changed 1 Vt and
swapped 5 pins, the hold repair inserted 326 buffers, and 660 nets routed
to 0 violations. The stage report on the new extraction:

.. code-block:: text

   patch: clk across the hierarchy at ss, 889.0 to 974.7 ps, spread 85.6 ps (u_part0 flops to u_pmi/u_eval.store[13][10]_reg/CLK)
   patch: clk across the hierarchy at ff, 567.7 to 651.8 ps, spread 84.1 ps (u_pmi/q_buffer[13][56]_reg/CLK to u_axi_regs/cfg_perf_clear[0]_reg/CLK)
   hold WNS       2.8 ps
   func setup WNS -24.4 ps    (u_part3/sts_subband_cycles[9] to u_axi_regs/s_axi_rdata[9]_reg/D at SS)

The setup miss is the clock edit's: ``u_part3`` launches 22.9 ps later at
SS, and its 800 um read-data paths into ``u_axi_regs`` had +2.3 ps. The
setup repair judged them at +2.5 ps after its swaps because the nets that
it changes lose their extracted parasitics in the session and are timed
without their wire. The top's sign-off was stopped 15 minutes in, since
it would fail on that path; the stage now edits only where the moved
flops' setup slack allows, and has no setup repair (commit 14cd61e, start
12).

Flat timing ran on start 11's sign-off netlists and parasitics (copied
aside, func, both corners in one session as the script then did):

.. code-block:: text

   pass skew/func/SS: 83.3 ps (at most 100.0); 47880 partition flops from 891.4 to 963.2 ps, 7314 top flops from 912.5 to 974.7 ps
   pass skew/func/FF: 84.1 ps (at most 100.0); 47880 partition flops from 571.4 to 627.6 ps, 7314 top flops from 567.7 to 651.8 ps
   FAIL setup/func/SS: -32.6 ps
   FAIL hold/func/SS: -12.5 ps
   FAIL hold/func/FF: -0.0 ps

clk across the hierarchy is inside the specification's 100 ps at both
corners for the first time on the fenced top (start 9: 108.2 and
102.8 ps). The hold at SS is the script's error, not the design's: its
worst path (``u_pmi/u_correlator.imag_high[6]_reg`` to
``u_pmi/u_eval.store[15][10]_reg``) runs through an XOR2x2 that it timed
at 31.9 ps, where an OpenROAD session with the SS libraries alone gives
56.3 ps on the same netlist and SPEF (+15.0 ps of slack on that path, and
+2.8 ps the worst). A two-cell test in this OpenSTA gave the cause: with
the SS and FF libraries both read and a scene each, the min paths of the
SS scene take the FF data of cells whose arcs carry conditions (XOR2x2:
24.4 ps against 49.2 ps with the SS library alone), while buffers and max
paths take the SS data. The script now times one corner a session
(``FLAT_CORNER``), and ``make flat-timing`` runs the eight sessions, four
side by side.

Top, start 12
-------------

The same command at commit 14cd61e (clock edits guarded by setup slack,
no setup repair). The patch stage made 14 edits (``u_part1`` one BUFx12
later, thirteen groups one chain buffer earlier; the worst setup slack
left by a moved group was 59.5 ps) and its router was then killed for
memory 20% into its first pass, beside the partition's sign-off and two
flat timing sessions of 5 GB each that had been started by hand. The
make's later steps ran on start 11's final database and were stopped. No
figure of this start is used. Since then nothing runs beside the router.

Top, start 13
-------------

``make signoff NUM_THREADS=10 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` at
commit 99e4de2 (the patch stage of start 12 with the partition-input step
and the flat timing script of one corner a session), the same clone and
build. Only the top's patch, final and GDS stages ran (gds-top 2,343 s,
the router 28 min 53 s at a peak of 26.2 GB, beside the partition's
sign-off, which passed again in 1,279 s). The patch stage:

.. code-block:: text

   patch: u_part3/cfg_rank[0] at 328.4 ps, a repeater ...; u_part3/cfg_enable at 323.8 ps, a repeater ...
   patch: u_part3/cfg_bwp_size[3] at 174.0 ps, its driver wire21614 from BUFx2_ASAP7_75t_SL to BUFx12f_ASAP7_75t_SL
   patch: u_part3/cfg_bwp_size[7] at 227.6 ps, its driver wire21613 from BUFx2_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL
   clock patch: window 88 ps, 880.0 to 968.0 ps at ss and 564.0 to 652.0 ps at ff, 14 edits on 545 of 781 elements near the ends
   clock patch: 1 chain buffers added, 13 removed   (u_part1 one BUFx12 later; 13 groups one buffer earlier,
                                                      the least setup slack left by a moved group 59.5 ps)
   [INFO RSZ-0032] Inserted 323 hold buffers.
   patch: 2 repeaters, 1 clock buffers added and 13 removed, 328 new or resized cells, 0 moved, 664 nets to route, 338 wires cleared
   (router: 1002, 191, ..., 3 and 0 violations)
   patch: clk across the hierarchy at ss, 880.7 to 967.6 ps, spread 86.9 ps
   patch: clk across the hierarchy at ff, 567.7 to 651.8 ps, spread 84.1 ps

Stage report on the flow's extraction: func setup +1.5 ps, hold +2.9 ps
with no endpoint failing, 70,974 cells, 76.5%.

The project's own checks of group 4 were started by hand on this start's
outputs while the top's sign-off ran (``make check-cells check-channels
check-floorplan-final check-scan-final scan-sim-final-top``, ``make
gate-bist`` and ``make flat-timing FLAT_JOBS=2`` with ``FLAT_*`` naming
copies of the sign-off runs' netlists and parasitics):

.. code-block:: text

   check-cells: top SLVT 16.4% of 70,974 cells, hold buffers 9.12% of cell area; tracker 5.3% and 5.06%   PASS
   check-channels: 11.88 um between u_part0 and u_part1 and between u_part2 and u_part3                  PASS
   check-floorplan-final: 22 and 21 items                                                                PASS
   check-scan-final: 32 chains of 1,712 to 1,737 flops (1.13%), hop 28.0 um, 69 lockup latches,
                     0 scan flops off the chains; 7,531 of 7,531 SE pins through buffers only             PASS
   scan-sim-final-top: 32 of 32 chains flush, 55,411 scan flops compared, 0 wrong                        PASS
   gate-bist: gate-level BIST through the TAP, 12 of 12 runs                                            PASS
   flat timing, every mode:
     skew/MODE/SS: 85.0 ps (partition flops 882.6 to 963.2 ps, top flops 912.5 to 967.6 ps)           pass
     skew/MODE/FF: 84.1 ps (partition flops 571.4 to 619.0 ps, top flops 567.7 to 651.8 ps)           pass
     hold/MODE/SS: +5.7 ps (u_pmi/u_metric0.u_macro/rd_out[55] to u_pmi/read_data[55]_reg/D)          pass
     setup/func and bist/SS: -41.1 ps (u_axi_regs/cfg_step[9]_reg/QN to u_part3/u_ingest/port_step[0]_reg/D)   FAIL
     hold/func and bist/FF: -0.03 ps (u_pmi/q_buffer[4][49]_reg/QN to u_pmi/u_correlator.c_sum[1][62]_reg/D)   FAIL
     setup/shift/SS: +3,570.7 ps                                                                       pass
     port paths (noted, not judged): hold at SS -11.1 ps (ingest2_data[19]), setup at FF +354.2 ps

clk skew across the hierarchy now meets the specification's 100 ps in
every mode at both corners (start 9: 108.2 and 102.8 ps). Flat setup at SS
still fails on the configuration paths from ``u_axi_regs`` into
``u_part3`` (800 um band nets): the last run from a BUFx16f repeater to
the partition's pin and the partition's own hold buffer behind the pin
take 77.9 ps together, which the partition's view does not show; the
driver is no weak buffer, so the patch's new step left it. Flat hold at
FF misses by 0.03 ps on a ``u_pmi`` path that the flow's extraction has
at +2.9 ps or more.

The top's sign-off of start 13 (2,965 s on 12 cores):

.. code-block:: text

   FAIL  slack  86 of 90 items passed
         fail hold/func/FF: -2.5e-05 ns (at least 0), u_pmi/q_buffer[4][49]_reg/QN to u_pmi/u_correlator.c_sum[1][62]_reg/D;
              1 of 16043 endpoints miss, by 2.5e-05 ns in all (the same in bist, shift and capture)
   PASS  every other group: equiv, gatesim, rtl, lvs, routing, drc (0 judged on 310 of 1,548 windows),
         electrical, clocks, power, ir, crossings, exceptions, sdc, constrained, corners, parasitics,
         macros, mutants, coverage, size, placement, structure, design, grid, bench, levels, goals
   SIGNOFF FAIL csi_tracker (not signed off): 27 passed; failed: slack

Figures: func setup +1.5 / +211.0 / +289.6 ps at SS / TT / FF; shift
+434.5 ps at SS; hold +5.7 / +7.0 / -0.025 ps; clock slew 34.2 ps; clock
skew inside the top 175.0 ps with 956.9 ps latency; power 208.7 mW (clock
27.3 mW); IR drop 1.222%; 70,974 cells, 76.5%; wire 628,753 um; 0 router
violations. ``make check-ir`` on the two reports: VDD 1.25 x (0.532% +
1.222%) = 2.192%, VSS 1.516%, pass. Start 10's port hold and ``rst_n``
removal misses are gone. The one miss left is a ``u_pmi`` hold path that
the patch stage's extraction had at +2.9 ps or more against its 4 ps
repair margin; the margin is now 8 ps (the Makefile after this record), not
yet run.
