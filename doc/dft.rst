Scan design
===========

The tracker has 32 scan chains, one from each ``scan_in[k]`` to the matching
``scan_out[k]`` on the west edge. Every chain has a part in the top level and
a part in one partition, so the four partitions and the top are tested
together through one set of ports. Each partition has eight chain segments of
its own, which are stitched when the partition is hardened and are then fixed
inside its abstract. The top stitches its own flops into 32 top segments and
joins each of them to one partition segment.

Chain k runs through these cells, in shift order:

#. ``scan_in[k]`` and the top segment of chain k (about 210 top flops),
#. the lockup latch ``scan_chain<k>_lockup`` in the top,
#. segment ``k mod 8`` of partition ``u_part<k / 8>``, entered at its
   ``scan_in[k mod 8]`` pin,
#. the lockup latch ``scan_segment<k mod 8>_lockup`` inside the partition
   and the partition's gate ``scan_out<k mod 8>_gate``, which drives its
   ``scan_out[k mod 8]`` pin,
#. on some chains, a tail of top flops and its lockup latch
   ``scan_chain<k>_tail_lockup``,
#. the gate ``scan_out<k>_gate`` at the west edge and ``scan_out[k]``.

For example, chain 19 enters at ``scan_in[19]``, shifts through top segment 19
and ``scan_chain19_lockup``, then through segment 3 of ``u_part2`` and its
``scan_segment3_lockup``, and leaves at ``scan_out[19]``.

.. list-table:: Chains and partitions
   :header-rows: 1

   * - Chains
     - Partition
     - Partition segments
   * - 0 to 7
     - ``u_part0``
     - 0 to 7
   * - 8 to 15
     - ``u_part1``
     - 0 to 7
   * - 16 to 23
     - ``u_part2``
     - 0 to 7
   * - 24 to 31
     - ``u_part3``
     - 0 to 7

Scan cells
----------

Synthesis maps the flops to ``DFFHQNx1``, or to ``DFFASRHQNx1`` where the
reset is asynchronous, and the floorplan stage swaps each ``DFFHQNx1`` that is
not on ``tck`` for an ``SDFHx1`` with ``SE`` on ``scan_en``
(``flow/scan_flops.tcl``). ``SDFHx1`` has only the inverted output ``QN``, so
every scan flop inverts the data that passes through it. A bit that enters at
``scan_in[k]`` therefore leaves ``scan_out[k]`` inverted when the chain has an
odd number of flops, and the pattern loaded into each flop alternates in
polarity along the chain. The chain file gives the polarity at every cell.

The lockup latches are ``DLLx1``, which is transparent while its clock is
low. A latch clocked like the flop before it still holds the previous bit
while the clock is high after a rising edge, and passes the new one only when
the clock falls. The next flop thus gets half a period of hold margin, which
covers the skew between clock branches that are balanced apart. A lockup
latch adds no shift cycle.

These flops are left off the chains:

* the TAP and its synchronizers, on ``tck``, which is held in scan; they stay
  ``DFFHQNx1``,
* the reset synchronizers, which keep their asynchronous reset and are not
  scan flops,
* the first stage of each ``csi_sync`` (``u_bist_ctrl/u_sync_request``, two
  flops), since a scan path from a first stage would make it drive more than
  its second stage. The floorplan's scan swap leaves them plain
  ``DFFHQNx1``, so no scan flop stands off a chain (run signoff-6; run
  signoff-4 predates that and still had them as ``SDFHx1`` with ``SI`` tied
  low).

Placement order and balance
---------------------------

Both levels are stitched after placement, on the placed database, by
``flow/scan_stitch_partition.tcl`` and ``flow/scan_stitch_top.tcl``. A path
through a set of flops is built in three steps: a nearest-neighbour walk, then
2-opt and or-opt moves that remove every hop over 10 um where they can, then
the same moves for every hop over 28 um. The 2 um below the specification's
30 um leave room for the legalization of the new cells. When a hop over 28 um
is left, the walk is started again from each corner of the flops' bounding
box, and the path with the fewest long hops is kept. A hop is measured between
cell centres, as the sum of its horizontal and vertical distance.

The partition's flops are first cut into eight compact clusters of equal
size, within one flop, by recursive bisection across the longer side of each
cluster's bounding box. Each cluster becomes one segment, with its path
starting at the flop nearest the segment's ``scan_in`` pin on the south edge.

The top's flops do not fill a compact region. They lie in the west column,
the centre, and the north and south bands around the partitions, and some
groups are far from any other. The stitcher therefore finds the groups that
hops of at most 28 um can join, builds one path through each, and joins the
paths into one, taking the nearest group next and starting at ``scan_in[0]``.
Where a cell on the other clock is nearer than one on the same clock, the walk
counts it 5 um further away, which keeps the clock changes few.

Each top segment k is sized so that its chain, top and partition segment
together, comes within one flop of the mean length. The path is then cut into
the 32 segments by dynamic programming. A segment may miss its size by up to
1.5% of a chain, so that every cut that can fall on a hop over 28 um does. A
miss of n flops costs n squared, which spreads the shift over many segments,
and a clock change inside a segment costs about as much as a miss of one
flop.

A run of the path between two hops over 28 um that is shorter than a top
segment cannot be cut out on its own. The ingest slices in the north band are
such runs (133 flops each, far from the other top flops across a partition).
Each short run becomes the tail of one chain instead: it is shifted in from
the partition's ``scan_out`` pin and out to the chain's gate at the west edge.
Both of its outer hops then cross a partition boundary or meet a port, so no
hop inside a level is long. A tail goes to a chain of the partition whose
``scan_out`` pin is nearest to one of its ends, and it starts at that end. The
chain's top segment is shorter by the tail's length, so the chain keeps its
balance. The cuts and the choice of chain for each tail are one dynamic
program, in which a tail costs 0.1 per um from the pin to its first flop.
Before tails, such a run was put at the head of a segment and left a hop of
136 to 308 um inside it (run route-t2).

Lockup latches
--------------

Each lockup latch takes the clock pin net of the flop before it, which is the
same leaf of the tree, gated or not. There is one at the end of every
partition segment (8 per partition, 32 in the four copies), one at the end of
every top segment (32), one at the end of every tail, and one at each change
between ``aclk`` and ``clk`` inside a top segment or tail
(``scan_chain<k>_change<n>_lockup``). Every hop between a
partition's clock branch and the top's, or between the two clocks, thus
starts at a lockup latch. All their names contain ``lockup``, which is how the
sign-off configuration allows them as latches.

The scan_out gates
------------------

Each ``scan_out[k]`` is driven by an ``AND2x2`` next to its port, with
``test_mode`` on its second input. The ports are therefore low in functional
and BIST use, and only the shift and capture modes time the path from the
partition's last lockup latch to the port. That path leaves the latch on the
falling edge and can be almost 600 um long from ``u_part3``, which fits the
100 MHz shift period but not the 850 MHz port budget.

The partition gates its own ``scan_out`` pins the same way. Without the gate,
the partition's func mode timed the latch output against the 30% scan budget
of its pins and missed by 190 ps (run cts-p2), since a falling-edge launch
after 340 ps of tree leaves less than a fifth of the period. The pins have no
functional reader at the top, so the gate makes them constant in func and bist
instead of taking an exception.

The partition's Liberty view has no logic function, so it can't show the top
that these pins are constant. The view session therefore finds the outputs
that ``test_mode`` = 0 holds constant and gives their clock arcs the
condition ``when : "test_mode"`` (``flow/abstract.tcl``). The top's case
analysis then disables the arcs in func and bist, and shift and capture time
them as before. Without the condition the top timed the hop from
``u_part0/scan_out[7]`` into ``u_axi_regs/write_data[7]_reg/SI`` in func, a
path that the partition does not have, at -2.8 ps (runs signoff-4 and
views-1).

Flow
----

.. list-table:: Scan steps of the flow
   :header-rows: 1

   * - Step
     - Script
     - Reads
     - Writes
   * - Scan flops
     - ``flow/scan_flops.tcl``, in the floorplan stage
     - synthesized netlist
     - ``SDFHx1`` flops with ``SI`` tied low
   * - Partition chains
     - ``flow/scan_stitch_partition.tcl``
     - ``build/csi_partition/place.odb``
     - ``scan.odb``, ``scan.v``
   * - Partition chain file
     - ``flow/write_chains.tcl``
     - ``build/csi_partition/scan.odb``
     - ``scan_chains.txt``
   * - Top chains
     - ``flow/scan_stitch_top.tcl``
     - ``build/csi_tracker/place.odb``, the partition's chain file
     - ``scan.odb``, ``scan.v``
   * - Top chain file
     - ``flow/write_chains.tcl``
     - ``build/csi_tracker/scan.odb``, the partition's chain file
     - ``scan_chains.txt``

Both stitching scripts end the same way. A BUFx4 goes beside every scan port
that meets anything but a single buffer, since the sign-off command wants a
buffer between each switching port and the logic, and ``repair_design`` then
mends slew and capacitance on the new nets before the clock tree.

The scripts take their input and output from ``SCAN_INPUT``, ``SCAN_OUTPUT``
and ``SCAN_CHAINS`` when these are set. The clock tree stage reads
``scan.odb``, and the partition's abstract is written from the finished
partition, since the abstract must show the scan ports driven. ``write_chains.tcl``
traces the chains through buffers and inverters, so it can be run again on the
final database to write the hand-off file, with ``SCAN_CHAINS`` naming the
same file in both build directories.

Chain file
----------

The chain file is plain text with one record per line and fields separated
by spaces. Lines that begin with ``#`` are comments. The first line says
which script wrote the file and from which database.

.. list-table:: Records of the chain file
   :header-rows: 1

   * - Record
     - Fields
   * - ``design``
     - name of the level
   * - ``chain``
     - chain number, scan input port, scan output port, flops, lockup latches,
       polarity at the scan output (1 when inverted)
   * - ``cell``
     - position from the scan input (from 0), ``flop`` or ``lockup``, clock
       port, hardened block instance or ``-`` for the level's own cells, x and
       y of the cell centre in um, polarity at the cell's output, instance name
   * - ``unchained``
     - clock port, block instance or ``-``, instance name of a scan flop that
       is on no chain

The ``cell`` records of a chain follow its ``chain`` record in shift order.
The polarity of a cell is 1 when the value at its output is the inverse of the
bit that entered at ``scan_in``. Instance names are those of the netlist of
the level (or of the block, when the block column names one), without
Verilog escapes. Coordinates of partition cells in the top file are in the
top's coordinates, after the partition's placement and orientation.

A short extract of a top file, from chain 19 (run route-t3)::

   chain 19 scan_in[19] scan_out[19] 1729 2 1
   cell 0 flop clk - 436.563 77.085 1 u_pmi/u_correlator.square_carry[37]_reg
   cell 1 flop clk - 437.049 76.815 0 u_pmi/u_report.candidate[2]_reg
   ...
   cell 232 lockup clk - 445.257 73.575 0 scan_chain19_lockup
   cell 233 flop clk u_part2 606.339 100.035 1 u_update/v_flat[600]_reg
   ...
   cell 1730 lockup clk u_part2 583.551 136.755 1 scan_segment3_lockup

Checks
------

``scripts/check_scan.py`` reads a chain file and checks the scan targets of
the specification: the number of chains, each chain within 2% of the mean
length, no hop over 30 um between two cells of one level, a lockup latch at
the start of every hop that changes level or clock, each lockup latch on the
clock of the flop before it, each chain ending on a lockup latch, chain k
running through ``u_part<k / 8>``, and every scan flop either on a chain or a
synchronizer stage. It prints a table of the chains and fails on any miss or
any line that it cannot read::

   python3 scripts/check_scan.py build/csi_partition/scan_chains.txt --count 8 --spread 1
   python3 scripts/check_scan.py build/csi_tracker/scan_chains.txt --count 32

``scripts/scan_shift_sim.py`` writes Verilog models of the kit's cells from
their Liberty functions (by Yosys ``read_liberty``), adds its own model of the
``ICGx`` clock gates, whose state table ``read_liberty`` leaves out, and
builds the netlist of a level with ``tests/scan/scan_shift_tb.sv`` in
Verilator. The testbench holds ``scan_en`` and ``test_mode`` high, runs
``clk`` and ``aclk`` together at 100 MHz with ``tck`` held, drives a random
bit into every ``scan_in`` each cycle, and reads every ``scan_out`` just
before the rising edge. Each chain must return every bit exactly its length
in cycles later, inverted when the chain file says so, for 200 cycles after
the chain has filled. The top is simulated with the partition netlist below
it::

   python3 scripts/scan_shift_sim.py --level csi_partition --netlist build/csi_partition/scan.v \
       --chains build/csi_partition/scan_chains.txt --work build/csi_partition/scan_sim
   python3 scripts/scan_shift_sim.py --level csi_tracker --netlist build/csi_tracker/scan.v \
       --netlist build/csi_partition/scan.v --chains build/csi_tracker/scan_chains.txt \
       --work build/csi_tracker/scan_sim

Given the level's STIL file with ``--stil`` in place of the chain file, the
simulation takes the chains, their cells and the shift vector from it, so the
file that goes to the tester is the one simulated. It then also compares every
scan flop of the file in the last 32 vectors. Flop k from ``scan_in`` must
hold the bit shifted in k + 1 vectors earlier, inverted by the file's marks up
to it, so a cell out of place or a wrong mark fails the chain. With both
``--stil`` and ``--chains`` the two files must also agree chain by chain and
cell by cell.

``tests/scan/test_check_scan.py`` runs the check on a generated chain file
and on copies that break one rule each, and the scan enable check on a small
netlist and on copies of it with one ``SE`` pin moved off the tree.
``tests/scan/test_scan_shift_sim.py`` runs the simulation on a level's chain
file and on copies that misstate one chain's length or polarity, and, given
``--stil``, on the STIL file and on copies with two cells swapped or one mark
flipped. ``tests/scan/test_write_stil.py`` writes a STIL file from a small
chain file, reads it back, and feeds the writer broken chain files. Each
broken copy must fail.

Scan enable
-----------

The func and bist constraints declare the setup paths into the ``SI`` pins
false within one clock (Timing constraints, Exceptions). That holds only if
every scan flop's ``SE`` follows ``scan_en``, which both modes hold low. The
repair steps of the flow buffer the ``scan_en`` net like any other, so the
check reads the final netlist of each level rather than the stitched one.

``scripts/check_scan_enable.py`` reads a level's Verilog netlist and the
kit's Liberty files, for the pin directions, and walks back from the ``SE``
pin of every ``SDFH`` cell to its driver, and on from there. Only buffers
(``BUFx*`` and ``HB*``) and inverters (``INVx*`` and ``CKINVDCx*``) may stand
on the way, and inverters only in pairs. The walk must end at the level's own
``scan_en`` port, so the partition's netlist is checked from its
``scan_en`` pin. At the top, the ``scan_en`` pins of the four partitions are
walked the same way, which closes the path from the top's port to every
partition flop. The check fails, naming the instance, on an ``SE`` pin that
is unconnected, tied to a constant or a tie cell, driven by any other cell or
port, or on a net with no driver or two. A cell without a Liberty view fails
too, so the top needs the partition's view::

   python3 scripts/check_scan.py build/csi_partition/scan_chains.txt --count 8 --spread 1 \
       --netlist build/csi_partition/final.v
   python3 scripts/check_scan.py build/csi_tracker/scan_chains.txt --count 32 \
       --netlist build/csi_tracker/final.v --liberty build/csi_partition/csi_partition_TT.lib

With ``--netlist``, the chain check also requires the netlist to have as many
scan flops as the chain file lists for the level's own cells, chained and
unchained. ``make check-scan-final`` runs both commands in the last group of
``make signoff``.

STIL file
---------

``scripts/write_stil.py`` writes a level's chains and shift protocol in IEEE
1450 STIL for the test engineer, from the chain file and the final netlist,
whose ports it lists::

   python3 scripts/write_stil.py build/csi_tracker/scan_chains.txt \
       --netlist build/csi_tracker/final.v --output csi_tracker.stil

The file holds the ``Signals`` of every port, ``SignalGroups`` for the scan
clocks, scan inputs and outputs and the inputs held in test, the shift's
``WaveformTable``, one ``ScanChain`` per chain, the ``load_unload`` procedure
and the ``test_setup`` macro. It has no patterns, which come from the ATPG
tool. Its first lines name the script and the chain file it came from.

Each ``ScanChain`` gives the chain's ``ScanLength`` in flops, its
``ScanIn`` and ``ScanOut`` ports, its ``ScanInversion`` from the chain file
and its ``ScanMasterClock`` ports. ``ScanCells`` lists the flops from
``scan_in`` to ``scan_out``. A partition's flops in the top's file carry the
partition's instance name and a slash (``u_part2/u_update/v_flat[600]_reg``).
A ``!`` before a flop means that the value it holds is inverted against the
flop before it, or against ``scan_in`` for the first. Since ``SDFHx1`` only
has ``QN``, every flop after the first carries one. Lockup latches add no
shift cycle, so they are not scan cells. They stand as comments
(``// lockup latch scan_chain19_lockup on clk``) where they sit in the
chain, which the reader in ``write_stil.py`` picks up.

The shift vector is 10 ns long and pulses ``clk`` and ``aclk`` with the same
waveform, as the shift mode constraints have them. Those constraints give the
tester 3 ns after each rising edge to change an input and want outputs to be
read no sooner than 7 ns after it. A pulse inside a 10 ns vector with a 50%
duty cycle would leave at least 5 ns between the previous rising edge and the
inputs, so the rising edge is placed late in the vector and the clock falls
in the next one.

.. list-table:: Shift vector
   :header-rows: 1

   * - Event
     - Time
     - Against the previous rising edge
   * - Inputs forced
     - 0 ns
     - 2 ns, inside the 3 ns input budget
   * - ``clk`` and ``aclk`` fall
     - 3 ns
     - 5 ns, half the period
   * - Outputs strobed
     - 7 ns
     - 9 ns, 2 ns after outputs are valid and 1 ns before the next edge
   * - ``clk`` and ``aclk`` rise
     - 8 ns
     - 10 ns

A vector with the clocks at 0 still has the fall at 3 ns, so the last pulse of
a shift is 5 ns wide as well. At the strobe the clocks are low, so the last
lockup latch of each chain is transparent and ``scan_out`` shows the last
flop.

.. list-table:: Inputs in test
   :header-rows: 1

   * - Port
     - ``test_setup``
     - ``load_unload``
     - Reason
   * - ``test_mode``
     - 1
     - 1
     - Test mode, which opens the ``scan_out`` gates
   * - ``scan_en``
     - 0
     - 1
     - Shift in ``load_unload`` only
   * - ``rst_n``, ``aresetn``
     - 1
     - 1
     - Released. In test mode they reach the logic without their
       synchronizers.
   * - ``trst_n``
     - 0
     - 0
     - Holds the TAP, which is not scanned, in Test-Logic-Reset
   * - ``tck``
     - 0
     - 0
     - Held, as the shift and capture constraints assume
   * - ``clk``, ``aclk``
     - 0
     - pulsed
     - Scan clocks
   * - ``scan_in``
     - 0
     - chain data
     -
   * - every other input
     - 0
     - 0
     - Not used in the shift

The partition's file has the same setup for the ports it has (``clk``,
``rst_n``, ``scan_en``, ``test_mode``). The shift simulation reads the
vector and the held values of ``load_unload`` from the file and fails when a
held value differs from what its testbench applies.

Results
-------

The figures below come from ``make signoff`` of run signoff-6, start 17
(commit e24a99d, the layout of release 1.1 on the RTL before the repairs of
issue 27; on the repaired design's layout run signoff-9 had 32 chains of
1,728 to 1,748 flops, 73 lockup latches, a longest hop of 27.9 um and
55,844 scan cells flushed): the chain check and the SE check on each level's final
netlist and chain file (``make check-scan-final``), and the shift
simulation from the STIL file that the hand-off delivers, on the top's final
netlist with four copies of the partition's netlist below it
(``make scan-sim-final-top``) and on the partition's own
(``make scan-sim-final-partition``). Start 16 gave the same figures: the
scan stages of both levels ran in earlier starts and were reused by both.

.. list-table:: Scan results
   :header-rows: 1

   * - Item
     - Target
     - Partition (run signoff-6)
     - Top (run signoff-6)
   * - Scan flops
     -
     - 11,970
     - 7,531 and 4 x 11,970
   * - Scan flops off the chains
     - none
     - none
     - none (the synchronizers' first stages are plain flops)
   * - Chain lengths
     - within 2% of the mean
     - 1,496 to 1,497 (0.05%)
     - 1,712 to 1,737 (1.13%)
   * - Longest hop
     - 30 um
     - 27.0 um
     - 28.0 um
   * - Lockup latches
     -
     - 8
     - 69 (37 in the top: 32 at the ends of the top segments, 4 at the
       ends of tails and 1 at a clock change; 32 at the ends of the
       partition segments, 8 in each copy)
   * - Tails
     -
     -
     - 4
   * - ``SE`` pins reaching ``scan_en`` through buffers only
     - every scan flop
     - 11,970 of 11,970, 2 to 7 cells deep
     - 7,531 of 7,531, 5 to 24 cells deep, and the 4 partitions'
       ``scan_en`` pins, 5 to 15 deep
   * - Shift simulation from the STIL file
     - every chain flushes, every flop in place
     - 8 of 8, every one of 11,970 flops in place
     - 32 of 32, 55,411 flops compared, 0 wrong
