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
     - A BIST run in progress, which completes. Its status can be read
       after the next ``BIST_CTRL`` write.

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
``rst_n``, ``BIST_STATUS.DONE`` reads 0 until the next run ends.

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

Stream N feeds carrier N. The stream may have gaps, and ``ingestN_ready`` may
fall at any time. A slot is a sequence of beats ending with ``ingestN_last``.
Its beats are ordered by PRB, then by receive antenna (0 to 3), and each
snapshot (one PRB on one antenna) is three beats. A snapshot holds the
channel of the eight CSI-RS ports as eight complex values of 24 bits, port p
in bits ``24p+23:24p`` of the 192-bit word ``{beat2, beat1, beat0}``, where
beat0 is sent first. Each complex value has the in-phase part in its bits
11:0 and the quadrature part in its bits 23:12, both two's complement.

A slot has exactly ``12 * BWP_SIZE`` beats. The configuration of a slot
(``CFG``, below) is taken when its first beat is accepted. The write that
changes it applies to a slot if its write response came at least 16 ``clk``
cycles before that slot's first beat was accepted, and to a later slot if it
came after; in between either is possible.

Length errors. A slot whose ``ingestN_last`` comes before its
``12 * BWP_SIZE`` th beat is completed with zero beats, and a slot that
reaches that count without ``ingestN_last`` is ended there (its record is
due from that beat on), after which beats are discarded up to and including
the next ``ingestN_last``. Both set
``LENGTH_ERROR`` in the carrier's status. A slot taken while the carrier is
disabled, or with an invalid configuration (``BWP_SIZE`` of zero, or
``BWP_OFFSET + BWP_SIZE`` over 304), is discarded up to its
``ingestN_last``; the invalid case sets ``CONFIG_ERROR``.

A BIST launch empties the ingest buffers. Beats that arrive after it for a
slot that had started before it are discarded up to the slot's
``ingestN_last``.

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
``report_last`` unchanged, until the word is accepted. The tracker can send
one word per cycle. Low ``report_ready`` stalls the PMI search, which in
turn stalls the partitions and then the ingest streams, and nothing is
lost.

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
the bit set. Reserved bits read as zero.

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
       clear); 8 ``IN_SLOT`` (read only)
   * - 0x018 + 0x20 N
     - ``PERF`` of carrier N
     - RO, write clears
     - 0
     - 11:0 ``SUBBAND_CYCLES``, longest interval in ``clk`` cycles between
       the store write-backs of consecutive subbands, saturating; 23:16
       ``ORTHO_CYCLES``, longest time from the update's last result of a
       subband to its last normalized column written to the store,
       saturating. Any write clears both.
   * - 0x01C + 0x20 N
     - ``SLOTS`` of carrier N
     - RO
     - 0
     - 15:0 slots completed since ``rst_n`` or a BIST run

Status and performance fields are in the ``clk`` domain and are cleared by
``rst_n``; ``aresetn`` does not clear them. Reads of them are exact, because
``aclk`` and ``clk`` are synchronous.

TAP (west edge)
---------------

Ports ``tck``, ``tms``, ``tdi``, ``tdo`` and ``trst_n``. ``tdi`` and ``tms``
are sampled on the rising edge of ``tck``; ``tdo`` changes on the falling
edge and is driven low outside the Shift-IR and Shift-DR states. The
controller is the standard 16-state machine. The instruction register is 4
bits and captures 4'b0101.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - 4'b0001
     - 32 bits, 0x1C5A_0001 (version 1, part 0xC5A0, manufacturer field
       zero until the integrator assigns it, bit 0 set)
   * - ``BIST_CTRL``
     - 4'b1000
     - 13 bits, read and write
   * - ``BIST_STATUS``
     - 4'b1001
     - 32 bits, read only
   * - ``BIST_DIAG``
     - 4'b1010
     - 155 bits, read only
   * - ``BYPASS``
     - 4'b1111 and every other code
     - 1 bit

Data registers shift least significant bit first: the bit nearest ``tdo``
is bit 0.

``BIST_CTRL``: bit 0 ``RUN`` (the BIST request, a level), bits 4:1
``MEMORY`` (0 to 13, the memory whose diagnosis ``BIST_DIAG`` shows), bits
12:5 ``SKIP`` (the number of failing reads of each memory to pass over before
the one that is recorded). Capture-DR loads its present value. BIST is
launched when ``RUN`` is 1 and was seen 0 since the ``clk`` side's reset or
its last launch, so a rerun writes 0 and then 1. ``SKIP`` is taken at launch.

``BIST_STATUS``: bit 0 ``DONE``, bit 1 ``FAIL`` (any memory), bits 15:2 the
fail flag of memory 0 to 13, bits 31:16 the number of ``clk`` cycles from
the synchronized launch to the last engine's done (saturating). Bits 31:1
are meaningful once ``DONE`` is 1. ``DONE`` falls at a launch.

``BIST_DIAG``: bits 149:0 the diagnosis of the memory selected by
``MEMORY``, bits 153:150 that memory's number, and bit 154 ``VALID``. The
diagnosis is fetched from the ``clk`` side after every Update-DR of
``BIST_CTRL`` and whenever ``DONE`` rises, by a four-phase handshake, and
``VALID`` is set when the fetch has completed (within 40 ``tck`` cycles at
50 MHz). ``VALID`` falls at the next Update-DR of ``BIST_CTRL``.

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

Memory numbers: memory ``3p`` is the ingest buffer of partition p,
``3p + 1`` its bank 0 and ``3p + 2`` its bank 1 (p = 0 to 3), 12 is
``u_metric0`` and 13 is ``u_metric1``.

Memory BIST
-----------

All 14 memories are tested at once with March C-, first with the solid
background and then with the checkerboard background. The elements are
numbered 0 to 5: ⇕(w0), ⇑(r0, w1), ⇑(r1, w0), ⇓(r0, w1), ⇓(r1, w0),
⇕(r0), where the elements marked ⇕ run in ascending address order. Each operation takes one ``clk`` cycle, so a 256-word memory takes
2 x 10 x 256 = 5,120 cycles. The solid background writes all zeros as "0"
and all ones as "1". The checkerboard writes 0x5555_5555_5555_5555 as "0" at
even addresses and 0xAAAA_AAAA_AAAA_AAAA at odd addresses, and the
complement as "1". The recorded failing read is the (``SKIP`` + 1)th
failing read of that memory, in the order of the test.

A launch stops every tracker: the ingest buffers are emptied, ``ingestN_ready``
and ``report_valid`` stay low until every engine is done, and afterwards
every subband counts as unwritten, the PMI search's beam history and slot
counts are cleared, and normal operation resumes. The memories then hold
test patterns, which are never read as data.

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
