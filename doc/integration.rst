Integration notes
=================

These notes are for the modem integration owner. They cover what the SoC
must provide around the tracker and how the production test features are
used. The ports and registers themselves are in the interface description.

Placement in the SoC
--------------------

The tracker is a strip of about 5:1 between the channel estimator (north)
and the CSI report encoder (south). The four ingest streams leave the
estimator above their own partitions, the report stream and ``clk`` enter at
the centre of the south edge, and AXI, the TAP and the scan ports are on the
west edge. Signals use M1 to M7 inside the block; M8 and M9 carry only power,
and the block expects supply bumps on a 50 um pitch over its whole area.

Clocks and resets
-----------------

``aclk`` must be ``clk`` divided by two at the SoC clock generator, with its
rising edges aligned to every second rising edge of ``clk``. The block times
the two as one synchronous system and has no synchronizer between them, so a
phase error between them at the block's ports eats directly into the setup
margin of the register paths. ``tck`` is asynchronous and must not exceed
50 MHz.

The three resets are independent. Hold ``rst_n`` low for at least 8 ``clk``
cycles, ``aresetn`` for at least 4 ``aclk`` cycles and ``trst_n`` for at
least 2 ``tck`` cycles. The usual power-on order is all three together, then
the AXI configuration, then traffic. If the estimator cannot be reset with
``rst_n``, the tracker realigns itself: the interrupted slot shows up as one
length error in ``STATUS`` and the next slot is processed normally.

Configuration
-------------

A carrier is configured by its ``CFG`` register: enable, rank, Oja step,
bandwidth-part offset and size. The value in effect when a slot's first beat
is accepted holds for the whole slot, so software can change a carrier's
rank or bandwidth part at any time. To be sure a change applies to a given
slot, the write must complete at least 16 ``clk`` cycles before that slot's
first beat. The report header carries the rank that each slot was computed
at. ``HYSTERESIS`` sets how much better a new precoder must be, in wideband
metric, before the report leaves the previous one; zero turns hysteresis off.

A step of 2 to 4 suits slowly varying channels. A larger step forgets the
previous slot's subspace more slowly.

Memory BIST
-----------

BIST runs from the TAP at full speed on ``clk``, in functional clocking:

1. Scan ``BIST_CTRL`` with ``RUN`` = 0, then with ``RUN`` = 1 and the wanted
   ``SKIP`` (normally 0). The launch stops every tracker.
2. Poll ``BIST_STATUS`` until ``DONE`` is 1 (about 5,150 ``clk`` cycles, or
   6 us). ``FAIL`` and the per-memory flags give the result, and bits 31:16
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

Scan
----

The block has 32 scan chains of balanced length, from ``scan_in[k]`` to
``scan_out[k]``, with ``scan_en`` as the shift enable and ``test_mode`` held
high for the whole test. Shift and capture run at up to 100 MHz on ``clk``
and ``aclk`` together, with ``tck`` held. ``scan_out`` is gated by
``test_mode`` and is low in functional use. The chains, their lengths and
their inversions (the scan flops have inverting outputs) are listed in the
hand-off chain file.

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
       that they source
     - ``constraints/``
   * - Scan chains
     - ``NAME_chains.txt``
     - the scan stage
   * - Flop clock latency after the ``clk`` pin
     - ``NAME_SS_clock.txt``, ``NAME_FF_clock.txt`` (and ``_TT`` for the partition)
     - the session of each timing view

The clock latency files give the late and early latency of the level's flops
after its ``clk`` pin, which the top's clock correction balances against.
Note that the partition's view is pessimistic on the ``scan_out`` pins, which
a lockup latch drives: it gives the ``clk`` to ``scan_out[7]`` arc 552 ps at
SS, while flat timing of the same hop into the top finds 175 ps or more to
spare (run signoff-4). Timing at the top with the views alone therefore reads
those hops tighter than they are.

The SRAM timing in those views comes from typical-only macro models and is
an estimate. The top's constraints take each port budget from the mean clock
arrival at the registers with ``at_mean_arrival``, a procedure of the
sign-off tools, so a timer without it needs that arrival set by hand.
