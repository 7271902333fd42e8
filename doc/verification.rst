Verification plan
=================

The tracker is verified against a bit-accurate reference model. The model
(``model/csi_model.py``) is written from the specification and the interface
description alone, in plain Python integers, and computes every report word
that the block must send. A generator (``model/gen_cases.py``) builds the
channel data of each test case, runs it through the model and writes both
into ``tests/cases/``. The self-checking testbench drives the ingest streams,
registers and TAP from those files and compares every report word, in
order per carrier, with the model's.

Because the report contents never depend on timing, the model has no notion
of cycles. It follows each carrier's stream slot by slot, and the testbench
is free to vary gaps, backpressure and arbitration without touching the
expected words. Timing figures (subband and orthonormalization cycles, BIST
cycles) are measured by the testbench itself against the specification's
limits.

Reference model
---------------

The model is organised like the hardware, so that a mismatch can be traced
to one unit by calling the same function on the values that the testbench
probes.

.. list-table::
   :header-rows: 1

   * - Function or class
     - What it computes
   * - ``unpack_snapshot(beat0, beat1, beat2)``
     - The eight complex samples of a snapshot, as ``(re, im)`` integers
   * - ``covariance(snapshots)``
     - R, the full Hermitian 8x8 sum of h h^H, exact
   * - ``scale(R)``
     - R' and the subband exponent e
   * - ``update(Rp, Q, rank, step)``
     - V for the columns below the rank (the others are zero)
   * - ``inv_sqrt(n)``
     - The seed and two Newton steps, returning y and the even exponent E
   * - ``orthonormalize(V, rank, step, e)``
     - Gram-Schmidt with the unit-column rule, columns at or above the rank
       set to e_j, and the four coded eigenvalue estimates
   * - ``store_words(Q, eig)``, ``load_words(words)``
     - The 17 words of a subband in store and result-stream order
   * - ``Partition``, ``partition_results(slots)``
     - The ingest length rules, written flags, identity starts and the
       subband split, carried from slot to slot for one carrier
   * - ``beam_correlation(Q, rank)``
     - A(l) and C(l) for the 16 beams
   * - ``candidate_metrics(A, C, rank)``
     - The clamped metric of every candidate of the rank, per i2
   * - ``Carrier``
     - Best i2 per candidate, wideband sums, the choice of i1 with the
       hysteresis mapping, and the report record
   * - ``Tracker``
     - Four partitions and carriers driven from a case's streams, slots and
       events (``Tracker.run``)
   * - ``bist_diagnosis(depth, faults, skip)``
     - The 150-bit diagnosis of one memory after March C- with stuck-at
       faults seen on reads

Matrices are lists indexed ``[row][column]``. Every width in the number
format table is checked where the specification says a value is exact
(R in 32 bits, R' in 18, the squared norm in 48), so an input that broke a
stated width would stop the generator rather than give a silently wrapped
expectation.

Readings of the specification
-----------------------------

A few points are not spelled out in the specification. The model reads them
as follows, and the testbench must agree.

- The slot count in a report header counts the records of that carrier
  since ``rst_n`` or the last BIST run. Disabled slots and slots with an
  invalid configuration send no record and are not counted.
- Only ``ENABLE`` decides whether a slot is "taken disabled". A slot with
  ``ENABLE`` set and an invalid configuration is discarded but does not
  clear the written flags of the next valid slot.
- When the mapped candidate is chosen, header bit 31 is set even if it is
  also the candidate with the largest wideband sum. With ``HYSTERESIS`` at
  zero the bit therefore shows that the previous beams were still the best.
- A long slot ends, and its record is due, at its ``12 * BWP_SIZE`` th beat.
  The excess beats are dropped through the next ``ingestN_last`` and never
  start a slot of their own.
- March C- elements marked ⇕ (0 and 5) run in ascending address order.
  Only the order of failing reads within element 5 depends on this.

Self-check of the model
-----------------------

``tests/unit/test_model.py`` runs under ``python3 -m pytest`` or plain
``python3`` and holds facts worked out by hand:

- the seed table against the twelve values listed in the specification
- the inverse square root of 25 x 2^24 (seed 25705, then 26200 and 26214)
- a column (0.75, 1.0) normalized to (9830, 13107), with its eigenvalue word
  and identity columns above the rank
- orthonormal columns from random snapshots
- samples of 1024u and 256u giving eigenvalue words exactly 16 times apart
- rank 2 with C(l) = 1 and C(l') = 3, where beam l alone prefers n = 0 and
  the pair needs n = 1
- offset 15 with 275 PRBs giving 19 subbands of 1, 16, ..., 16 and 2 PRBs
- the March C- diagnosis of stuck-at-1 at address 37 bit 60 and stuck-at-0
  at address 200 bit 3, with ``SKIP`` of 0, 1 and 10

The script exits with a non-zero status if any check fails.

Case files
----------

``python3 model/gen_cases.py`` rewrites every case directory in a few
seconds. Its seeds are fixed and its channel synthesis uses integer
arithmetic only, so the files are identical on every machine. Each file is a
``$readmemh`` file whose first line is
``// generated by model/gen_cases.py, do not edit``, followed by one
hexadecimal value per line.

.. list-table::
   :header-rows: 1

   * - File
     - Lines
     - Value
   * - ``stream<N>.hex``
     - one per beat of ingest stream N
     - 17 digits: ``{3'b000, last, data[63:0]}``
   * - ``slots<N>.hex``
     - one per slot of stream N, including disabled, short, long and
       invalid slots
     - 8 digits: the ``CFG`` value (bits 24:0) in effect when the slot's
       first beat is accepted. Bit 31 asks for the next slot's ``CFG`` to be
       written about 500 ``clk`` cycles after this slot's first beat
       instead of before the next slot.
   * - ``hysteresis.hex``
     - one
     - 8 digits: ``HYSTERESIS``, written before any traffic
   * - ``report<N>.hex``
     - one per expected report word of carrier N
     - 17 digits: ``{3'b000, report_last, report_data[63:0]}``
   * - ``events.hex``
     - one per event (none after the first line if the case has no events)
     - 34 digits: ``{code[3:0], 4'b0, beats0[23:0] .. beats3[23:0],
       records0[7:0] .. records3[7:0]}``
   * - ``counts.hex``
     - 13
     - 8 digits: beats of streams 0 to 3, slots of 0 to 3, report words of
       0 to 3, number of events

The testbench writes ``CFG`` through AXI whenever the next slot's value
differs from the one in effect, and then waits at least 16 ``clk`` cycles
after the write response before the slot's first beat. At an event it sends
each stream N until exactly ``beatsN`` beats have been accepted since the
start of the file, waits until ``recordsN`` records of carrier N have
arrived (the records of every slot accepted before the event) and at least
200 more cycles have passed, performs the event and resumes all streams.

.. list-table::
   :header-rows: 1

   * - Code
     - Event
     - What the model does
   * - 1
     - ``rst_n`` pulse of the minimum length
     - Clears the carrier's written flags, slot count and beam history. The
       beats of a slot accepted before the reset are lost, and the rest of
       that slot is a new slot with the same ``CFG``, so it is short and
       padded with zeros.
   * - 2
     - BIST run through the TAP, no faults
     - Clears the same state. A slot that had started is discarded through
       its ``ingestN_last`` and gives no record.
   * - 3
     - ``aresetn`` pulse of the minimum length, then ``HYSTERESIS`` and every
       ``CFG`` written again
     - Nothing, because no slot starts while the registers are at reset.

The ``bist`` directory holds ``diag_skip0.hex``, ``diag_skip1.hex`` and
``diag_skip9.hex`` (14 lines each, memory 0 to 13, 38 digits: the 150-bit
diagnosis as in the ``BIST_DIAG`` table with ``SKIP`` 0, 1 and 9) and
``status.hex`` (``BIST_STATUS`` bits 15:0, 4 digits). The faults are those of
the ``bist`` run below.

Cases
-----

Sizes are beats per stream, records per carrier and report words per
carrier. The channels are synthesized from beam or random spatial
signatures with random gains per snapshot and a little noise.

.. list-table::
   :header-rows: 1
   :widths: 14 42 30 14

   * - Case
     - Contents
     - Covers
     - Size
   * - ``workload``
     - Every carrier, two slots of offset 0 and 304 PRBs (19 full subbands),
       rank 4, ``STEP`` 2, four layers of decreasing power whose signatures
       drift a little from slot to slot. ``HYSTERESIS`` 0.
     - Throughput and activity at the peak rate; rank-4 records of 21 words;
       wideband sums over 19 subbands; kept beams
     - 7,296 beats, 2 records, 42 words
   * - ``ranks``
     - Carrier N at rank N + 1, ``STEP`` 0, three slots each of offset 15
       with 275 PRBs (19 subbands, first of one PRB, last of two), offset 0
       with 273 PRBs (18 subbands, last of one PRB) and offset 7 with 20
       PRBs (2 subbands), in a different order per carrier. Type I channels
       with per-subband co-phasing, and the i1 changed in the third slot.
       Every odd subband of the rank-2 carrier has co-phasings of 22.5 and
       -67.5 degrees on its two beams.
     - Partial subbands and their snapshot counts; the codebook search at
       every rank; the rank-2 pair whose best i2 differs from beam l's own
       preference (the generator requires at least one such subband in a
       reported pair and finds 19)
     - 6,816 beats, 3 records, 45 words
   * - ``scale_banks``
     - Carrier 0: two slots of two subbands whose snapshots are the same
       small integer vectors times 1024 and 256. Carrier 1: back-to-back
       slots of 1, 1, 2, 2, 19, 19 and 1 subbands at rank 3. Carrier 2: four
       one-PRB slots (offset 15), then two slots of offset 0 and 17 PRBs.
       Carrier 3: the same sizes the other way round at rank 1. Carriers 2
       and 3 then take four one-PRB slots at rank 1 and four at rank 4, with
       a new channel in every slot.
     - The eigenvalue exponent (the generator checks that every layer's
       words are exactly 16 times apart); the bank collision at the slot
       boundary with an odd subband count and with one subband; one-PRB
       subbands; an update that must wait for its Q load, because the
       previous slot's write-back holds the bank and a stale Q would give
       other words
     - 540 to 8,640 beats, 2 to 14 records
   * - ``rank_change``
     - ``HYSTERESIS`` at its maximum. Carrier 0: ranks 2, 4, 2, 1 over three
       subbands. Carrier 1: a rank-2 slot on beams l and l + 12 that reports
       i1,3 = 3, then rank 4 and rank 2. Carrier 2: ranks 4, 2, 4 in 64-PRB
       slots, the first two with bit 31 so that the next rank is written
       during the slot. Carrier 3: ranks 1, 3, 4, 1 at offset 8.
     - New layers starting from e_j; the rank in the header taken from the
       slot and not the register; the mapping of previous beams to each rank,
       with i1,3 = 3 mapped to 2 at rank 4 (checked by the generator) and no
       mapping from rank 1 to rank 3
     - 1,152 to 2,304 beats, 3 or 4 records
   * - ``errors``
     - Every carrier has 32-PRB slots (2 subbands) and one faulty slot after
       its first. Carrier 0: a short slot whose ``ingestN_last`` comes with
       beat 200, in the middle of a snapshot. Carrier 1: a long slot with 50
       extra beats. Carrier 2: a disabled slot. Carrier 3: a slot of offset
       15 with 290 PRBs and one of size 0.
     - Zero padding, the end of a long slot and its discarded tail, the
       identity start after a disabled slot, invalid configurations giving
       no record (4, 4, 3 and 3 records)
     - 1,282 to 1,586 beats
   * - ``events``
     - Six 32-PRB slots per carrier at rank N + 1. ``rst_n`` with streams at
       beats 484, 576, 384 and 767, BIST at 1018, 1152, 769 and 1068, and
       ``aresetn`` at 1202, 1352, 1536 and 1162. Most of these fall inside a
       slot, some inside a snapshot, and a few on a slot boundary.
     - The remainder of a slot cut by ``rst_n`` (down to one beat), the slot
       discarded after BIST, slot counts from 0 after both, configuration
       kept through ``aresetn``
     - 2,304 beats, 5 or 6 records
   * - ``small``
     - One slot of 16 PRBs per carrier, carrier N at rank N + 1
     - Quick runs (backpressure, resets, first traffic after a reset)
     - 192 beats, 1 record
   * - ``bist``
     - Diagnoses and status for stuck-at-1 at address 37 bit 60 and
       stuck-at-0 at address 200 bit 3 of memory 7, stuck-at-1 at address 5
       bit 0 of memory 0, stuck-at-0 at address 255 bit 62 of memory 12 and
       stuck-at-0 at address 255 bit 63 of memory 13
     - Diagnosis by memory, address and bit, the fail count, the step to
       the second failing read with ``SKIP`` 1, and the tenth and last
       failing read of memory 7 with ``SKIP`` 9. Memory 12 fails only on
       reads of "1", in both backgrounds.
     - 14 diagnoses per skip count

All cases together take about 2 MB.

Testbench runs
--------------

The testbench is selected by ``+test=NAME`` and reads the case of the same
name where there is one. Each run ends with a pass or a fail line, and a run
that cannot read its files fails. The sign-off command takes at most twelve
bench runs, so ``+then=NAME`` chains a second test after every reset is
applied again: ``errors`` then ``cfg_port``, ``events`` then
``bist_launch``, ``resets`` then ``tap_update``, ``axi`` then
``status_clock`` and ``bist`` then ``bist_capture``.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Checks
   * - ``workload``
     - ``workload``
     - Every report word; the ``FIGURE`` lines for subband and
       orthonormalization cycles; the activity for power
   * - ``ranks``
     - ``ranks``
     - Every report word
   * - ``scale_banks``
     - ``scale_banks``
     - Every report word
   * - ``rank_change``
     - ``rank_change``
     - Every report word, with the mid-slot ``CFG`` writes
   * - ``backpressure``
     - ``small`` and others
     - Every report word with random ``report_ready`` and gaps on the
       ingest streams
   * - ``errors``
     - ``errors``
     - Every report word, ``LENGTH_ERROR`` and ``CONFIG_ERROR``
   * - ``events``
     - ``events``
     - Every report word across the three events
   * - ``resets``
     - ``small``
     - Each reset alone and together, mid-traffic, at the minimum length,
       with the BIST request high; no launch from a reset alone; an access
       in the first cycle after each reset
   * - ``axi``
     - none
     - Register map, reset values, ``SLVERR``, strobes, RW1C, a write
       meeting a read on one address, ``SLOTS`` cleared by ``rst_n``, and
       ``ORTHO_CYCLES`` of every carrier while the result port is stalled.
       Reads and writes of 1 to ``STATUS`` are offered from 8 ``aclk``
       cycles before to 15 after the beat that sets ``LENGTH_ERROR``, and
       must meet the same-cycle rules of the interface description.
   * - ``bist``
     - ``bist``
     - ``BIST_STATUS``, ``BIST_DIAG`` of every memory with ``SKIP`` 0 and
       1 and of the failing memories with ``SKIP`` 9, through the TAP with
       the five faults injected; the ``FIGURE`` line for BIST cycles
   * - ``reset_sweep``
     - ``bist``
     - Each reset alone and all three together, at their minimum lengths,
       across the cycles of every transfer between clocks, with the
       ``bist`` run's faults (section "Reset sweeps")
   * - ``bist_capture``
     - ``bist``
     - ``BIST_STATUS`` captured every 5 ``clk`` cycles from 5,600 to 5,700
       cycles after the Update-DR of ``RUN`` = 1, each run started as at
       power-up (``rst_n`` and ``trst_n`` together), so that one capture
       meets the ``tck`` cycle in which ``DONE`` first reads 1. Every
       capture must read 0 or the whole status. ``BIST_DIAG`` is captured
       the same way every 6 cycles from 470 to 620 cycles after an
       Update-DR, the memory changing each time, and ``VALID`` must come
       with the new memory's word.
   * - ``bist_launch``
     - none
     - BIST launched in traffic. A record header held by ``report_ready``
       stays on the port through the launch, and the run waits for it.
       Launches 1,085 to 1,165 cycles after the last beat of a rank-4
       slot, while its results are in transfer, and 1,090 to 1,110 cycles
       after a one-subband slot, near its last result. Four launches at
       random points of four-carrier traffic with records waiting. Each
       launch must take every ``ingestN_ready`` low within 6 cycles of the
       Update-DR, keep it low for the test, offer no new record during it,
       and give the clean status. Afterwards ``SLOTS`` must match the
       records, every slot must give its record and no record may come
       without a slot.
   * - ``cfg_port``
     - none
     - Carrier 3's slots alternate between two ``CFG`` values while
       carriers 0 to 2 and a half-rate ``report_ready`` hold up its ingest.
       The ``CFG`` write for the next slot is offered as the port takes a
       first beat, and carrier 3's records must equal those of a run
       without the race. A second pass alternates ``BWP_SIZE`` as well.
       Under the same load, ``STATUS`` of carrier 3 is read continuously:
       ``IN_SLOT`` must follow the port's first and last beats within 8
       cycles, and ``LENGTH_ERROR`` or ``CONFIG_ERROR`` must be set 8 cycles
       after the port takes the beat that shows the error (short,
       over-long, and a slot taken with ``BWP_SIZE`` 0 whose ``CFG`` is
       made valid at once).
   * - ``tap_update``
     - none
     - ``trst_n`` 4, 6 and 8 ``clk`` cycles after the Update-DR of
       ``RUN`` = 1 must leave a run that completes. ``rst_n`` for 8 cycles,
       released 1, 3 or 5 cycles after that Update-DR, must give no run.
   * - ``status_clock``
     - none
     - ``aclk`` held low while ``rst_n`` clears the error bits, while
       short, over-long and invalid slots set them, and ``aresetn``
       leaving them set. The read and write-of-1 probes of the ``axi`` run
       repeated for ``CONFIG_ERROR``.

The testbench's own description of each run, with its plusargs and any
checks beyond this table, is kept with the testbench.

Reset sweeps
------------

Three kinds of transfer cross between the tracker's clocks. The AXI slave
runs on ``aclk`` and hands the configuration to the ``clk`` side, and its
reads return the status, ``PERF`` and ``SLOTS`` fields of the ``clk`` side.
These are ordinary synchronous paths, but the two sides have their own
resets. The TAP sends the BIST request (``BIST_CTRL.RUN``, a level) to the
``clk`` side through two flops, with the skip count and memory number held
beside it. The ``clk`` side answers with the done flag and the diagnosis
acknowledge through two ``tck`` flops, and the TAP captures the status and
diagnosis words directly while those synchronized flags say that the words
are stable.

The ``reset_sweep`` run cuts each of these transfers with each reset. A
sample starts the transfer, asserts ``rst_n``, ``aresetn`` or ``trst_n``
alone, or all three at the same instant, a given number of ``clk`` periods
after a fixed point of the transfer (its reference), and holds each reset
for exactly its minimum length from the interface description (8 ``clk``, 4
``aclk`` and 2 ``tck`` cycles). The reset goes low between a ``clk`` falling
edge and the next rising edge, clear of the ``tck`` edges, and ``tms`` is high
when ``trst_n`` rises. Each sample starts from a state drawn from the run's
seed: random ``HYSTERESIS`` and ``CFG`` contents, a random skip count and
memory number in ``BIST_CTRL``, and a random wait that moves the ``clk``
edges against ``tck``. For ``rst_n`` in the AXI transfers, a short slot is
in flight and its ``LENGTH_ERROR`` is set, so that the reset has work to
cut and bits to clear. The run injects the five faults of the ``bist`` run,
so every BIST status and most diagnoses are non-zero and each memory's
diagnosis differs.

.. list-table::
   :header-rows: 1
   :widths: 20 26 12 42

   * - Transfer
     - Reference (offset 0)
     - Offsets
     - Where the transfer's steps fall
   * - AXI write and read
     - The ``aclk`` tick before the access is offered
     - 0 to 15
     - Offered at 2, ``awready`` or ``arready`` at 2.5, the register
       written or read at 4.5, the response at 6.5 and taken at 8.5. A
       ``PERF`` clear reaches the ``clk`` side at 7.5.
   * - BIST request
     - The ``tck`` edge that enters Update-DR of a ``BIST_CTRL`` write
       with ``RUN`` high
     - -10 to 36
     - ``RUN`` rises at 17, passes the two flops at 17.8 and 18.8 and
       launches at 19.8. The skip count is shifted in and the engines start
       at 28.8. The fetch that the same update asks for crosses at 34 to
       35.8.
   * - Done flag and the fetch it starts
     - The cycle in which every ``ingestN_ready`` rises at the end of the
       engines' run
     - 0 to 1,100
     - The chains turn to collect the fail flags until 452.5, where
       ``DONE`` rises and then passes the ``tck`` flops by 473. The fetch
       that it starts runs from 541 to 997.5, ``VALID`` is set at 1,034
       and the handshake is at rest at 1,068.
   * - Diagnosis fetch
     - The Update-DR edge of a ``BIST_CTRL`` write with ``RUN`` low
     - 0 to 600
     - The request crosses at 34 to 35.3, the chains turn until 490.3,
       ``VALID`` is set at 527 and the handshake is at rest at 561.
   * - ``BIST_STATUS`` capture
     - The ``tck`` edge of Capture-DR
     - -60 to 6
     - ``rst_n`` clears the status in the ``clk`` cycle after it falls,
       and the TAP's synchronized ``DONE`` follows two ``tck`` edges
       later, up to 34 periods.

The positions in the last column were read in a scratch build with probes on
the synchronizers, with a reset that leaves the transfer alone (``trst_n``
for the AXI transfers, ``aresetn`` for the others).

After each reset the run checks these points:

- Every register reads what a model of the resets expects. ``aresetn``
  clears ``HYSTERESIS`` and ``CFG``, and ``rst_n`` clears ``STATUS``,
  ``PERF`` and ``SLOTS``. A write that ``aresetn`` cut after its address
  was taken may read as written or not.
- An AXI access cut by ``rst_n`` or ``trst_n`` completes with ``OKAY``, and
  a read returns the register's value, or zero for a field that ``rst_n``
  cleared. A write offered in the first tick after ``aresetn`` is taken
  within eight ``aclk`` cycles.
- The first access after ``trst_n`` reads ``IDCODE`` from
  Test-Logic-Reset.
- A ``BIST_STATUS`` read with ``DONE`` set returns the case's whole status
  and the cycle count of the run's first BIST run. ``DONE`` reads 0 after
  ``rst_n`` and keeps its value after the other resets.
- A diagnosis read has ``VALID``, the memory number and the case's 150
  bits, or zero once ``rst_n`` has cleared the engines.
- No BIST run starts unless the rule below allows it. Launches are watched
  at the ingest ports, where a launch takes every ``ingestN_ready`` low.
- The next full transfer of the same kind completes. This is a register
  write read back, a BIST run with its status (and the diagnosis fetched
  at ``DONE``), or a diagnosis fetch of another memory.

``RUN`` rises at the falling ``tck`` edge in Update-DR (offset 8.5), as
IEEE 1149.1 has it, but the sweep accepts a rise as late as the rising edge
that leaves the state (offset 17). A launch must follow the ``RUN`` write when
the reset is ``aresetn``, when ``rst_n`` is asserted at offset -6 or less
(it has then ended 5 periods or more before offset 8.5), and when
``trst_n`` comes at offset 21 or more (``RUN`` has been high for about 4
periods). No launch may follow ``rst_n`` at offset 10 or more, which ends
with ``RUN`` already high, nor ``trst_n`` before Update-DR, nor all three
resets together. Between those offsets either outcome is accepted, and the
run checks the one it sees.

.. list-table:: Transfers by reset, and the runs that sweep them
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Transfer
     - ``rst_n``
     - ``aresetn``
     - ``trst_n``
     - All three
   * - AXI write and read
     - ``reset_sweep``, every offset
     - ``reset_sweep``, every offset
     - ``reset_sweep``, 4 offsets
     - ``reset_sweep``, every offset
   * - BIST request
     - ``reset_sweep``, every second offset from 4 to 22 and 2 more.
       ``handshake``, every offset from 0 to 31.
     - ``reset_sweep``, 1 offset
     - ``reset_sweep``, every second offset from 16 to 22 and 2 more
     - ``reset_sweep``, 2 offsets
   * - Done flag and its fetch
     - ``reset_sweep``, 3 offsets
     - ``reset_sweep``, 1 offset
     - ``reset_sweep``, 2 offsets
     - ``reset_sweep``, 1 offset
   * - Diagnosis fetch
     - ``reset_sweep``, 2 offsets. ``handshake``, 80 offsets, every
       residue of 8 from 0 to 639.
     - ``reset_sweep``, 1 offset
     - ``reset_sweep``, 2 offsets. ``handshake``, 8 ``tck`` steps.
     - ``reset_sweep``, 1 offset
   * - ``BIST_STATUS`` capture
     - ``reset_sweep``, every eighth offset
     - ``reset_sweep``, 1 offset
     - ``reset_sweep``, 1 offset
     - ``reset_sweep``, 1 offset

The counts are those of the default run, which is sized to the bench's
time. Offsets that the table does not list are drawn from the seed, one
from each equal part of the window (``+sweep_scale=N`` draws N times as
many). ``+sweep_full`` takes every offset of every window for every reset
instead, and ``+sweep_stride=N`` every Nth. ``+sweep_transfer=N`` (0 AXI
write, 1 AXI read, 2 request, 3 done, 4 fetch, 5 status capture) and
``+sweep_kind=N`` (0 ``rst_n``, 1 ``aresetn``, 2 ``trst_n``, 3 all three)
select one part, so that the full sweep can be split into jobs. The run
needs the five ``+memfault`` plusargs of the ``bist`` run and fails
without them.

Before this run, ``resets`` met each reset once at a random point of
traffic, and ``handshake`` swept ``rst_n`` through the request and the
fetch and ``trst_n`` through the first eight ``tck`` cycles of a fetch. The
``handshake`` sweep through the request checks ``ingestN_ready`` for 400
cycles after each reset. At offsets 0 to 6 the request is seen low after
the reset and a run launches, but only after the chain turn of the fetch
that the previous ``BIST_CTRL`` write started, about 450 cycles on, so it
falls outside that check. ``reset_sweep`` covers these offsets with the rule
above.

Results
~~~~~~~

Both sweeps were first run on the RTL of commit d38dccd with seed 1. Every
sample passed except those that capture ``BIST_STATUS`` shortly after
``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 26 12 24 38

   * - Sweep
     - Samples
     - Time
     - Result
   * - Default
     - 150
     - 15.4 s (739 us simulated)
     - Fails at offsets -28, -20, -12 and -4 of the status capture with
       ``rst_n``
   * - Full, in twelve jobs run one after another
     - 7,392
     - 2,475 s, of which 1,942 s for the done transfer
     - Fails at every offset from -34 to -1 of the status capture with
       ``rst_n`` (34 samples)
   * - Default, after the fix
     - 150
     - 16 s
     - Passes (bench run of the sign-off command, 17 of 17 items)
   * - Full, after the fix, in 24 jobs (one per transfer and reset), four
       at a time
     - 7,392
     - 3,151 s of CPU, of which 1,672 s for the done transfer with
       ``rst_n`` and with all three
     - Passes: every job ends with ``BENCH PASS`` and 0 errors

The failing reads return ``BIST_STATUS`` = 0x0000_0001, where the run's
status is 0x140F_C207. ``csi_bist_ctrl`` clears ``bist_status`` together
with ``bist_done`` in the first ``clk`` cycle of ``rst_n``, but the TAP
captures ``bist_status`` under its synchronized copy of ``DONE``, which
stays high for two more ``tck`` edges. A Capture-DR in that time reads
``DONE`` with a zero status, which the interface description rules out
(bits 31:1 are meaningful once ``DONE`` is 1, and ``DONE`` reads 0 after
``rst_n``), and on silicon it can meet the status bits as they change. This
was a design fault, and it is the reason for the RTL change after the freeze.

The TAP now takes ``BIST_STATUS`` into the ``tck`` domain once, at the
``tck`` edge where its synchronized ``DONE`` rises, and captures that copy.
The clk side holds the status stable from the cycle that sets ``DONE``, so
the copy is whole, and ``rst_n`` no longer reaches the captured bits. A read
in the two ``tck`` periods after ``rst_n`` returns ``DONE`` with the status of
the finished run, and the next reads return 0.

``BIST_DIAG`` had a milder form of the same thing. ``rst_n`` cleared
``diag_word`` while the TAP kept ``VALID`` until the next ``BIST_CTRL``
update, so a later read returned ``VALID`` with a zero word, and a capture
could meet the word as it changed. The run accepted that, since ``rst_n``
clears the engines' diagnoses as well. The TAP now takes the word into the
``tck`` domain as it sets ``VALID``, in the same way as the status, and a
read returns the fetched word until the next fetch.

The checks were seen to fail on scratch copies of the RTL, each with one
change, through the default run:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Change
     - Default run
   * - ``csi_bist_ctrl`` takes the request synchronizer's first outputs
       after reset as a sample (``synced`` tied high)
     - Fails with 40 errors, among them 19 BIST launches after ``rst_n``
       with ``RUN`` high in the request, done and status transfers
   * - ``csi_axi_regs`` clears the sticky ``STATUS`` bits on ``aresetn``
       instead of ``rst_n``
     - Fails with 112 errors in the register checks after both resets
   * - ``csi_bist_march`` keeps its diagnosis through ``rst_n``
     - Fails with 6 errors, the 4 of the open fault and 2 diagnoses read
       non-zero after all three resets
   * - ``csi_bist_ctrl`` keeps ``DONE`` through ``rst_n``
     - Fails with 36 errors, all reads of ``DONE`` with a zero status
       after ``rst_n``, in four of the transfers (the open fault alone
       gives 4)
   * - ``csi_sync`` with one flop
     - Not caught. It gives 2 errors of the open fault instead of 4, since
       at the ports it only shortens each crossing by a cycle

The sweep judges what the ports and registers show. It does not see a
synchronizer's depth, metastability, or a reset released close to a clock
edge, since every reset edge is placed away from the ``clk`` and ``tck``
edges.

Surviving mutants
-----------------

The sign-off mutants check plants mutants in the RTL and runs the testbench
runs above. A mutant that survives gets a better test, and the RTL is never
changed to remove one. Where a survivor changes nothing that can be seen at
the ports, the registers, the TAP or the report stream, the table says why.
Each of those was also planted by hand in a scratch copy of the RTL, and
every run above still passes with it. The numbers are those of the
mutants drawn from the RTL of commit 89037dc (CI's run on it); the file
``rtl/csi_ingest_check.sv``, new there, moved two of the top's survivors up
by one from the numbers that the release's RTL gave them. The partition's
survivors are those of the sign-off run of run signoff-9 (29 of 30 and 17
of 20 caught); partition 12 and 93 were not planted by hand, and the
reason given for them was read from the RTL.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Mutant
     - Location
     - Finding
   * - partition 12
     - ``csi_partition``, ``sts_config_error`` inverted in the reset
       branch of the status port registers
     - Not observable. The partition's ``sts_config_error`` and
       ``sts_length_error`` outputs are left unconnected in every copy at
       the top, since ``csi_ingest_check`` makes the slot checks at the
       ingest port (README, "RTL freeze"), and the mutant changes nothing
       but that output. The bench can reach the partition only through the
       top's ports, and ``CONFIG_ERROR`` comes from the port check.
   * - partition 93
     - ``csi_ingest``, ``next_valid`` inverted in ``!next_valid``, in the
       logic of ``sts_config_error``
     - Not observable, for the same reason: the mutant acts only on the
       ingest's configuration-error flag, whose one reader is the
       partition's unconnected ``sts_config_error`` output.
   * - partition 94
     - ``csi_ingest``, ``!bist_active`` stuck at 1 in ``slot_start``
     - Not observable. During BIST the slot state is held by its own
       branch, so ``slot_start`` can only write the configuration of a slot
       FIFO entry. The FIFO pointers are held at zero during BIST, so the
       first slot taken after the run writes that entry again before it can
       be read.
   * - partition 107
     - ``csi_orthonormalizer``, ``next_load`` stuck at 1 in ``v_release``
     - Not observable. ``v_release`` then comes when column r - 2 starts
       instead of when column r - 1 is loaded, at most 15 cycles early, and
       the update that it lets start changes columns 2 and 3 of V no
       earlier than 23 cycles after its start (columns 0 and 1 after 15).
       Between ``rst_n`` and the first start it can also be high while the
       unit is idle, but that orthonormalization starts as soon as its
       update ends, and the next update needs at least 94 cycles of
       accumulation and scaling first. The figures were measured at
       ``LANES`` = 2 with a probe in a scratch build, where a stalled result
       port with two-subband slots let updates start early without V
       changing before its last load.
   * - top 2
     - ``csi_partition_ctrl`` of ``u_part3``, ``v_age[2]`` inverted at the
       hold input of the age's saturation multiplexer
     - Not observable. The inversion acts only once the age has saturated
       at 255, and then makes it cycle from 251 to 255. Only the
       orthonormalizer's start samples the age, and ``ortho_age`` saturates
       within three cycles of it, long before the first column is done, so
       ``ORTHO_CYCLES`` reads 255 either way. The ``axi`` run now checks
       ``ORTHO_CYCLES`` while the result port is stalled, which catches the
       same inversion on the increment (209 to 206 read as 213, 216, 211
       and 206).
   * - top 19
     - ``csi_sram_2p_128x64`` of ``u_part3.u_ingest``, ``ren`` stuck at 1
       in ``macro_ren``
     - Not observable. The buffer is then read at the read pointer in every
       cycle. The ingest uses the read data only in the cycle after a read
       that it issued (a padding beat replaces it with zero), and BIST has
       its own read enable, so the extra reads are never used.
   * - top 25
     - ``csi_reset_sync`` of ``u_tap``, ``stage2`` stuck at 1
     - Not observable. The TAP's synchronizers of the BIST done flag and the
       diagnosis acknowledge are then not cleared by ``trst_n``. They follow
       levels from the ``clk`` side and agree with the design from the
       fourth tck cycle after ``trst_n`` rises, while the first Capture-DR
       of ``BIST_STATUS`` or ``BIST_DIAG`` needs an IR scan and comes later.
       A diagnosis fetch started by ``DONE`` after ``trst_n`` begins a few
       tck cycles earlier, well within the 40 allowed.
   * - top 95
     - ``csi_beam_correlator``, ``x_valid`` stuck at 1
     - Not observable. Between subbands the issue counters rest at the
       first layer and half, so the extra cycles give squares marked as a
       beam's first, which only restart the power sum before the next beam
       restarts it again. The cross products and ``beam_valid`` also need
       ``x_half``, which stays low, so no beam result changes.
