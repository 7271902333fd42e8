Interface of the CSI tracker
============================

The tracker (module ``csi_tracker``) is seen by the SoC through four ingest
streams on its north edge, one report stream on its south edge, an AXI4-Lite
slave and an IEEE 1149.1 TAP on its west edge, and the scan ports. This page
gives everything that can be observed at those ports and registers. The
arithmetic behind the report contents is in the specification (sections
"Partition arithmetic" and "PMI search").

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Main clock, 850 MHz (1.176 ns). Enters at the south edge centre.
   * - ``rst_n``
     - in
     - Reset of the ``clk`` domain, active low. Asserted asynchronously,
       released through a two-flop synchronizer.
   * - ``aclk``
     - in
     - AXI clock, 425 MHz. ``clk`` divided by two outside the block, rising
       edges aligned with every second ``clk`` rising edge.
   * - ``aresetn``
     - in
     - Reset of the ``aclk`` domain, active low, asserted asynchronously and
       released through a two-flop synchronizer.
   * - ``tck``
     - in
     - TAP clock, up to 50 MHz, asynchronous to ``clk`` and ``aclk``.
   * - ``trst_n``
     - in
     - TAP reset, active low, asynchronous.

Each reset acts on its own domain only.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
     - What it leaves alone
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Every partition (ingest buffer, slot state, working subspace, every
       subband marked unwritten, status and performance counters), the PMI
       search (beam history, wideband sums), the report unit, the BIST
       engines and the ``clk`` side of the BIST controller. A BIST run in
       progress is abandoned and its status reads "not done".
     - Registers (``aclk``), the TAP and its BIST request (``tck``).
   * - ``aresetn``
     - 4 ``aclk`` cycles
     - Every AXI register to its reset value, so every carrier is disabled
       from its next slot. An AXI transfer in progress is dropped.
     - Slots in progress, which finish with the configuration they took.
   * - ``trst_n``
     - 2 ``tck`` cycles
     - The TAP controller (Test-Logic-Reset, IDCODE selected) and
       ``BIST_CTRL`` (so the BIST request is withdrawn).
     - A BIST run in progress, which completes. ``BIST_STATUS`` shows its
       result without a new ``BIST_CTRL`` write.

No reset alone ever launches BIST: the ``clk`` side launches only on a
request that it has seen low since its own reset or its last launch.

While ``rst_n`` is low, every ``ingestN_ready`` is low and ``report_valid``
is low. Both fall within three ``clk`` cycles of ``rst_n`` falling, and a
beat accepted in those cycles is discarded. ``ingestN_ready`` rises no
earlier than the second and no later than the twentieth ``clk`` cycle after
``rst_n`` rises. ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
``s_axi_bvalid`` and ``s_axi_rvalid`` fall within two ``aclk`` cycles of
``aresetn`` falling and stay low while it is low, and the first transfer
after ``aresetn`` rises is accepted within eight ``aclk`` cycles. After
``rst_n``, ``BIST_STATUS.DONE`` reads 0 until the next run ends, from the
fourth ``tck`` edge on, since ``DONE`` crosses a two-flop synchronizer and
is then taken together with the status.

``aclk`` may stop, held low, between AXI transfers. Nothing in the ``clk``
domain waits for it: the tracker keeps setting the status bits and counting
slots, and ``rst_n`` clears them, with ``aclk`` stopped.

After ``rst_n`` the first accepted beat of each stream starts a slot. If the
estimator was in the middle of a slot, that slot is seen as a length error
(below) and the stream is aligned again at its next ``ingestN_last``.

Ingest streams (north edge)
---------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ingestN_valid`` (N = 0 to 3)
     - in
     - Beat valid.
   * - ``ingestN_ready``
     - out
     - Beat accepted when ``valid`` and ``ready`` are both high at a rising
       ``clk`` edge.
   * - ``ingestN_data[63:0]``
     - in
     - Beat data.
   * - ``ingestN_last``
     - in
     - Last beat of a slot.

Stream N feeds carrier N. The stream may have gaps, ``ingestN_ready`` may
fall at any time, and ``ingestN_valid`` may fall, and the data change, before
a beat is accepted. A slot is a sequence of beats ending with ``ingestN_last``.
Its beats are ordered by PRB, then by receive antenna (0 to 3), and each
snapshot (one PRB on one antenna) is three beats. A snapshot holds the
channel of the eight CSI-RS ports as eight complex values of 24 bits, port p
in bits ``24p+23:24p`` of the 192-bit word ``{beat2, beat1, beat0}``, where
beat0 is sent first. Each complex value has the in-phase part in its bits
11:0 and the quadrature part in its bits 23:12, both two's complement.

A slot has exactly ``12 * BWP_SIZE`` beats. The configuration of a slot
(``CFG``, below) is taken when the port accepts its first beat, however long
the tracker then holds the beat before processing it. The write that
changes it applies to a slot if its ``bvalid`` rose at least 16 ``clk``
cycles before that slot's first beat was accepted, and to a later slot if it
rose after; in between either is possible.

Length errors. A slot whose ``ingestN_last`` comes before its
``12 * BWP_SIZE`` th beat is completed with zero beats, and a slot that
reaches that count without ``ingestN_last`` is ended there (its record is
due from that beat on), after which beats are discarded up to and including
the next ``ingestN_last``. Both set
``LENGTH_ERROR`` in the carrier's status. A slot taken while the carrier is
disabled, or with an invalid configuration (``BWP_SIZE`` of zero, or
``BWP_OFFSET + BWP_SIZE`` over 304), is discarded up to its
``ingestN_last``; an invalid slot of an enabled carrier sets
``CONFIG_ERROR``. The checks also act at the port: ``IN_SLOT`` changes one
``clk`` cycle after the port accepts a slot's first or last beat, and
``LENGTH_ERROR`` or ``CONFIG_ERROR`` is set two ``clk`` cycles after the
port accepts the beat that shows the error (the first beat of an invalid
slot, an early ``ingestN_last``, or the ``12 * BWP_SIZE`` th beat of an
over-long slot).

A BIST launch drops every slot whose first beat was accepted before
``ingestN_ready`` fell for the launch and whose record had not started
(section "Memory BIST"). Beats of such a slot accepted after the run are
discarded up to its ``ingestN_last``.

Report stream (south edge)
--------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``report_valid``
     - out
     - Word valid.
   * - ``report_ready``
     - in
     - Word accepted when ``valid`` and ``ready`` are both high at a rising
       ``clk`` edge.
   * - ``report_data[63:0]``
     - out
     - Report word.
   * - ``report_last``
     - out
     - Last word of a record.

Once ``report_valid`` is high it stays high, with ``report_data`` and
``report_last`` unchanged, until the word is accepted. Each eigenvalue word
is sent only after its metric-memory read returns, so a record's words leave
at most one every five ``clk`` cycles, and word 1 waits for the best-i2 reads
of every subband. Low ``report_ready`` stalls the PMI search, which in turn
stalls the partitions and then the ingest streams, and nothing is lost.

One record is sent per enabled carrier and slot, as ``K + 2`` words, where K
is the slot's subband count. Records are never interleaved. Records of one
carrier come in slot order; the order between carriers is free.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0 (header)
     - 1:0
     - Carrier (0 to 3)
   * -
     - 17:2
     - Slot count of this carrier, from 0 after ``rst_n`` or a BIST run,
       wrapping at 65,536
   * -
     - 19:18
     - Rank minus one, as the slot was computed (not the register's value)
   * -
     - 23:20
     - i1,1 (0 to 15)
   * -
     - 25:24
     - i1,3 (0 to 3 at rank 2, 0 to 2 at ranks 3 and 4, 0 at rank 1)
   * -
     - 30:26
     - Subband count K (1 to 19)
   * -
     - 31
     - Set when the previous report's beams were kept by hysteresis
   * -
     - 63:32
     - Zero
   * - 1 (i2)
     - 2k+1:2k
     - i2 of subband k, for k below K; zero above
   * - 2 + k (k = 0 to K-1)
     - 16j+15:16j
     - Eigenvalue estimate of layer j of subband k (zero for j at or
       above the rank)

``report_last`` is high on word ``K + 1``.

AXI4-Lite slave (west edge)
---------------------------

Ports ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``,
``s_axi_wstrb[3:0]``, ``s_axi_bvalid``, ``s_axi_bready``,
``s_axi_bresp[1:0]``, ``s_axi_arvalid``, ``s_axi_arready``,
``s_axi_araddr[11:0]``, ``s_axi_rvalid``, ``s_axi_rready``,
``s_axi_rdata[31:0]`` and ``s_axi_rresp[1:0]``, all on ``aclk``. The
protection signals are not implemented.

The slave takes one write and one read at a time. A write is accepted when
both ``awvalid`` and ``wvalid`` are high: ``awready`` and ``wready`` then
rise together for one cycle, and ``bvalid`` follows. A read is accepted with
``arready`` for one cycle, and ``rvalid`` follows. Byte strobes are honoured.
Addresses are byte addresses of 32-bit registers; bits 1:0 are ignored. An
address with no register gives ``SLVERR`` (2'b10), writes to it are ignored
and reads return zero. Every other access gives ``OKAY``.

A write and a read accepted in the same ``aclk`` cycle to one address: the
read returns the value from before the write. A read in the cycle in which
the hardware sets a status bit returns the value from before that cycle. A
write of 1 to a status bit in the same cycle as the hardware sets it leaves
the bit set. A read accepted in a later ``aclk`` cycle than a write returns
the written value. Reserved bits read as zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4353_0100
     - Block identifier and version
   * - 0x004
     - ``HYSTERESIS``
     - RW
     - 0
     - 23:0 wideband metric margin by which a new i1 must beat the
       previous report's beams
   * - 0x010 + 0x20 N
     - ``CFG`` of carrier N
     - RW
     - 0
     - 0 ``ENABLE``; 2:1 ``RANK`` minus one; 5:3 ``STEP``; 9:6
       ``BWP_OFFSET``; 24:16 ``BWP_SIZE`` in PRBs
   * - 0x014 + 0x20 N
     - ``STATUS`` of carrier N
     - RW1C
     - 0
     - 0 ``LENGTH_ERROR``; 1 ``CONFIG_ERROR`` (both sticky, write 1 to
       clear); 8 ``IN_SLOT`` (read only), 1 from a slot's first beat to its
       ``ingestN_last``, discarded beats included (disabled and invalid
       slots, and the tail of an over-long slot)
   * - 0x018 + 0x20 N
     - ``PERF`` of carrier N
     - RO, write clears
     - 0
     - 11:0 ``SUBBAND_CYCLES``, longest interval in ``clk`` cycles between
       the store write-backs of consecutive subbands of one slot,
       saturating; 23:16 ``ORTHO_CYCLES``, longest time from the update's
       last result of a subband to its last normalized column written to
       the store, saturating, including any wait for the result port to
       send the previous subband. Any write and a BIST run clear both. An
       interval that ends in the cycle a write clears them is lost, so a
       write never leaves the maximum from before it.
   * - 0x01C + 0x20 N
     - ``SLOTS`` of carrier N
     - RO
     - 0
     - 15:0 slots completed since ``rst_n`` or a BIST run (disabled and
       invalid slots are not counted)

Status and performance fields are in the ``clk`` domain and are cleared by
``rst_n``; ``aresetn`` does not clear them. Reads of them are exact, because
``aclk`` and ``clk`` are synchronous.

TAP (west edge)
---------------

The TAP lets a tester run the memory BIST and read its results with only
``clk``, ``rst_n`` and the five TAP pins. Its controller is the standard
16-state machine of IEEE 1149.1. There is no boundary-scan register.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``tck``
     - in
     - Test clock, up to 50 MHz
   * - ``tms``
     - in
     - Mode select, sampled on the rising edge of ``tck``
   * - ``tdi``
     - in
     - Serial data in, sampled on the rising edge of ``tck``
   * - ``tdo``
     - out
     - Serial data out, changing on the falling edge of ``tck``. It is
       driven low, not left floating, outside Shift-IR and Shift-DR.
   * - ``trst_n``
     - in
     - TAP reset, active low, asynchronous

The instruction register is 4 bits long and captures 4'b0101, so every IR
scan shifts out 1, 0, 1, 0. A new instruction takes effect on the falling
edge of ``tck`` in Update-IR. Test-Logic-Reset and ``trst_n`` select
``IDCODE``. Every register shifts least significant bit first: the n-th bit
shifted, counting from 0, is bit n both on ``tdi`` and on ``tdo``. Bits
shifted into a read-only register are dropped.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - ``tdi`` in shift order
     - Data register
     - Length
     - Access
   * - ``IDCODE``
     - 4'b0001
     - 1000
     - Device identification
     - 32
     - read
   * - ``BIST_CTRL``
     - 4'b1000
     - 0001
     - BIST launch, skip count and memory selection
     - 13
     - read and write
   * - ``BIST_STATUS``
     - 4'b1001
     - 1001
     - BIST result
     - 32
     - read
   * - ``BIST_DIAG``
     - 4'b1010
     - 0101
     - Diagnosis of the selected memory
     - 155
     - read
   * - ``BYPASS``
     - 4'b1111 and every other code
     - 1111
     - Bypass, captures 0
     - 1
     - none

``IDCODE`` reads 0x1C5A_0001.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31:28
     - Version
     - 1
   * - 27:12
     - Part number
     - 0xC5A0
   * - 11:1
     - Manufacturer identity
     - 0, until the integrator assigns one
   * - 0
     - Fixed
     - 1

``BIST_CTRL`` is the only register that is written. Capture-DR loads its
present value, so a write shifts out what was there before, and the falling
edge of ``tck`` in Update-DR loads the new value. Only ``trst_n`` resets it.
Test-Logic-Reset reached through ``tms`` leaves it, and a run, alone.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Description
   * - 0
     - ``RUN``
     - 0
     - BIST request, a level. BIST is launched when ``RUN`` is 1 and the
       ``clk`` side has seen it at 0 since ``rst_n`` or its last launch, so
       a rerun writes 0 and then 1. ``RUN`` written 0 and then 1 during a
       run launches again once that run and its fetch have ended.
   * - 4:1
     - ``MEMORY``
     - 0
     - Memory whose diagnosis ``BIST_DIAG`` shows, 0 to 13 (table below).
       14 and 15 give a diagnosis of zero.
   * - 12:5
     - ``SKIP``
     - 0
     - Failing reads of each memory passed over before the one that is
       recorded. It is passed on at each update made while ``RUN`` reads
       0, so a run uses the value written with its rising ``RUN``. A
       ``SKIP`` written while ``RUN`` stays 1 reads back but is not used.

``BIST_STATUS`` is cleared by ``rst_n``. Bits 31:1 read 0 while ``DONE`` is
0. The TAP keeps its own copy of bits 31:1, taken as ``DONE`` rises, and
reads ``DONE`` from the flag set on the same ``tck`` edge, so a read while
``DONE`` is 1 returns the finished run's status whole, also in the three
``tck`` cycles after ``rst_n`` before ``DONE`` reads 0. The diagnosis
word of ``BIST_DIAG`` is likewise the copy taken as ``VALID`` is set.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 0
     - ``DONE``
     - The last run has ended and its fail flags are collected. Falls at a
       launch.
   * - 1
     - ``FAIL``
     - Some memory had a failing read
   * - 15:2
     - Memory fail flags
     - Bit 2 + m is set when memory m had a failing read
   * - 31:16
     - ``CYCLES``
     - ``clk`` cycles from the launch to the last engine's done, leaving
       out any wait for a record under way, saturating at 65,535

``BIST_DIAG`` holds the diagnosis of one memory, fetched from the ``clk``
side. Its diagnosis bits read 0 while ``VALID`` is 0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 149:0
     - Diagnosis
     - Fields in the next table. Cleared at a launch and by ``rst_n``.
   * - 153:150
     - Memory
     - The ``MEMORY`` value that the diagnosis was fetched for
   * - 154
     - ``VALID``
     - The fetch has completed

.. list-table::
   :header-rows: 1

   * - Diagnosis bits
     - Field
   * - 0
     - Fail flag
   * - 8:1
     - Failing reads, saturating at 255
   * - 72:9
     - Failing-bit vector: the OR of expected XOR read over every failing
       read
   * - 80:73
     - Address of the recorded failing read
   * - 83:81
     - March element of the recorded failing read (0 to 5)
   * - 84
     - Background of the recorded failing read (0 solid, 1 checkerboard)
   * - 148:85
     - Expected XOR read of the recorded failing read
   * - 149
     - A failing read was recorded (the memory had more than ``SKIP``
       failing reads)

.. list-table::
   :header-rows: 1

   * - Memory number
     - Instance
     - Words of 64 bits
   * - 3p (p = 0 to 3)
     - ``u_partP/u_ingest/u_ingest_ram``, the ingest buffer
     - 128
   * - 3p + 1
     - ``u_partP/u_store/u_bank0``
     - 256
   * - 3p + 2
     - ``u_partP/u_store/u_bank1``
     - 256
   * - 12
     - ``u_pmi/u_metric0``
     - 256
   * - 13
     - ``u_pmi/u_metric1``
     - 256

The diagnosis of the memory in ``MEMORY`` is fetched after every Update-DR
of ``BIST_CTRL`` and whenever ``DONE`` rises, by a four-phase handshake.
``VALID`` falls when a fetch is asked for and is set when it completes. A
fetch turns the diagnosis chains of every engine once, which takes 454
``clk`` cycles (0.53 us), so ``VALID`` is set within 40 ``tck`` cycles at
50 MHz of the Update-DR. Fetches are served one at a time, and one asked
for while another is under way, or during a run, waits for it. A launch
that reaches the ``clk`` side during a fetch also waits for the fetch to
end. A tester should check ``VALID`` in every diagnosis it reads and read
again if it is 0.

Memory BIST
-----------

All 14 memories are tested at once with March C-, first with the solid
background and then with the checkerboard background. The elements are
numbered 0 to 5: ⇕(w0), ⇑(r0, w1), ⇑(r1, w0), ⇓(r0, w1), ⇓(r1, w0),
⇕(r0), where the elements marked ⇕ run in ascending address order. Each
operation takes one ``clk`` cycle, so a 256-word memory takes
2 x 10 x 256 = 5,120 cycles and a 128-word memory half of that. The solid
background writes all zeros as "0" and all ones as "1". The checkerboard
writes 0x5555_5555_5555_5555 as "0" at even addresses and
0xAAAA_AAAA_AAAA_AAAA at odd addresses, and the complement as "1".

Each engine counts the failing reads of its memory and ORs their
differences into the failing-bit vector. It records the address, element,
background and difference of one failing read only, the (``SKIP`` + 1)th
in the order of the test. A run with ``SKIP`` 0 therefore records the first
failing read, and a tester that wants the others runs BIST again with
``SKIP`` 1, 2 and so on, up to the count minus one. The count, the vector,
the fail flags and ``CYCLES`` are the same in every run. For example,
memory 7 of the bench's ``bist`` run has bit 60 of address 37 stuck at 1
and bit 3 of address 200 stuck at 0, which give 10 failing reads. With
``SKIP`` 0 it records address 37 in element 1, with ``SKIP`` 1 address 200
in element 2, and with ``SKIP`` 9 address 37 in element 5 with the
checkerboard, the last failing read.

A launch stops every tracker in two steps. As the ``clk`` side takes the
request (the launch), every ``ingestN_ready`` falls, 3 to 4 ``clk`` cycles
after the Update-DR of ``RUN`` = 1 when no diagnosis fetch is under way (the
fourth rising ``clk`` edge after the falling ``tck`` edge, at which a beat
can still be accepted), and stays low until the run ends. The PMI search
then takes no more subband results and starts no new record. A record
already under way is sent whole, each word held on the report port until it
is accepted, and the engines start once the report unit has handed its last
word to the port. While ``report_ready`` holds that record back, the run
waits, and so does ``DONE``. Without a record under way the engines start 9
``clk`` cycles after the request is taken, once ``SKIP`` has been shifted.

At the start of the engines every slot whose first beat was accepted before
``ingestN_ready`` fell, and whose record had not started, is dropped. It
gives no record and is not counted, and its beats accepted after the run are
discarded up to its ``ingestN_last``. Its ``IN_SLOT``, ``LENGTH_ERROR`` and
``CONFIG_ERROR`` follow its beats at the port as usual. ``report_valid``
stays low from the record's last accepted word until the run ends, and
``SLOTS`` reads 0 from the start of the engines. Afterwards every subband
counts as unwritten, the PMI search's beam history and slot counts are
cleared, and normal operation resumes. The memories then hold test
patterns, which are never read as data.

Run time
~~~~~~~~

The bench's ``bist`` run measures 5,135 ``clk`` cycles from the launch to
the last engine's done (``FIGURE bist_cycles 5135``, run signoff-4), which
is 6.04 us at 850 MHz. ``CYCLES`` reads the same on the final netlists, and
it does not depend on the faults or on ``SKIP``. Of the 5,135 cycles,
5,120 are the March C- operations of the 256-word memories. The other 15
shift ``SKIP`` to the engines (8), start them (3), drain the read pipeline
(2) and return their done flags (2). ``DONE`` follows when one turn of the
diagnosis chains has collected the fail flags.

.. list-table::
   :header-rows: 1

   * - Interval
     - ``clk`` cycles
     - Time at 850 MHz
   * - Update-DR of ``RUN`` = 1 to the launch (synchronizer)
     - 2 to 3
     - 3.5 ns at most
   * - Update-DR of ``RUN`` = 1 to ``ingestN_ready`` low (the fourth
       rising ``clk`` edge after the falling ``tck`` edge, at which a beat
       can still be accepted)
     - 3 to 4
     - 4.7 ns at most
   * - Wait for a record under way, if any, with ``report_ready`` high
       (four ``clk`` cycles a best-i2 read and five an eigenvalue word, by
       the report unit's read schedule; longer while the PMI search
       finishes a subband in the same metric memory)
     - about 180 for K = 19
     - about 0.21 us
   * - Wait for a diagnosis fetch under way, if any (also one that
       ``trst_n`` abandoned, which the ``clk`` side finishes)
     - up to 455
     - 0.54 us at most
   * - Launch to the last engine's done (``CYCLES``)
     - 5,135
     - 6.04 us
   * - Last engine's done to ``DONE``
     - 454
     - 0.53 us
   * - Launch to ``DONE``
     - 5,589
     - 6.58 us

The TAP sees ``DONE`` three ``tck`` cycles after it rises. A tester that
writes ``RUN`` = 0 and then ``RUN`` = 1 straight away, as below, meets the
fetch that the first write started, which delays the launch by up to 0.54
us. Waiting 40 ``tck`` cycles between the two writes avoids that.

Running BIST from a tester
~~~~~~~~~~~~~~~~~~~~~~~~~~

BIST needs ``clk`` running, ``rst_n`` released, and ``test_mode`` and
``scan_en`` low. Neither ``aclk`` nor the AXI slave takes part. Every TAP
operation starts and ends in Run-Test/Idle, and ``tms`` follows a fixed
pattern in each.

.. list-table::
   :header-rows: 1

   * - Operation
     - ``tms`` in order
     - ``tck`` cycles
   * - TAP reset
     - 1 1 1 1 1, then 0 (or ``trst_n`` low for two cycles, then 0)
     - 6
   * - IR scan
     - 1 1 0 0, then 0 0 0 1 while the code shifts, then 1 0
     - 10
   * - DR scan of n bits
     - 1 0 0, then n - 1 zeros and a 1 while the bits shift, then 1 0
     - n + 5
   * - Wait
     - 0 in every cycle
     - as given

A full run, with the ``tck`` cycles of each step at 50 MHz:

.. list-table::
   :header-rows: 1

   * - Step
     - TAP operations
     - ``tck`` cycles
   * - Reset
     - TAP reset. ``tms`` alone leaves ``BIST_CTRL`` as it was, which the
       launch's first write takes care of.
     - 6
   * - Launch
     - IR scan of ``BIST_CTRL``. ``BIST_CTRL`` with ``RUN`` 0 and the
       chosen ``SKIP``, then with ``RUN`` 1 and the same ``SKIP``.
     - 10 + 18 + 18 = 46
   * - Poll
     - IR scan of ``BIST_STATUS``, then a wait of 20 and a ``BIST_STATUS``
       scan until ``DONE`` reads 1, about 6.6 us after the launch
     - 10, then 57 per poll
   * - Status
     - The scan that reads ``DONE`` at 1 also gives ``FAIL``, the memory
       fail flags and ``CYCLES``.
     - 0
   * - Diagnosis of one memory
     - IR scan of ``BIST_CTRL``. ``BIST_CTRL`` with ``RUN`` 1, the memory
       in ``MEMORY`` and the same ``SKIP``. A wait of 40. IR scan of
       ``BIST_DIAG`` and a ``BIST_DIAG`` scan, checking ``VALID`` and the
       memory number.
     - 10 + 18 + 40 + 10 + 160 = 238
   * - Diagnosis of every memory
     - The step above for memories 0 to 13
     - 14 x 238 = 3,332
   * - Next failing read
     - Launch again with ``SKIP`` one higher, poll, and read the failing
       memories
     - as above

At 50 MHz a run with ``SKIP`` 0 and the diagnosis of all 14 memories take
about 3,800 ``tck`` cycles, or 76 us. Keeping ``RUN`` at 1 in the
diagnosis writes matters, because a 0 there followed by a 1 would launch
BIST again.

Worked example
~~~~~~~~~~~~~~

Take memory 12 (``u_pmi/u_metric0``) with bit 62 of address 255 stuck
at 0, one of the five faults of the bench's ``bist`` run, and follow the
steps above with ``SKIP`` 0. The block lists every scan from the launch to
the end of the diagnosis read. Each heading gives the ``tck`` cycles of
waiting in Run-Test/Idle before the scan, the cycles of the scan itself,
and how many times it was repeated. TDI and TDO are written in shift
order, the first bit on the left, with spaces between fields. Where a scan
has no TDI line, ``tdi`` is held at 0.

.. code-block:: text

   IR scan, BIST_CTRL                                  0 + 10 tck
      TDI  0001
      TDO  1010
   BIST_CTRL with RUN 0, MEMORY 0, SKIP 0              0 + 18 tck
      TDI  0 0000 00000000
      TDO  0 0000 00000000
   BIST_CTRL with RUN 1, MEMORY 0, SKIP 0 (launch)     0 + 18 tck
      TDI  1 0000 00000000
      TDO  0 0000 00000000
   IR scan, BIST_STATUS                                0 + 10 tck
      TDI  1001
      TDO  1010
   BIST_STATUS, not done                              20 + 37 tck, 6 times
      TDO  0 0 00000000000000 0000000000000000
   BIST_STATUS, done                                  20 + 37 tck
      TDO  1 1 00000000000010 1111000000101000
   IR scan, BIST_CTRL                                  0 + 10 tck
      TDI  0001
      TDO  1010
   BIST_CTRL with RUN 1, MEMORY 12, SKIP 0             0 + 18 tck
      TDI  1 0011 00000000
      TDO  1 0000 00000000
   IR scan, BIST_DIAG                                 40 + 10 tck
      TDI  0101
      TDO  1010
   BIST_DIAG                                           0 + 160 tck
      TDO  1 00100000
           0000000000000000000000000000000000000000000000000000000000000010
           11111111 010 0
           0000000000000000000000000000000000000000000000000000000000000010
           1 0011 1

The seventh poll reads ``BIST_STATUS`` = 0x140F_4003: ``DONE`` and
``FAIL`` set, memory 12's flag alone (bit 14), and ``CYCLES`` 0x140F, which
is 5,135. The write that selects memory 12 shifts out the launch value of
``BIST_CTRL``. The diagnosis decodes as follows.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - TDO in shift order
     - Value
   * - 0
     - Fail flag
     - 1
     - Failed
   * - 8:1
     - Failing reads
     - 00100000
     - 4
   * - 72:9
     - Failing-bit vector
     - 1 in place 62 of 64
     - Bit 62
   * - 80:73
     - Address
     - 11111111
     - 255
   * - 83:81
     - March element
     - 010
     - 2, ⇑(r1, w0)
   * - 84
     - Background
     - 0
     - Solid
   * - 148:85
     - Expected XOR read
     - 1 in place 62 of 64
     - Bit 62 read 0 where 1 was written
   * - 149
     - Recorded
     - 1
     - A failing read was recorded
   * - 153:150
     - Memory
     - 0011
     - 12
   * - 154
     - ``VALID``
     - 1
     - Fetch complete

The diagnosis bits 149:0 are 0x28_0000_0000_0000_0005_FE80_0000_0000_0000_0009,
the word that the model gives for memory 12 in the ``bist`` case. A bit
stuck at 0 fails on every read of "1". At the odd address 255 the
checkerboard's "1" is 0x5555_5555_5555_5555, which has bit 62 set, so the
reads of "1" fail in both backgrounds, in elements 2 and 4 each time. That
makes four failing reads, and the first of them is element 2 reaching the
last address with the solid background.

``scripts/gate_bist_sim.py`` checks this block against the gate-level run
with this fault on the final netlists. The testbench prints every scan's
``tdi`` and ``tdo`` as seen at the pins, and the script compares them, the
cycle counts and the repeats with the block, scan by scan.

Scan ports (west edge)
----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_in[31:0]``
     - in
     - Chain inputs
   * - ``scan_out[31:0]``
     - out
     - Chain outputs, gated by ``test_mode`` so that they are low in
       functional use
   * - ``scan_en``
     - in
     - Shift enable, low in functional use
   * - ``test_mode``
     - in
     - Test mode, low in functional use. In test mode the synchronized
       resets follow ``rst_n`` and ``aresetn`` directly.

The chains themselves are inserted by the flow and are described in the
hand-off chain file.
