Timing constraints
==================

The tracker is timed at two levels, the partition ``csi_partition`` and the
top ``csi_tracker``, each in four modes: func, bist, shift and capture. The
SDC files are in ``constraints/``, in ps and fF as the ASAP7 Liberty files
are. Each level has one common file and a short file for each mode that sets
the mode and reads it:

.. list-table::
   :header-rows: 1

   * - File
     - Read by
   * - ``csi_tracker.sdc``, ``csi_partition.sdc``
     - The flow (functional clocks, ``scan_en`` and ``test_mode`` free)
   * - ``csi_tracker_MODE.sdc``, ``csi_partition_MODE.sdc``
     - Sign-off, one session for each mode and corner
   * - ``csi_tracker_common.sdc``, ``csi_partition_common.sdc``
     - Every file above
   * - ``csi_tracker_crossings.sdc``
     - The top's common file, in func and bist

The flow leaves ``scan_en`` and ``test_mode`` free, so that it repairs the
shift paths (hold above all) in the same pass as the functional ones. Sign-off
then holds them by case analysis in each mode.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - func and bist
     - shift and capture
     - Setup uncertainty
   * - ``clk``
     - 1,176 ps (850 MHz)
     - 10,000 ps
     - 3% of the period: 35.3 ps, 300 ps in scan
   * - ``aclk``
     - 2,352 ps, edges on every second ``clk`` edge
     - 10,000 ps
     - 70.6 ps, 300 ps in scan
   * - ``tck``
     - 20,000 ps
     - held low, no clock
     - 600 ps

Hold uncertainty is 8 ps on every clock. ``aclk`` is made from ``clk``
outside the block, so both are created on their ports with aligned edges, and
every path between them is an ordinary synchronous path. ``tck`` is
asynchronous to both, and meets ``clk`` only through the synchronizers
described under Exceptions.

On-chip variation is a 5% derate, early and late, on every cell and net. The
fakeram_256x64 and fakeregfile_128x64 macros have a typical view only, so their
cells get a 10% derate each way. Timing through them is an estimate.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``tck``
     - Port budgets
   * - func
     - 0
     - 0
     - 20 ns clock
     - By interface (below)
   * - bist
     - 0
     - 0
     - 20 ns clock
     - By interface (below)
   * - shift
     - 1
     - 1
     - 0
     - 30% of the period on every port
   * - capture
     - 0
     - 1
     - 0
     - 30% of the period on every port

The bist mode has the same constraints as func. The memory wrappers' BIST
multiplexers are selected by registers, so both of their inputs are timed at
850 MHz in both modes rather than one side being hidden by case analysis on
an inner pin. In shift and capture the tester holds ``tck`` low, and the TAP,
which is not scanned, is static. ``rst_n`` and ``aresetn`` then bypass their
synchronizers, so they are timed as synchronous inputs on ``clk`` and
``aclk``.

Top-level port budgets
----------------------

Every budget is an input or output delay that counts from the mean arrival of
its clock at the registers (``at_mean_arrival`` from the sign-off tools), with
a minimum of 0 for hold. Every input is driven by a BUFx4_ASAP7_75t_R, clock
ports too, and every output drives 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - func and bist
   * - ``ingestN_valid``, ``ingestN_data``, ``ingestN_last``, ``ingestN_ready``
     - north
     - ``clk``
     - 470 ps
   * - ``report_valid``, ``report_data``, ``report_last``, ``report_ready``
     - south
     - ``clk``
     - 530 ps
   * - ``s_axi_*``
     - west
     - ``aclk``
     - 1,180 ps
   * - ``tdi``, ``tms``
     - west
     - ``tck`` rising
     - 10 ns
   * - ``tdo``
     - west
     - ``tck`` falling
     - 10 ns
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - west
     - ``clk``
     - 30% of the period (352.8 ps)
   * - ``rst_n``, ``aresetn``, ``trst_n``
     - south, west
     - none
     - 1,176 ps maximum delay

``tdo`` changes on the falling edge of ``tck``, so its output delay is given
against that edge. ``scan_out`` is gated by ``test_mode`` at the west edge and
is constant in func and bist. In shift and capture every port, the resets
included, gets 30% of the 10 ns period (3,000 ps) on ``clk``, except the AXI
ports and ``aresetn``, which get it on ``aclk``.

Partition budget
----------------

Every partition port except ``clk``, ``scan_en``, ``test_mode`` and the scan
data goes straight to a flop or comes straight from one. A path between a
partition and the top therefore has one wire across the boundary and logic
on one side only, and the period is split between the two levels:

.. list-table::
   :header-rows: 1

   * - Share
     - func and bist
     - Spent on
   * - inside the partition, 35%
     - 411.6 ps
     - clock-to-output, the port buffer and the wire to the pin, or the
       wire from the pin and the capturing flop's setup
   * - outside, 65%
     - 764.4 ps
     - the top's band wire up to the next register slice (at most about
       150 um, by the slice rule), its setup, the 35.3 ps setup
       uncertainty, and the clock skew between the levels (up to 100 ps)

Example: ``res_data`` leaves a partition flop, reaches the pin after about
100 to 150 ps at the slow corner, and a register slice in the south band
captures it. The top's 764 ps covers up to about 150 um of buffered wire
(roughly 250 ps), the slice's setup, the uncertainty and the skew, with about
300 ps to spare for detours around the other partitions' pins. The inner
share is large for what it carries, which leaves the margin with the partition
while its pins and the top's slices are still moving.

So the partition's input and output delays are 65% of the period, 764.4 ps in
func and bist and 6,500 ps in shift and capture. The scan ports and
``test_mode`` get 30% of the period, as at the top. The partition's own
limits file does not lock port budgets, so these stand in
``signoff/csi_partition.toml``.

Exceptions
----------

Every exception below has its reason above it in the SDC. There is no
blanket false path and no multicycle path. The one false path inside a clock
(setup to the scan data inputs) is proved below the table.

.. list-table::
   :header-rows: 1

   * - Exception
     - Where
     - Reason
   * - ``set_case_analysis`` on ``scan_en``, ``test_mode``
     - every sign-off mode, both levels
     - The mode's values (table above).
   * - ``set_case_analysis 0`` on ``tck``
     - top, shift and capture
     - The tester holds ``tck`` low in scan, so no TAP path toggles.
   * - ``set_max_delay 1176 -ignore_clock_latency`` and ``set_false_path
       -hold`` from ``rst_n``, ``aresetn``, ``trst_n``
     - top, func and bist
     - The resets are asserted at any time. They reach only their
       synchronizers and the TAP's asynchronous clears, and the release is
       synchronized, so one ``clk`` period bounds the assertion and hold has
       no meaning.
   * - ``set_input_delay -min 0`` on ``rst_n`` (``clk``) and ``aresetn``
       (``aclk``), in place of their hold exception
     - top, flow file only
     - Shift and capture time the removal of these resets from the tester's
       edge. The flow times it the same way, so that its hold repair covers
       it.
   * - ``set_max_delay 1176 -ignore_clock_latency`` and ``set_false_path
       -hold`` between ``tck`` and ``clk``
     - top, func and bist
     - Paths into the first stage of the request synchronizer
       (``u_bist_ctrl``, BIST and diagnosis requests) and of the done
       synchronizer (``u_tap``, done flag and acknowledge), and paths from the
       registers that hold a word across (skip count and memory number in
       ``u_tap``, status and diagnosis word in ``u_bist_ctrl``). The words are
       stable while their synchronized qualifier is high, and one ``clk``
       period keeps the bits of a word together. Any other path between the
       two clocks is left unbounded, so that sign-off reports it.
   * - ``set_false_path -setup`` to ``scan_out``
     - top, flow file only
     - ``scan_out`` is constant in func and bist, and the shift mode times
       its setup at 10 ns. Hold stays timed so that the flow repairs it.
   * - ``set_false_path -setup`` through every ``SI`` pin and the
       partitions' ``scan_in`` pins, from a clock to the same clock
     - top, flow, func and bist
     - Scan data is captured only while ``scan_en`` is high, which these
       modes hold low. The shift mode times the same hops at 10 ns, and hold
       stays timed. A hop from one clock to the other, which passes a
       lockup latch, stays timed as ``clk`` and ``aclk`` relate, so that no
       crossing between them is left unbounded.

The scan data exception is needed because the SDFHx1 views check setup on
``SI`` under every value of ``SE``. At 850 MHz that times each shift hop,
including the half-cycle hop after each lockup latch and the 180 um hops of
the AXI registers, and the top missed by up to 685 ps on them after its
clock tree. The exception is safe for this reason. The flop's function in its
Liberty view is ``IQN = !(D & !SE | SI & SE)``, so ``SI`` has no effect while
``SE`` is 0. Every ``SE`` pin, at the top and inside the partitions, is driven
from the ``scan_en`` port through buffers only (``flow/scan_flops.tcl``), and
func and bist set case analysis 0 on that port. Each partition's
``scan_in[k]`` pin leads only to the ``SI`` pin of the first flop of segment
k (the chain file). Hold on these pins stays timed in every mode.

The limit on the longest maximum delay is the specification's: one ``clk``
period, 1,176 ps.
