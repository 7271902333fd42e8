Design review
=============

The plan was reviewed twice before the RTL, each time by reviewers who had
not written it and who worked concrete cases through it. Every finding
below was shown with a failing case, and the plan was changed as the fix
column says. No requirement was eased.

The last column names the test or check that covers each finding and the
run in which it last passed. The testbench runs are those of
``design.json``, and their cases are described in the verification plan.
Every testbench run named below passed the bench check on the RTL and the
gatesim check on the final netlists of both levels in run signoff-9, on the
repaired RTL of the README's "RTL freeze".

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Rank 4 with 19 subbands: a report word of four 16-bit eigenvalues
       and i2 needs 65 bits, and 76 eigenvalue words must wait for the
       header's i1 with nowhere to stay.
     - high
     - A record is a header, one word of every subband's i2, and one
       eigenvalue word per subband. Eigenvalue and best-i2 words are kept in
       the metric memories, two copies by slot parity.
     - Run ``workload``: every word of rank-4, 19-subband records against
       the model.
   * - DR-2
     - Subbands with samples of 1024u and 256u give the same scaled R, V
       and norms, so equal eigenvalues 12 dB apart.
     - high
     - The subband exponent e goes into each eigenvalue's own exponent
       field.
     - Run ``scale_banks``: that pair, expecting estimates 16 times apart.
   * - DR-3
     - With 19 subbands, subband 18 is written back to bank 0 while the
       next slot's subband 0 must be read from it; with one subband the
       read overlaps its own write-back.
     - high
     - A Q load waits until every write-back to its bank has ended.
     - Run ``scale_banks``: back-to-back slots of 1, 2 and 19 subbands.
   * - DR-4
     - Rank 2 with C(l) = 1 and C(l') = 3: beam l alone prefers n = 0, the
       pair needs n = 1; ranks 3 and 4 need i1,3.
     - high
     - A(l) and C(l) per beam, every candidate of the rank by additions,
       best i2 per candidate, wideband sums per candidate.
     - Run ``ranks``, and the model's own test
       (``tests/unit/test_model.py``, in CI) with the C(l) = 1,
       C(l') = 3 case.
   * - DR-5
     - 273 PRBs at offset 0: 18 subbands, the last of one PRB, but a fixed
       192 beats per subband expects 3,456 beats.
     - high
     - Offset and size in the configuration; each subband's snapshot count
       follows from them.
     - Run ``ranks``: 273-PRB and offset-15 slots.
   * - DR-6
     - After a BIST run the request stays high; trst_n alone clears it and
       the clk side sees an edge and launches BIST in functional mode.
     - high
     - A level request that trst_n clears, launched only after the clk side
       has seen it low since its own reset or last launch.
     - Run ``resets``: each reset alone with RUN high, expecting no launch.
   * - DR-7
     - Rank 4 taken at a slot's first beat, rank 2 written 500 cycles
       later, the PMI search reads the register and reports rank 2.
     - high
     - ``res_rank`` carries the slot's rank with every subspace.
     - Run ``rank_change``: a rank write between a slot's first beat and
       its first result.
   * - DR-8
     - Stuck-at-1 at address 37 bit 60 and stuck-at-0 at address 200 bit 3
       in one memory: only the first is ever recorded.
     - medium
     - Failing-bit vector ORed over every failing read, and a skip count
       that selects the recorded read.
     - Run ``bist``: both faults, SKIP 0, 1 and 9.
   * - DR-9
     - At 850 MHz a chain's last lockup latch leaves about 0.15 ns for up to
       590 um of wire to scan_out.
     - high
     - scan_out gated by test_mode at the west edge, constant in func and
       bist.
     - The slack check in func and shift. The partition met it in run
       signoff-6 (+36.5 ps in func and +1,407.5 ps in shift at SS). At the
       top shift was met in run signoff-6, start 17 (worst +442.3 ps at SS,
       a path to ``scan_out[31]``), and func at +11.8 ps, with the
       partition's view carrying its ``test_mode`` condition (run views-1;
       in run signoff-4 func failed by 2.8 ps on a hop that the view then
       timed without it). The scan shift simulation from the STIL files
       flushed 32 of 32 chains on the top's final netlist and 8 of 8 on the
       partition's (run signoff-6, start 17).
   * - DR-10
     - The partition's own tree adds 200 to 250 ps after its clk pin, so a
       south-band register slice is clocked up to 210 ps before the
       partition flop that feeds it.
     - high
     - Top clusters get the partition's insertion delay on top of the pin
       latency, per corner, from the same buffer types. As built, the fix
       is the tree builder's tree with a balancing stage and a correction
       on the routed database, both aimed at the SS figures (the
       specification, "Clock distribution").
     - Flat timing (``make flat-timing``): ``clk`` skew over the flops
       90.9 ps at SS and 80.5 ps at FF in every mode on the fenced top
       (run signoff-6, start 17; 90.9 and 81.2 ps on the unfenced top of
       run signoff-4).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-11
     - Offset 15 and 275 PRBs, slots back to back: the next slot's
       one-PRB subband 0 accumulates in 72 cycles, and its update would
       start before its Q is read and while Gram-Schmidt still uses the
       previous V.
     - high
     - An update starts only when its Q is loaded and the orthonormalizer
       has released V; the next accumulation waits.
     - Run ``scale_banks``: back-to-back one-PRB slots, and a full subband
       followed by a one-PRB subband.
   * - DR-12
     - BIST launched after 1,000 of 3,300 beats: the rest of the slot is
       taken as a new slot, and every later slot is shifted.
     - high
     - The slot length is checked at the ingest write side. Long slots end
       at their count and the rest is discarded through ingest_last, short
       ones are zero-padded, and IN_SLOT survives BIST so that the rest of
       an interrupted slot is discarded.
     - Runs ``errors`` and ``events``.
   * - DR-13
     - Rank 2 raised to 4: columns 3 and 4 are read from the store, where
       they hold stale or zero data, and the new layers never start.
     - high
     - Columns at or above the rank are written back as identity columns.
     - Run ``rank_change``: ranks 2, 4, 2, 1.
   * - DR-14
     - A rank-2 report with i1,3 = 3 followed by a rank-4 slot: hysteresis
       can keep a pair that rank 4 does not have.
     - high
     - The previous beams are kept, not their indices, and mapped to the
       new rank's candidates; hysteresis applies only where the pair
       exists.
     - Run ``rank_change``.
   * - DR-15
     - Two faults in u_part2 bank 0: the skip count cannot reach the
       partition engines, so the rerun records the same read.
     - high
     - Serial skip-count pins (``bist_skip_in``, ``bist_skip_shift``)
       loaded before ``bist_start``.
     - Run ``bist``: the second fault of memory 7 found with SKIP 1, and its tenth failing read with SKIP 9.
