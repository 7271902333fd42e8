Integration notes
=================

The tracker is a strip of four hardened partitions (``csi_partition``,
placed as ``u_part0`` to ``u_part3``) inside one top level
(``csi_tracker``), which sits between the channel estimator to the north and
the CSI report encoder to the south. These notes are for the modem
integration owner. They cover what the SoC must provide around the tracker,
how to place and time it from the hand-off views, and how the production
test features are used. The ports and registers themselves are in the
interface description. Layout figures are those of run signoff-4, the
sign-off run on the partition of run eco-p1 and the top of run route-t5,
unless a figure names another run.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Placed
     - Signal pins
     - Supply pins
   * - ``csi_tracker``
     - 857.952 x 176.85
     - once, in the modem
     - 516, on M4 (west edge) and M5 (north and south edges)
     - ``VDD`` and ``VSS`` on the M9 mesh
   * - ``csi_partition``
     - 183.384 x 140.4
     - four times in the top, ``u_part0`` and ``u_part1`` in R0, ``u_part2``
       and ``u_part3`` mirrored (MY)
     - 213, on M5 (north and south edges)
     - ``VDD`` and ``VSS`` on the M6 straps

The top has no pin on its east edge. Positions below are from the die's
south-west corner.

.. list-table:: Pin sides of the top
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Position (um)
   * - North
     - ``ingestN_valid``, ``ingestN_ready``, ``ingestN_data[63:0]``,
       ``ingestN_last`` (N = 0 to 3)
     - M5
     - a group of 6.4 um for each stream at the end of its partition nearest
       the centre, starting at x = 196.4, 391.7, 478.3 and 673.5
   * - South
     - ``clk``, ``rst_n``, ``report_valid``, ``report_ready``,
       ``report_data[63:0]``, ``report_last``
     - M5
     - x = 425.8 to 432.2, ``clk`` at 428.988
   * - West
     - ``aclk``, ``aresetn``, ``s_axi_*``, ``tck``, ``tms``, ``tdi``,
       ``tdo``, ``trst_n``, ``scan_in[31:0]``, ``scan_out[31:0]``,
       ``scan_en``, ``test_mode``
     - M4
     - y = 23.6 to 176.0

The partitions' lower-left corners are at x = 19.44, 214.704, 478.224 and
673.488 um, all at y = 25.11 um. Each partition has its ingest pins on its
north edge and all other pins on its south edge, with ``clk`` 91.692 um from
its west edge as drawn, the result stream east of it and the configuration,
status, BIST and scan pins west of it. The regions of the strip and the
placement settings of the flow are in the specification, section
"Floorplan".

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signal routing
     - Clock nets
     - Power grid
     - Free for the level above
   * - ``csi_partition``
     - M2 to M6
     - M4 to M6
     - M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch
     - M7 and up
   * - ``csi_tracker``
     - M2 to M7
     - M4 to M7
     - the partition's layers, M7 straps at a 5.4 um pitch for each rail,
       and an M8 and M9 mesh of 2 um straps at a 5 um pitch for each rail
     - none

M1 carries only cell pins and rails. The routed wire of run signoff-4 lies
on M2 to M6 in the partition and on M2 to M7 at the top, where M7 holds only
457 um of it. Each level's LEF obstructs the layers it uses across the
block, M1 to M6 for the partition and M1 to M9 for the top, so the modem can
route no signal over the strip.

Supply
------

The block takes ``VDD`` and ``VSS`` from bumps over its whole area, on a
50 um pitch for each rail. The ``VSS`` bumps stand 25 um west and 25 um
north of the ``VDD`` bumps. The first ``VDD`` bump is at (38.58, 25.0) um and
the first ``VSS`` bump at (13.58, 50.0) um, which gives each rail 51 bumps in
three rows. The grid under them is drawn for 16 um bump pads. Its M8 and M9
straps are 2 um wide at a 5 um pitch for each rail, ``VDD`` and ``VSS``
alternating 2.5 um apart, so each pad lands on two or three straps of its
rail. M7 straps of 0.544 um at a 5.4 um pitch for each rail bring the current
down to the top's M5 and M6 straps and to the partitions' M6 supply pins.

The sign-off IR check feeds each pad at points 2 um apart along those straps
(``signoff/csi_tracker_bumps.toml``, written by ``scripts/bump_sources.py``).
Drop in the bumps, the package and the modem's grid is therefore not part of
the figures below. The workload (all four carriers tracking with the PMI
search running) draws 188.9 mW in the whole block, of which one partition
takes 40.1 mW (run signoff-4).

The partition's drop is measured from its M6 pins and the top's drop reaches
those pins, so the two add. The specification allows 3% per rail at 1.25
times the workload's power. The sign-off runs measure at the workload's
power, where the limits files give each partition 0.6% and the top 1.8%, and
``scripts/check_ir_drop.py`` checks 1.25 x (partition + top) against 3% for
each rail. The worst drop lies in the middle of the partitions.

.. list-table:: Static IR drop at the workload's power (run signoff-4)
   :header-rows: 1

   * - Rail
     - Partition (share 0.6%)
     - Top (share 1.8%)
     - 1.25 x the sum (at most 3%)
   * - ``VDD``
     - 0.532%
     - 1.217%
     - 2.19%
   * - ``VSS``
     - 0.526%
     - 0.673%
     - 1.50%

Clocks
------

``aclk`` must be ``clk`` divided by two at the SoC clock generator, with its
rising edges aligned to every second rising edge of ``clk``. The block times
the two as one synchronous system and has no synchronizer between them, so a
phase error between them at the block's ports eats directly into the setup
margin of the register paths. ``tck`` is asynchronous and must not exceed
50 MHz. It meets ``clk`` only through synchronizers and through words that
stay stable while their synchronized qualifier is high.

The port budgets (below) count from the mean clock arrival at the top's
registers, not from its clock ports. The modem therefore balances its
registers that face the block against these arrivals, which the sign-off
run's clocks check measured from each clock port. The same check holds every
register on a port path within 5% of the period of that mean (58.8 ps on
``clk``). At SS the farthest lies 32.2 ps from it on ``clk`` and 21.5 ps on
``aclk``.

.. list-table:: Mean clock arrival at the top's registers in ps (run signoff-4)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 651.9
     - 484.7
     - 391.6
   * - ``aclk``
     - 649.4
     - 491.2
     - 398.9
   * - ``tck``
     - 315.7
     - 256.2
     - 225.0

Each partition's tree starts at its ``clk`` pin. The partition's clock
latency files (``csi_partition_CORNER_clock.txt``) give the late and early
latency of its 11,970 flops after that pin, with latches, memories and clock
gates left out. Its Liberty views carry the same tree as the ``clk`` pin's
minimum and maximum clock tree paths (199.8 and 288.1 ps for a rising edge at
SS).

.. list-table:: Partition flop latency after the ``clk`` pin in ps, views of run eco-p1
   :header-rows: 1

   * - Corner
     - Late, min / median / max
     - Early, min / median / max
   * - SS
     - 222.3 / 256.9 / 274.1
     - 189.9 / 223.2 / 238.9
   * - TT
     - 169.3 / 197.1 / 212.2
     - 145.3 / 171.8 / 184.9
   * - FF
     - 138.5 / 162.2 / 176.0
     - 119.6 / 141.8 / 153.8

The top balances its tree against the SS and FF files. Its ECO stage
(``flow/csi_tracker_eco.tcl``) reads the routed arrival at each partition's
``clk`` pin at both corners, adds the partition's latency from the files,
and moves the pin by BUFx12 chain buffers until the partition's flops fit a
window at SS and one at FF, each ending at or after the latest top flop.
Top groups get BUFx4 chains into the same windows. The balancing stage before global routing
(``flow/csi_tracker_clock_balance.tcl``) does the same on estimates, from the
views' clock tree paths. A new partition layout changes the files, so the
top's ECO stage must run again on the new views before the top is timed. The
specification describes the clock structure in its section "Clock
distribution".

Flat timing over both levels' netlists and parasitics puts all ``clk`` flops
within 90.9 ps at SS (627.2 to 718.1 ps after the port) and 81.2 ps at FF, in
every mode, against the specification's 100 ps (run signoff-4). The 72
lockup latches on ``clk`` open at the falling edge and are listed apart.

The top's latency files, which ``make handoff`` writes with its views,
count the flops of all three clocks together. Their maximum at SS is over
10 ns, a ``tck`` flop half a ``tck`` period late, so they are no measure of
``clk`` balance. Use the flat figures above instead.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Edge
     - Domain
     - Minimum length
   * - ``rst_n``
     - south
     - ``clk``
     - 8 ``clk`` cycles
   * - ``aresetn``
     - west
     - ``aclk``
     - 4 ``aclk`` cycles
   * - ``trst_n``
     - west
     - ``tck``
     - 2 ``tck`` cycles

``rst_n`` and ``aresetn`` are asserted asynchronously and released through
two-flop synchronizers, and ``trst_n`` clears the TAP asynchronously. What
each reset clears is in the interface description. In func and bist each
reset is bounded by one ``clk`` period (1,176 ps) from its port, with no
hold check. In shift and capture the synchronizers follow their ports, and
the tester drives the three resets like any other input.

The three resets are independent. The usual power-on order is all three
together, then the AXI configuration, then traffic. If the estimator cannot
be reset with ``rst_n``, the tracker realigns itself: the interrupted slot
shows up as one length error in ``STATUS`` and the next slot is processed
normally.

Modes and port budgets
----------------------

Each level is timed in four modes. The SDC file of a mode
(``NAME_MODE.sdc``) sets the mode and sources ``NAME_common.sdc``, and the
top's common file sources ``csi_tracker_crossings.sdc`` in func and bist.
The case values below hold at both levels. The partition has ``clk`` only.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``aclk``
     - ``tck``
     - ``scan_en``
     - ``test_mode``
   * - func
     - 1,176 ps
     - 2,352 ps
     - 20 ns
     - 0
     - 0
   * - bist
     - 1,176 ps
     - 2,352 ps
     - 20 ns
     - 0
     - 0
   * - shift
     - 10 ns
     - 10 ns
     - held at 0
     - 1
     - 1
   * - capture
     - 10 ns
     - 10 ns
     - held at 0
     - 0
     - 1

The bist mode has the constraints of func, since the memory wrappers' BIST
multiplexers are selected by registers and both of their sides are timed at
850 MHz. Uncertainties, derates and the exceptions with their reasons are in
"Timing constraints".

A budget is the part of the period that the modem takes outside the port,
counted from the clock at the block's registers. An input budget of 470 ps
thus means that the data reaches the port at most 470 ps after the clock
edge at those registers. Every budget has a minimum of 0 for hold. The SDC
drives each input, clocks included, with a BUFx4_ASAP7_75t_R and loads
each output with 10 fF.

.. list-table:: Port budgets of the top
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - func and bist
     - shift and capture
   * - ``ingestN_valid``, ``ingestN_data``, ``ingestN_last`` in,
       ``ingestN_ready`` out
     - north
     - ``clk``
     - 470 ps
     - 3,000 ps
   * - ``report_ready`` in, ``report_valid``, ``report_data``,
       ``report_last`` out
     - south
     - ``clk``
     - 530 ps
     - 3,000 ps
   * - ``s_axi_*``
     - west
     - ``aclk``
     - 1,180 ps
     - 3,000 ps
   * - ``tdi``, ``tms`` in (rising edge), ``tdo`` out (falling edge)
     - west
     - ``tck``, or ``clk`` in scan
     - 10 ns
     - 3,000 ps
   * - ``scan_in``, ``scan_en``, ``test_mode`` in, ``scan_out`` out
     - west
     - ``clk``
     - 352.8 ps
     - 3,000 ps
   * - ``rst_n``, ``trst_n``
     - south, west
     - none, or ``clk`` in scan
     - 1,176 ps maximum delay, no hold check
     - 3,000 ps
   * - ``aresetn``
     - west
     - none, or ``aclk`` in scan
     - 1,176 ps maximum delay, no hold check
     - 3,000 ps

``scan_out`` is gated by ``test_mode`` at the west edge, so it is low in
func and bist.

The partition's SDC gives its ports the budgets below, which apply when the
partition is timed alone. In the top it is timed through its Liberty view.

.. list-table:: Port budgets of the partition, on ``clk``
   :header-rows: 1

   * - Ports
     - func and bist
     - shift and capture
   * - Every port but ``clk``, the scan ports and ``test_mode``, each
       registered at the boundary
     - 764.4 ps (65%)
     - 6,500 ps
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 352.8 ps (30%)
     - 3,000 ps

Configuration
-------------

A carrier is configured by its ``CFG`` register: enable, rank, Oja step,
bandwidth-part offset and size. The value in effect when a slot's first beat
is accepted at the port holds for the whole slot, so software can change a
carrier's rank or bandwidth part at any time. To be sure a change applies to
a given slot, its ``bvalid`` must rise at least 16 ``clk`` cycles before that
slot's first beat is accepted. The report header carries the rank that each slot was computed
at. ``HYSTERESIS`` sets how much better a new precoder must be, in wideband
metric, before the report leaves the previous one. At zero the previous
beams are still kept on a tie, and header bit 31 is set whenever they are
chosen.

A step of 2 to 4 suits slowly varying channels. A larger step forgets the
previous slot's subspace more slowly.

Memory BIST
-----------

BIST runs from the TAP at full speed on ``clk``, in functional clocking:

1. Scan ``BIST_CTRL`` with ``RUN`` = 0, then with ``RUN`` = 1 and the wanted
   ``SKIP`` (normally 0). The launch closes every ingest port at once,
   lets a record under way finish and then stops every tracker.
2. Poll ``BIST_STATUS`` until ``DONE`` is 1 (about 5,600 ``clk`` cycles, or
   6.6 us). ``FAIL`` and the per-memory flags give the result, and bits 31:16
   give the run's length in cycles.
3. For each failing memory, scan ``BIST_CTRL`` with its number in
   ``MEMORY`` and read ``BIST_DIAG`` once ``VALID`` is set. The diagnosis
   gives the failing-bit vector, the failing-read count and the address,
   March element and bits of one failing read.
4. To find the next failing address of a memory, run again with ``SKIP``
   one higher and read its diagnosis again, until the recorded flag (bit
   149) is clear.

After BIST the trackers resume on their own, starting each subband from the
identity, and each carrier's next report restarts its slot count at zero.
Slots whose records had not started at the launch give none, and the rest
of a slot cut by the launch is discarded up to its ``ingestN_last``
(interface description, "Memory BIST").

Scan
----

The block has 32 scan chains of balanced length, from ``scan_in[k]`` to
``scan_out[k]``, with ``scan_en`` as the shift enable and ``test_mode`` held
high for the whole test. Shift and capture run at up to 100 MHz on ``clk``
and ``aclk`` together, with ``tck`` held. ``scan_out`` is gated by
``test_mode`` and is low in functional use. Each chain holds 1,728 to 1,734
flops (run route-t5). The chains, their lengths and their inversions (the
scan flops have inverting outputs) are listed in the hand-off chain file,
and with the shift protocol in IEEE 1450 STIL (see "Scan design", section
"STIL file"). The STIL file has no patterns, which come from the
ATPG tool.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/``,
one folder a level, after ``make signoff``:

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Source
   * - Layout
     - ``NAME.gds``
     - final database of the level
   * - Netlist, scan-inserted
     - ``NAME.v``
     - final database
   * - Abstract
     - ``NAME.lef``
     - final database
   * - Timing, slow and fast corners
     - ``NAME_SS.lib``, ``NAME_FF.lib`` (and ``_TT`` for the partition)
     - final database with its extracted parasitics, one corner a session
   * - Parasitics
     - ``NAME_SS.spef``, ``NAME_FF.spef``
     - the sign-off run's extraction
   * - Constraints
     - ``NAME_MODE.sdc`` for func, shift, capture and bist, with the files
       that they source, except the sign-off tools' ``sdc.tcl`` (below)
     - ``constraints/``
   * - Scan chains
     - ``NAME_chains.txt``
     - the scan stage
   * - Scan chains and shift protocol, STIL
     - ``NAME.stil``
     - ``scripts/write_stil.py`` from the chain file and the netlist, the
       same file that the shift simulation on the final netlist reads
   * - Flop clock latency after the ``clk`` pin
     - ``NAME_SS_clock.txt``, ``NAME_FF_clock.txt`` (and ``_TT`` for the partition)
     - the session of each timing view

The partition's views are those that the top was built and timed against.
Each level's views come from the same final database as its GDS and
netlist, and its parasitics from its sign-off run.

What the views leave out
------------------------

A Liberty view models its level by boundary arcs that the timer's
``write_timing_model`` derives from the extracted parasitics, so the paths
inside a level are timed only in that level's sign-off run and in flat
timing. A timer that reads the views should also know the following.

Conditioned ``scan_out`` arcs. Every partition ``scan_out`` pin comes from an
AND with ``test_mode``, so in func and bist the pin is constant and the
partition has no path through it. The written model has no logic function.
``flow/abstract.tcl`` therefore holds ``test_mode`` at 0, finds the outputs
that become constant, and adds ``when : "test_mode";`` with its
``sdf_cond`` to their clock arcs. The top's case analysis then turns those
arcs off in func and bist and leaves them as they were in shift and capture.
Run views-1 explains why. With the old view the top timed the lockup latch
behind ``u_part0/scan_out[7]`` into ``u_axi_regs/write_data[7]_reg/SI`` at
-2.8 ps in func, a path that the partition does not have. With the new view
that hop is untimed in func, and all 32 hops keep their shift slack to the
tenth of a picosecond. The session prints ``view: 8 outputs held by
test_mode = 0, 8 arcs conditioned on it`` at each corner. A timer that
ignores ``when`` on arcs will time those paths again. The top's view is
written by the same script, and its ``scan_out`` ports are gated the same
way, so it should carry the condition on its 32 ``scan_out`` ports. That is
not checked, since ``make handoff`` has not been run since the change.

Input slew. Each input pin of a view carries the kit's ``max_transition`` of
320 ps, so that the level above repairs and checks slew at the block's
inputs as it does at any cell pin. Without it, the routed top of run
signoff-4 reached 0.74 ns at a partition input (``u_part3/cfg_perf_clear``)
that neither repair nor sign-off saw. No sign-off run has used views with
the limit yet.

Latch outputs. The lockup latch at the end of each partition segment
appears in the view only as an arc from the falling edge of ``clk`` to its
``scan_out`` pin (491 to 517 ps at light load at SS for ``scan_out[7]``).
The view has no arc through the open latch and no time borrowing, so the
latch output is timed from its opening edge alone. The paths into the latch
are timed in the partition's sign-off run.

Memories. fakeram_256x64 and fakeregfile_128x64 have one typical view, which
is used at every corner with a 10% derate each way. Any figure that
includes a path through a memory, in a view, a sign-off run or flat timing,
is an estimate.

Budgets from ``at_mean_arrival``. The SDC files source ``sdc.tcl`` of the
sign-off tools, which is not part of the hand-off. Its ``at_mean_arrival``
returns ``-clock CLOCK`` before the clock tree is built. After it, the
procedure returns ``-clock CLOCK -reference_pin PIN``, where ``PIN`` is the
clock pin of the level's register whose midway arrival is nearest the mean
over all the level's registers at the session's corner. Hardened blocks,
memories and clock gates are not counted. Every budget of that clock then
counts from its arrival at that pin. A timer without the procedure can name
the same pin by hand, and the sign-off run's ``effective.sdc`` of each mode
and corner lists it. A new layout can move it.

.. list-table:: Reference pins of run signoff-4, the same in every mode
   :header-rows: 1

   * - Level
     - Clock
     - SS
     - FF
   * - ``csi_tracker``
     - ``clk``
     - ``u_pmi/eig_word[53]_reg/CLK``
     - ``u_pmi/u_correlator.c_sum[1][13]_reg/CLK``
   * - ``csi_tracker``
     - ``aclk``
     - ``u_axi_regs/write_data[4]_reg/CLK``
     - ``u_axi_regs/write_strobe[1]_reg/CLK``
   * - ``csi_tracker``
     - ``tck`` (func and bist)
     - ``u_tap/dr[117]_reg/CLK``
     - ``u_tap/dr[154]_reg/CLK``
   * - ``csi_partition``
     - ``clk``
     - ``u_ortho/q_im[5][15]_reg/CLK``
     - ``u_update/g_lane[0].u_lane.last_high_re[20]_reg/CLK``

The top's timing view against flat timing
-----------------------------------------

The top's Liberty view times each partition through the partition's own
view. To see how far that takes it from the partition's netlist, the
top's view was written twice at SS and at FF with ``scripts/check_view.tcl`` and
compared the two arc by arc with ``scripts/compare_views.py``. The
hierarchical view reads the top's netlist, the partition's view and the
top's parasitics, as ``flow/abstract.tcl`` does. The flat view reads the
partition's netlist under each of ``u_part0`` to ``u_part3`` instead, with
the partition's sign-off parasitics on each instance beside the top's. Both
read ``constraints/csi_tracker.sdc`` with ``set_driving_cell`` turned off
and every clock propagated, both read the constraints before the
parasitics, and both are written by ``write_timing_model`` in a session of
one corner. The hierarchical view equals the one that ``flow/abstract.tcl``
writes from the top's database on every table value, before that script
adds its conditions and slew limits.

The inputs were the databases of run signoff-4: the top's routed netlist and
sign-off parasitics, and the partition's final netlist and sign-off
parasitics, with the partition's views written from its final database by
``flow/abstract.tcl``. Both views have the same 899 arcs at each corner and
the same table indices, so every value was compared. The table gives the
largest difference of the hierarchical view from the flat one over all
points of all tables, in ps. A negative figure means that the view gives
less delay, or asks for less setup or hold, than the partition's netlist.

.. list-table:: Hierarchical view against flat view, run signoff-4
   :header-rows: 1

   * - Arcs
     - Count
     - SS
     - FF
     - Largest at
   * - Input setup
     - 362
     - -34.8
     - -47.0
     - ``test_mode`` against ``clk``
   * - Input hold
     - 360
     - +10.4
     - +7.5
     - ``test_mode`` against ``clk``
   * - Clock to output
     - 104
     - 0.0
     - 0.0
     - every output
   * - Falling ``clk`` or ``aclk`` edge to ``scan_out``
     - 33
     - -6.2
     - -4.3
     - ``scan_out[5]`` from ``clk``
   * - ``test_mode`` to ``scan_out``
     - 32
     - -69.7
     - -48.6
     - ``scan_out[31]`` (SS), ``scan_out[29]`` (FF)
   * - Late clock insertion delay
     - 4
     - -289.7
     - -188.2
     - ``clk``
   * - Early clock insertion delay
     - 4
     - -218.0
     - 0.0
     - ``clk``

.. list-table:: Hierarchical view against flat view, run signoff-6 start 17 (``make handoff``)
   :header-rows: 1

   * - Arcs
     - Count
     - SS
     - FF
     - Largest at
   * - Input setup
     - 362
     - -24.3
     - -17.4
     - ``scan_en`` against ``clk``
   * - Input hold
     - 360
     - +7.8
     - +4.6
     - ``scan_en`` (SS), ``test_mode`` (FF) against ``clk``
   * - Clock to output
     - 104
     - 0.0
     - 0.0
     - every output
   * - Falling ``clk`` or ``aclk`` edge to ``scan_out``
     - 33
     - -6.0
     - -4.3
     - ``scan_out[7]`` (SS), ``scan_out[4]`` (FF) from ``clk``
   * - ``test_mode`` to ``scan_out``
     - 32
     - -22.2
     - -17.1
     - ``scan_out[26]`` (SS), ``scan_out[25]`` (FF)
   * - Late clock insertion delay (not judged)
     - 4
     - -308.4
     - 0.0
     - ``clk`` (SS)

On the signed-off layout (``make handoff`` on start 17 of run signoff-6,
``build/checks/view/compare_SS.rpt`` and ``compare_FF.rpt``) the same 899
arcs were compared at each corner, none left out; the largest difference
that the comparer judges is 24.3 ps at SS and 17.4 ps at FF, inside its
75 ps limit, on the same ports as in start 16 (24.4 and 17.5 ps). The late
clock insertion arcs are listed and not judged, for the reason below.

Output transitions agree to 0.01 ps, and every other arc of the ports that
the top registers itself to 0.02 ps. The differences are on the
``scan_out`` ports behind the partitions and on three inputs that reach
into all four partitions over the top's long nets. Besides ``test_mode``,
these are ``rst_n`` and ``scan_en``, whose setup differs by 17.8 ps and
11.7 ps at SS. On the ``test_mode`` path that was traced, the difference
comes from the slew at the partition's pin. The partition's view is written
with an ideal transition at its inputs, and its tables depend on the output
load alone. The top's ``test_mode`` net, though, reaches
``u_part3/test_mode`` with up to 400 ps of slew at SS, and the partition's
first cells are slower with that slew in flat timing. The
falling-edge arcs to ``scan_out`` differ by up to 6.2 ps, which has not
been traced further. On all these ports the view is optimistic in setup and
delay and pessimistic in hold. ``test_mode`` and ``scan_en`` are held
static in functional use, while ``rst_n`` is bounded by one ``clk`` period,
so its 17.8 ps counts there.

The clock insertion delay arcs of the hierarchical view leave out the
partitions' own trees. At SS the view's late rise (408 ps) is even below
its early rise (581 ps). The flat view gives 581 to 697 ps for the rising
``clk`` edge at SS and 358 to 463 ps at FF, and those are the figures to
balance the SoC's ``clk`` against, not the hierarchical view's.

The top's view leaves out, as the partition's does, the slew at its own
inputs. Its constraint tables are single values and its delay tables vary
with the output load only, so the SoC's own input transitions add delay
that the view doesn't show. Note also that the order of the session
matters. Read with the parasitics before the constraints, the same files
gave output arcs up to 35 ps longer at SS (``scan_out[7]``, and 17 ps for
the registered outputs) in both views alike, so the differences between
the two views stayed as in the table. On the one path that was traced
(``s_axi_rresp[1]``), the whole change was in the stage that drives the
port. Which order the timer gets right has not been found, and
``flow/abstract.tcl`` reads the constraints first. TT was not
compared.

Writing the flat view takes about 3.5 minutes and 4.3 GB at each corner,
and the hierarchical one about 40 s. By default the script reads the files
of ``build/handoff/``, so that after ``make handoff`` the top's view is
checked with:

.. code-block:: sh

   VIEW_KIND=flat VIEW_CORNER=SS VIEW_OUT=build/checks/view/flat_SS.lib \
       sta -no_init -exit scripts/check_view.tcl
   python3 scripts/compare_views.py build/checks/view/flat_SS.lib \
       build/handoff/csi_tracker/csi_tracker_SS.lib --ignore-conditions

The comparer exits with 2 on a file that it can't parse or an arc type
that one file lacks, and with 1 over the limits that ``--max-difference``
(in ps) and ``--max-uncompared`` set. Arcs found in one file only, tables
with unequal indices and arcs whose ``timing_sense`` differs are listed,
never skipped.

Open items
----------

The package of ``make handoff`` and the view figures above are those of
release 1.1 (start 17 of run signoff-6), on the RTL before the repairs of
issue 27; ``make handoff`` has not been run on the repaired design, whose
sign-off state the README gives. On release 1.1 flat timing across the
hierarchy passed in every mode (setup +4.9 ps at SS, hold +10.9 ps at SS
and +3.3 ps at FF, clk skew 90.9 ps at SS and 80.5 ps at FF); on the
repaired design, run signoff-9 (one ``make signoff`` from an empty build), it passes with setup +2.1 ps at SS, hold
+7.1 ps at SS and +0.7 ps at FF, and clk skew 93.8 ps at SS and 74.2 ps at
FF. The sign-off command times the partitions through their views, each
from a sharp edge at its input pins (see above), so an integrator who
times the top through the views sees less of a slow edge at a partition
input than one who times it flat. The patch stage's band step keeps such
edges short. The top's figures in these notes are those of run signoff-4,
on an older RTL and flow, except where they name a later run.

The remaining items of the README's open list affect how the block is
handled rather than its views:

- The ``clk`` tree is the tree builder's, with the balancing stage and the
  ECO's correction and the patch stage's window on it, not the trunk that
  the plan first drew. It met the 100 ps limit in flat timing in run
  signoff-4, on the unfenced top, and meets it on the fenced top since the
  patch stage fits clk into an 88 ps window on the final routes (93.8 ps
  at SS and 74.2 ps at FF in run signoff-9).
- Every ECO stage of the flow routes its level again in full (68 minutes
  for the partition on 10 threads in run signoff-6). The top's last stage,
  the patch after the trim, and the fix stage after it route only the nets
  they changed; the ECOs do not yet.
- Cell counts are well over the plan (68,758 synthesized partition cells
  against about 26,000), which is why the top's outline grew from the
  plan's channels and bands. The outlines are locked as die area limits
  (25,750 and 151,730 um2).
- The partition's router needs up to 32 GB (run signoff-6), so nothing
  large can run beside it on the 47 GB build machine.
