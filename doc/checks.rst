Target checks
=============

The sign-off command judges each level of the tracker on its own: the
partition with its own constraints, and the top with the partition as a
Liberty and LEF abstract. Some targets of the specification are not figures
of that command, and some only make sense with both levels together, so a
few short scripts of the project's own measure them. Each script reads what the
flow or the sign-off runs left in ``build/``, prints one line per item with
``pass`` or ``FAIL``, and exits non-zero on a miss. A missing database,
report, figure or parasitics file is a failure, never a skipped item.

Floorplan and scan targets (utilization, keep-outs, pin sides, macro
orientation, routing layers, chain balance, hop length and lockup latches)
and the scan shift simulation have checks of their own and are not repeated
here.

.. list-table::
   :header-rows: 1

   * - Script
     - Target
     - Limit
     - Reads
   * - ``scripts/check_cells.py``
     - SLVT share of the cells
     - at most 35% of cells
     - each level's database
   * - ``scripts/check_cells.py``
     - Hold buffers
     - under 10% of cell area
     - each level's database
   * - ``scripts/check_channels.py``
     - Plain channels between partitions
     - at most 12 um
     - the top's database
   * - ``scripts/check_ir_drop.py``
     - Static IR drop per rail at 1.25 times the workload's power
     - at most 3%
     - both levels' sign-off reports
   * - ``scripts/flat_timing.tcl``
     - Setup and hold across the hierarchy, per mode and corner
     - slack of zero or more
     - both levels' final netlists and parasitics
   * - ``scripts/flat_timing.tcl``
     - ``clk`` skew across the hierarchy
     - within 100 ps
     - as above
   * - ``tests/fourstate/run_fourstate.py``
     - No control output unknown after the resets
     - no X or Z
     - the RTL
   * - ``scripts/check_scan.py --netlist``
     - Every scan flop's SE reaches ``scan_en`` through buffers only, which
       the SI false path within one clock rests on
     - every SE pin
     - each level's final netlist and chain file
   * - ``scripts/check_view.tcl``, ``scripts/compare_views.py``
     - The top's Liberty view against the same arcs timed flat, in
       ``make handoff``
     - 75 ps, clock insertion arcs listed only
     - the hand-off views, both levels' netlists and parasitics

Cell mix
--------

``check_cells.py`` counts the standard cells of a database by the Vt flavour
that ends each ASAP7 cell name (``_L``, ``_R`` or ``_SL``). Well taps,
fillers and decaps are physical cells and are left out, and so are the
memories and, at the top, the four partition instances. A cell whose name has
no Vt suffix fails the check, since it cannot be counted.

Hold buffers are found by name. ``repair_timing -hold`` names every buffer
that it inserts ``holdN`` (checked on a small test design in this
OpenROAD), so every instance whose last name component is ``hold`` followed
by a number counts, whatever its master. Any ``HB`` delay cell of the kit
also counts, under any name, even though the flow keeps them out of repair
today. Their area is taken against the area of all counted cells.

With ``--partition`` and ``--top`` both given, the script judges each level
and then the whole tracker, with the partition's cells counted four times.
Both limits must hold at every level as well as for the whole, since each
level is closed on its own.

Channels
--------

``check_channels.py`` finds the four instances of ``csi_partition`` in the
top's database, sorts them from west to east and measures the gap between
each neighbouring pair over the height that they share. A gap that holds a
macro is the centre region with the PMI search and its two metric memories.
Every other gap is a plain channel and must be at most 12 um (the floorplan
plans 4 um). Fewer than four partitions, an unplaced one, overlapping
outlines, or no plain channel at all fail the check.

Partition utilization is held to its 53% by the floorplan check and is not
measured again here.

IR drop
-------

The specification allows 3% static drop per rail at 1.25 times the power of
the workload (all four carriers tracking with the PMI search running). The
sign-off runs measure drop at the workload's power, so the budget there is
3% / 1.25 = 2.4%, which the limits files share as 0.6% for the partition
and 1.8% for the top. The partition's drop is measured from its own M6
supply pins, and the top's drop reaches those pins, so the two add.

``check_ir_drop.py`` reads ``build/signoff/csi_partition/report.json`` and
``build/signoff/csi_tracker/report.json``. In each, the ``ir`` check has one
item per supply net (``drop/VDD``, ``drop/VSS``) whose text begins with the
worst drop in percent of the supply, and the figure ``ir_drop_pct`` is the
worst net. For each rail the script checks

    1.25 x (partition drop + top drop) <= 3%

It fails when a report cannot be read, is of the wrong design or of an early
run, has no ``ir`` check, has a net whose drop was not measured, lacks the
figure ``ir_drop_pct`` or gives one that disagrees with its items, or when a
rail is measured at one level only.

For example, drops of 0.55% in the partition and 1.62% at the top give
1.25 x 2.17% = 2.71% and pass, while 0.55% and 1.90% give 3.06% and fail,
although each level met its own share.

Flat timing and skew
--------------------

The top's sign-off run times the partitions through their Liberty abstract,
which hides the paths inside them, and counts skew over the top's own
registers only. ``flat_timing.tcl`` runs OpenSTA on the whole tracker
instead. It reads the Liberty of the SS and FF corners for the L, R and SL
cells and the memories, the partition's final netlist and the top's, and
links ``csi_tracker`` with the four ``csi_partition`` instances as
hierarchical instances of the partition netlist. At each corner the top's
SPEF and the partition's, once per instance with ``-path``, are read into
one named set of parasitics, which that corner's scene then uses. This
OpenSTA replaces the earlier files when a SPEF is read without a name, so the
name matters. The path divider stays at ``/`` while the files are read: the
reader takes the files' own divider (``|``) from their header and escapes the
slashes inside the flat layouts' instance names, which a divider set by hand
had broken, so that no partition net was annotated (run signoff-t1). Every
driver must have parasitics on all its loads. The only ones excused are
drivers with no net or with no load at all (the tree's dummy loads, unused
AXI address and data bits), and each of them is listed with its reason in
``MODE_CORNER_unannotated.rpt``. The top's SDC of the mode is then sourced,
every clock is propagated, and on-chip variation is on.

The kit's clock gate gives its falling arc a condition on ``ENA`` and
``SE``. With ``scan_en`` held by case analysis, that condition disables the
arc and the gated clock stops, so the script reads copies of the sequential
libraries, written to ``build/checks/flat/liberty``, with the condition
removed.

Each session times one corner (``FLAT_CORNER``), as the sign-off command
does; ``make flat-timing`` runs the eight sessions of four modes and two
corners, four side by side. With the SS and FF libraries both read and a
scene for each, this OpenSTA times the min paths of the SS scene with the
FF data of every cell whose arcs carry conditions: an XOR2x2 read 24.4 ps
at SS in a two-cell test where the SS library alone gives 49.2 ps, while
buffers and max paths took the SS data. On start 11 of run signoff-6 the
two-corner session so read hold at SS at -12.5 ps, on a ``u_pmi`` path
through an XOR2x2 that the flow, with the SS library alone, has at
+13.2 ps.

Setup is judged at SS and hold at SS and FF, for the mode given. Setup at FF
is printed only. The judged paths are those between registers and memories,
across the hierarchy: every failing path is read (up to 20 to an endpoint),
and paths from or to the top's ports are printed as notes. Port budgets
count from the register nearest the mean clock arrival, picked when the SDC
is read; the sign-off command, with the partitions as views, takes the mean
over the top's registers and this flat session over the partitions' flops
too, so the budgets differ (ingest hold read 15 ps lower here on start 11
of run signoff-6). Port budgets are the sign-off command's check. For skew, the ``clk`` latency of every flop (midway
between early and late) is split into partition flops (under ``u_part0`` to
``u_part3``) and top flops, and the spread between the earliest and the
latest of all of them must be within 100 ps at each corner, which is how the
specification measures it. Memory clock pins and clock gates are left out.
The lockup latches are listed apart, at the falling edge at which they open,
and are not judged: they exist to take a half cycle of skew between clock
branches, and their paths are timed in shift and capture. Run signoff-3
counted them in the spread, at 202.1 ps against 111 ps over the flops. The
arrivals are read per pin from ``report_arrival``,
and a report line that does not parse fails the item. The script first
used a procedure that prints each path's tag, and with the top's SI
exceptions every tag names thousands of pins, which would have taken hours
on the flat design. ``FLAT_SKEW_MOST_PS`` can tighten the limit, never widen
it. The worst paths and the earliest and latest sinks go to
``build/checks/flat/MODE/CORNER/MODE_*.rpt``, and each session's lines to
``build/checks/flat/MODE_CORNER.log``.

The inputs default to what the sign-off runs write, and can be named by
environment variables:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``MODE``
     - none, one of ``func``, ``bist``, ``shift``, ``capture``
   * - ``FLAT_CORNER``
     - none, one of ``SS``, ``FF``
   * - ``FLAT_PARTITION_NETLIST``
     - ``build/signoff/csi_partition/layout/final.v``
   * - ``FLAT_TOP_NETLIST``
     - ``build/signoff/csi_tracker/layout/final.v``
   * - ``FLAT_PARTITION_PARASITICS``
     - ``build/signoff/csi_partition/parasitics`` (``SS.spef``, ``FF.spef``)
   * - ``FLAT_TOP_PARASITICS``
     - ``build/signoff/csi_tracker/parasitics``
   * - ``FLAT_OUT``
     - ``build/checks/flat``
   * - ``FLAT_SKEW_MOST_PS``
     - 100, the specification's limit; a smaller value only, for a test
   * - ``FLAT_IDEAL``
     - 0. With 1, no parasitics are read and clocks stay ideal, for a look
       at a placed database. The script then ends with exit status 2, so such
       a run is never taken for a pass.

Four-state reset simulation
---------------------------

``tests/fourstate/`` simulates ``csi_tracker`` in Icarus with four-state
values, the behavioural memory models and a model of the ICG cell. All three
resets are asserted at time zero and released after exactly their minimum
lengths from the interface description (8 ``clk``, 4 ``aclk`` and 2 ``tck``
cycles). Every input is idle: no valid, ``report_ready`` and the AXI
response readies high, ``tms`` high, scan controls low. From the end of the
last reset, 600 ``clk`` cycles are sampled in mid-cycle, and each of these
46 outputs (48 bits) must be neither X nor Z: ``ingestN_ready``, ``report_valid``,
``report_last``, ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
``s_axi_bvalid``, ``s_axi_rvalid``, ``s_axi_bresp``, ``s_axi_rresp``,
``tdo`` and ``scan_out``. Data buses are not checked. The test is
``(^value) === 1'bx`` rather than ``$isunknown``, which Icarus does not
evaluate reliably.

Icarus 13 cannot elaborate four constructs of the RTL:

.. list-table::
   :header-rows: 1

   * - Module
     - Construct
     - Icarus
   * - ``csi_update_array``
     - function returning an unpacked array type, used for a localparam
     - type mismatch error
   * - ``csi_orthonormalizer``
     - member of an element of an unpacked array of structs
       (``stage[0].group``)
     - internal assertion (``elab_expr.cc``), the compiler aborts
   * - ``csi_beam_correlator``
     - slice of an unpacked array passed to a function
     - not supported
   * - ``csi_pmi_search``
     - enum assigned from a conditional expression without a cast
     - cast required

The RTL stays as it is. The runner reads ``csi_partition`` and
``csi_pmi_search``, each whole, through Yosys' slang front end and writes them
back as plain Verilog (``proc`` and ``bwmuxmap``, with no optimization
beyond removing unused wires), and Icarus simulates that text together with
the source of every other module. Their units that Icarus parses (ingest,
control, store, BIST engine, report, candidate evaluation, memory wrappers
and clock gates) are kept as black boxes in that step and run from their
source. Note that the converted logic treats X a little differently from
the source. An ``if`` becomes a multiplexer, which passes X on where the
source would take the ``else`` branch, while a ``case`` still falls to its
default on an unknown select, as in the source.

The runner takes ``--omit-reset NAME`` to hold one reset inactive from time
zero. Without ``rst_n`` the four ``ingestN_ready``, ``report_valid`` and
``report_last`` stay X; without ``aresetn`` the AXI response valids and
codes stay X. Without ``trst_n`` the TAP still reaches Test-Logic-Reset on
its first ``tck`` edges with ``tms`` high, so ``tdo`` is known before the
last reset ends and the check cannot see that omission.

BIST through the TAP on the final netlists
------------------------------------------

``scripts/gate_bist_sim.py`` builds the top's final netlist with the
partition's (four instances) and the memories' behavioural models in
Verilator, with cells from the kit's Liberty functions and the clock gate
written by hand, and runs ``tests/gate/bist_tap_tb.sv``. The testbench holds
``scan_en`` and ``test_mode`` low, reads IDCODE after ``trst_n`` and again by
instruction, launches BIST by ``BIST_CTRL`` and polls ``BIST_STATUS`` until
``DONE``. A clean run must end with ``FAIL`` low, no memory flagged and at
least 5,120 cycles, and reads one memory's ``BIST_DIAG``. Then one run per
BIST engine injects a stuck bit (memories 0, 4, 8, 9 and 13) and must see
``FAIL``, that memory's flag alone, and the address, bit, count, March
element and background that March C- gives for it.

Five more runs inject each stuck bit of the bench's ``bist`` case alone, and
one injects all five and reads every diagnosis with ``SKIP`` 0, 1 and 9
against the case's expected status and diagnoses. Every diagnosis word is
compared with the reference model's. The run with memory 12's fault is
compared scan by scan, TDI and TDO, with the worked example in the interface
description.

The script reads the testbench's status and diagnosis lines itself and
fails on a missing line, a non-zero exit or a time-out.
``tests/gate/test_gate_bist_sim.py`` shows it failing on an expected but
absent fault, an injected but unexpected one, the wrong memory, both
time-outs and a clean run read as a fault run, and, with
``--broken-netlist``, on a top netlist whose ``u_part2/bist_fail`` is tied
low. One fault per engine matters here: the per-memory flags come from the
diagnosis chain, so a broken fail output shows only in ``FAIL``.

Running the checks
------------------

``make signoff`` builds both levels and runs the sign-off command and every
check below, side by side where they are independent, with logs in
``build/signoff-steps/``. It also runs the floorplan check on both final
databases and the chain checks with the ``SE`` trace. The view comparison
needs the hand-off views and runs in ``make handoff``. By hand, from the
repository root, after the levels are built and signed off:

.. code-block:: sh

   python3 scripts/check_cells.py --partition build/csi_partition/final.odb --top build/csi_tracker/final.odb
   python3 scripts/check_channels.py build/csi_tracker/final.odb
   python3 scripts/check_ir_drop.py build/signoff/csi_partition/report.json build/signoff/csi_tracker/report.json
   for mode in func bist shift capture; do MODE=$mode sta -no_init -exit scripts/flat_timing.tcl; done
   python3 tests/fourstate/run_fourstate.py
   python3 scripts/gate_bist_sim.py --netlist build/csi_tracker/final.v --netlist build/csi_partition/final.v --work build/checks/gate_bist
   python3 scripts/write_stil.py build/csi_tracker/scan_chains.txt --netlist build/csi_tracker/final.v --output build/csi_tracker/csi_tracker.stil
   python3 scripts/scan_shift_sim.py --level csi_tracker --netlist build/csi_tracker/final.v --netlist build/csi_partition/final.v --stil build/csi_tracker/csi_tracker.stil --chains build/csi_tracker/scan_chains.txt --work build/checks/scan_final/csi_tracker

``python3 tests/checks/test_checks.py`` runs every script on inputs that
must pass and on inputs that must fail: databases with too many SLVT cells,
too much hold-buffer area, a cell without Vt suffix, a wide channel, a
missing or overlapping partition, reports with a drop over the limit, a
missing figure, check or rail, an unmeasured net, an early run, unreadable
or absent files, and runs of the reset simulation without ``rst_n`` and
without ``aresetn``. Scratch files go to ``build/checks/``.

Results so far
--------------

The figures below come from start 17 of run signoff-6 (commit e24a99d),
the layout of release 1.1 on the RTL before the repairs of issue 27: the
steps of ``make signoff`` on both levels' final databases and netlists, in
its fourth line of steps. On the repaired design's layout every one of
these checks passed in run signoff-9 (runs/signoff-9.rst gives its
figures).

.. list-table::
   :header-rows: 1

   * - Check
     - Run
     - Result
   * - Cell mix (``make check-cells``)
     - signoff-6 start 17
     - pass: 5.4% SLVT over the 381,031 cells of the tracker (the top alone
       16.8% of 71,335); hold buffers 5.10% of cell area over the tracker
       (38,934 buffers), the top alone 9.36%, the partition 4.19%
   * - Channels (``make check-channels``)
     - signoff-6 start 17
     - pass: 11.88 um between ``u_part0`` and ``u_part1`` and between
       ``u_part2`` and ``u_part3``
   * - Floorplan on the final databases (``make check-floorplan-final``)
     - signoff-6 start 17
     - pass at both levels
   * - Chains with the ``SE`` trace (``make check-scan-final``)
     - signoff-6 start 17
     - pass: partition 8 segments of 1,496 to 1,497 flops, longest hop
       27.0 um, 11,970 of 11,970 ``SE`` pins through 2 to 7 buffers; top 32
       chains of 1,712 to 1,737 flops (1.13%), longest hop 28.0 um, 69
       lockup latches, no scan flop off the chains, 7,531 of 7,531 ``SE``
       pins through 5 to 24 buffers
   * - Scan shift from the STIL file on the final netlists
     - signoff-6 start 17
     - pass: 8 of 8 partition chains and 32 of 32 tracker chains with the
       four partitions (55,411 scan cells)
   * - BIST through the TAP on the final netlists (``make gate-bist``)
     - signoff-6 start 17
     - pass: 12 of 12 runs (the clean run, five engine faults, the five
       faults of the ``bist`` case alone and all five together)
   * - Four-state reset simulation
     - signoff-6 start 17
     - pass: 0 of 46 outputs unknown over 600 cycles
   * - Flat timing and skew (``make flat-timing``)
     - signoff-6 start 17
     - pass: setup +4.9 ps at SS in func and bist (a scan hop from
       ``scan_chain0_lockup`` into ``u_part0``; start 16 failed at
       -19.9 ps on ``u_axi_regs/cfg_bwp_size[29]_reg`` to
       ``u_part3/u_ingest/port_size[2]_reg``, now +125.9 ps), setup
       +3,564.2 ps in shift and capture, hold +10.9 ps at SS and +3.3 ps at
       FF in every mode, clk skew 90.9 ps at SS (flops from 876.5 to
       967.4 ps) and 80.5 ps at FF across 47,880 partition and 7,314 top
       flops, with the 67 lockup latches listed apart
   * - IR drop (``make check-ir``)
     - signoff-6 start 17
     - pass: VDD 1.25 x (0.532% + 1.222%) = 2.192% and VSS
       1.25 x (0.526% + 0.688%) = 1.517%, against 3%

``make handoff`` on the same build compared the top's view with flat
timing; its figures are in the integration notes ("The top's timing view
against flat timing").
