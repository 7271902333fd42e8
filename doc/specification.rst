Specification of the CSI tracker
================================

The CSI tracker follows the channel state of up to four component carriers
of a 5G handset modem. Each carrier has its own partition, which turns a
stream of per-PRB channel estimates into an orthonormal rank-1 to 4 subspace
over 8 CSI-RS ports for each of up to 19 subbands, and refines it from slot
to slot by Oja-style subspace iteration. The top level searches the Type I
single-panel codebook for the precoder that best fits each carrier's
subspaces and sends one report per carrier and slot. The block is built in
ASAP7 for 850 MHz, with 32 scan chains, memory BIST over all 14 SRAMs and an
IEEE 1149.1 TAP.

What is seen at the ports and registers is in the interface description.
This page gives the structure and the exact arithmetic, which the reference
model (``model/csi_model.py``) follows bit for bit, and the floorplan and
clock distribution as built.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Memories
   * - partition
     - ``csi_partition``
     - ``u_part0`` to ``u_part3``
     - ``u_ingest_ram`` (fakeregfile_128x64), ``u_bank0`` and ``u_bank1``
       (fakeram_256x64)
   * - top
     - ``csi_tracker``
     - one
     - ``u_metric0``, ``u_metric1`` (fakeram_256x64)

The partition is hardened once and placed four times with no parameter
override. ``LANES`` (default 2, allowed 1 to 3) is its only parameter.

Number formats
--------------

All arithmetic is two's complement integer arithmetic. A value "at scale
2^n" stands for the integer divided by 2^n. ``x >>> n`` is an arithmetic
shift right (rounding towards minus infinity), and ``rnd(x, n)`` is
``(x + 2^(n-1)) >>> n``. ``sat(x, w)`` clamps x to the range of a w-bit
signed value, and ``satu(x, w)`` to that of a w-bit unsigned value. A
complex value has real and imaginary parts of the same width and the
operations apply to each part.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width (each part)
     - Scale
   * - Channel sample h
     - 12
     - integer
   * - Covariance entry R
     - 32
     - integer
   * - Scaled covariance R'
     - 18
     - 2^17
   * - Working subspace Q, normalized column q
     - 16
     - 2^14
   * - Update V, projection coefficient c, residual u
     - 20, 22, 22
     - 2^14
   * - Squared norm n
     - 48 (unsigned)
     - 2^28
   * - Inverse square root y
     - 16 (unsigned)
     - 2^15

Partition arithmetic
--------------------

Subbands. A slot's configuration gives the bandwidth part's offset o (0 to
15) within the carrier's 16-PRB grid and its size N in PRBs. The slot covers
grid PRBs o to o + N - 1, and subband k covers grid PRBs 16k to 16k + 15, so
there are K = ceil((o + N) / 16) subbands and subband k has
``min(16k + 16, o + N) - max(16k, o)`` PRBs, four snapshots each. With
o + N up to 304, K is at most 19. Example: o = 15 and N = 275 give 19
subbands, the first with one PRB and the last with two.

Covariance. For each subband and each i <= j of the 8 ports,
``R[i][j] = sum over snapshots of h[i] * conj(h[j])``, exact in 32 bits
(diagonal entries are real). The lower triangle is ``R[j][i] =
conj(R[i][j])``.

Scaling. Let d be the largest diagonal entry and L its bit length (0 for
d = 0). The subband exponent is ``e = max(0, L - 17)`` and
``R'[i][j] = R[i][j] >>> e``. Every part of R' fits 18 bits.

Update. The working subspace Q is loaded from the subspace store (below).
For each column j below the slot's rank r and each row i,
``P[i][j] = sum over k of R'[i][k] * Q[k][j]`` exactly, and
``V[i][j] = sat(Q[i][j] + rnd(P[i][j], 17 + s), 20)``, where s is the slot's
``STEP`` (0 to 7). Each snapshot costs 36 / ``LANES`` cycles of the
multiply-accumulate lanes and the update 256 / ``LANES``.

Orthonormalization. Classical Gram-Schmidt over columns j = 0 to r - 1, in
order, each with the already normalized columns q_0 to q_(j-1) of the same
subband:

1. ``c_k = sat(rnd(sum over i of conj(q_k[i]) * V[i][j], 14), 22)`` for k
   below j.
2. ``u[i] = sat(V[i][j] - rnd(sum over k below j of c_k * q_k[i], 14), 22)``.
3. ``n = sum over i of (re u[i])^2 + (im u[i])^2``, exact in 48 bits.
4. If n is below 2^14, ``q_j`` is the unit column e_j (2^14 in row j, zero
   elsewhere), so a zero or tiny residual never stops a layer.
5. Otherwise, with p the position of the leading one of n, ``E = p - (p mod
   2)`` and ``x = n >> (E - 14)`` (16 bits, 2^14 to 2^16 - 1), the inverse
   square root is the seed ``y0 = SEED[x >> 12]`` followed by two Newton
   steps, each ``t1 = (y * y) >> 15``, ``t2 = (x * t1) >> 14``,
   ``t3 = 3 * 2^15 - t2``, ``y = satu((y * t3) >> 16, 16)``. ``SEED[a] =
   round(2^15 / sqrt((a + 0.5) / 4))`` for a = 4 to 15 (30894, 27945,
   25705, 23930, 22479, 21263, 20225, 19326, 18536, 17837, 17211, 16646).
   Then ``q_j[i] = sat(rnd(u[i] * y, E / 2 + 1), 16)``. Note that t3 can be
   negative only for a wrong seed, which the table rules out.

Columns j at or above r are set to e_j, so a later slot at a higher rank
starts its new layers from the identity.

Eigenvalue estimates. For each column j below r, with n_j from step 3,
``G = n_j - 2^28`` if positive, else zero. G is about 2^(1-s) times the
layer's eigenvalue of R' at scale 2^28, so the eigenvalue of R is about
``G * 2^(s + e - 12)``. It is coded in 16 bits as ``{E5, M}``: with p the
position of G's leading one, M is the 11 bits of G from bit p down, with
zeros below bit 0 (bit 10 of M is the leading one), and
``E5 = p + s + e - 14``. The estimate stands for ``M * 2^(E5 - 8)``. It is zero if G is zero or E5 is below 1, and 0xFFFF if
E5 is above 31. Columns at or above r give zero. Two subbands whose samples
differ by a factor of 4 thus give estimates 16 times apart.

Note that G also holds the square of the update, so the estimate reads high
by a factor of about 1 + 2^-(s+1) times the layer's eigenvalue of R' (3.7
at step 0 with a strong rank-1 channel, 1.65 at step 2). Software that
needs the eigenvalue itself can correct for it, since it knows s. With
e = 12 at steps 0 and 1 the rule gives codes near the top of the range:
a converged rank-one channel at full scale (``|re| = |im| = 2,047`` on
every port) gives E5 = 31, code 0xFDEC, at step 1, and weaker channels
with e = 12 give 0xDxxx to 0xFxxx.

The unit-column rule keeps a layer alive, but such a column is not
orthogonal to the earlier ones until the next slot's update.

Subspace store. Two fakeram_256x64 banks; subband k lives in bank k mod 2 at
base address ``24 * (k >> 1)``. Word ``4j + (i >> 1)`` holds rows i (even)
and i + 1 of column j as ``{im Q[i+1][j], re Q[i+1][j], im Q[i][j],
re Q[i][j]}`` in 16-bit fields from bit 63 down, and word 16 holds the four
eigenvalue estimates, layer j in bits 16j+15:16j. Words 17 to 23 are
unused. Each subband has a written flag in flops. Every flag is cleared by
``rst_n``, by a BIST run, and at the first valid slot a carrier takes
enabled after a slot it took disabled (or after reset). A subband whose flag is clear
starts from Q = I (column j is e_j); otherwise its 16 Q words are read from
its bank. Only ``ENABLE`` decides whether a slot is taken disabled, so a slot
with an invalid configuration leaves the flags alone.

Schedule. The lanes alternate between accumulating a subband and updating
it. Before the update of subband k can start, its Q must be loaded and the
orthonormalizer must have finished with the V of subband k - 1; accumulation
of subband k + 1 waits meanwhile. The load of Q for a subband waits until
every write-back to its bank has ended. Orthonormalization and write-back of
subband k overlap the accumulation of subband k + 1. At ``LANES`` = 2 a full
subband takes 1,152 accumulation cycles and 128 update cycles, and the
orthonormalization must end within 160 cycles of the update's last result.
The orthonormalizer starts only when the result port has sent the previous
subband, so ``ORTHO_CYCLES`` includes that wait. With full subbands and the
result stream flowing it reads 33, 72, 111 and 150 for ranks 1 to 4, and
the bound holds there. When the stream is held up (low ``report_ready``, or
four carriers of one-PRB slots at ranks 2 to 4 keeping the PMI search busy)
it reaches 255.
Short subbands can stall their successor, which costs time but never
changes a result.

Result stream. After write-back, each subband is sent to the PMI search as
17 words on ``res_data`` in the store's order (16 words of Q, then the
eigenvalue word), with ``res_subband`` (k), ``res_slot_last`` (the slot's
last subband) and ``res_rank`` (r - 1 as the slot was taken) held for all
17, and ``res_last`` on the 17th.

Slots. The configuration (``CFG``) is taken when the top's port accepts a
slot's first beat and holds for the whole slot. The ingest register slice
between the port and the partition can hold beats for thousands of cycles
while the partition is busy, so ``csi_ingest_check`` at each port takes the
configuration there, and it travels through the slice with the beats. The
partition samples its ``cfg_*`` pins in the cycle before it takes a slot's
first beat, so the top drives them with the configuration of the beat that
the slice offers next. ``csi_ingest_check`` also keeps ``IN_SLOT`` and
makes the length and configuration checks at the port, by the same rules as
the partition's ingest write side, whose own status outputs the top leaves
unconnected. Length errors, disabled carriers and invalid configurations
are handled at the ingest write side, so the processing behind the ingest
buffer always sees whole slots of ``12 * BWP_SIZE`` beats, zero-padded where
the slot was short. The partition's own slot flag survives a BIST run, so
that the rest of an interrupted slot is discarded, and a beat that was in
the slice at a launch carries the epoch from before it, which the top turns
into a disabled slot for the partition.

PMI search
----------

The PMI search takes the four result streams through a round-robin arbiter,
one subband at a time. It works on the subband's first r columns, with r
from ``res_rank``.

Beam correlation. The 16 oversampled DFT beams of the 8-port Type I
single-panel codebook (N1 = 4, N2 = 1, O1 = 4) have elements
``v_l[m] = W[(l * m) mod 16]`` for m = 0 to 3, with
``W[t] = (round(2^14 cos(2 pi t / 16)), round(2^14 sin(2 pi t / 16)))``.
For each layer j and beam l, ``a = sat(rnd(sum over m of conj(v_l[m]) *
q_j[m], 14), 18)`` and ``b`` the same over ``q_j[4 + m]`` (the second
polarization). Then, over the layers,

- ``A(l) = (sum over j of (re a)^2 + (im a)^2 + (re b)^2 + (im b)^2) >>> 16``
- ``C(l) = (sum over j of conj(a) * b) >>> 16`` (each part)

Candidates. With ``F(n, C) = 2 re C, 2 im C, -2 re C, -2 im C`` for
co-phasing n = 0, 1, 2, 3 (that is 2 Re(conj(j^n) C)), each candidate of
the slot's rank has the metric below, clamped to 0 to 2^19 - 1. The
candidate index is ``c = i11 + 16 * i13``.

.. list-table::
   :header-rows: 1

   * - Rank
     - i1,1 and i1,3
     - Second beam l'
     - i2 (n)
     - Metric
   * - 1
     - 0 to 15, 0
     - none
     - 0 to 3
     - ``A(l) + F(n, C(l))``
   * - 2
     - 0 to 15, 0 to 3
     - ``(l + 4 i13) mod 16``
     - 0, 1
     - ``A(l) + A(l') + F(n, C(l)) - F(n, C(l'))``
   * - 3
     - 0 to 15, 0 to 2
     - ``(l + 4 i13 + 4) mod 16``
     - 0, 1
     - ``2 A(l) + A(l') + F(n, C(l'))``
   * - 4
     - 0 to 15, 0 to 2
     - ``(l + 4 i13 + 4) mod 16``
     - 0, 1
     - ``2 A(l) + 2 A(l')``

For each candidate the best i2 of the subband is the n with the largest
metric (the lowest n on a tie). Its metric is added to the candidate's
wideband sum, which saturates at 2^24 - 1 and is cleared at the carrier's
first subband of each slot.

Choice of i1. After the slot's last subband, c* is the candidate with the
largest wideband sum (the lowest index on a tie). The previous report's
beams (l1, l2) of this carrier, if there was a report since ``rst_n`` or a
BIST run, are mapped to the present rank: at rank 1 to c = l1; at rank 2 to
c = l1 + 16 (d / 4) if d = (l2 - l1) mod 16 is a multiple of 4; at ranks 3
and 4 to c = l1 + 16 (d / 4 - 1) if d is 4, 8 or 12. At rank 1 l2 equals
l1. If the mapping exists and the wideband sum of c* does not exceed that of
the mapped candidate by more than ``HYSTERESIS``, the mapped candidate is
chosen and header bit 31 is set; otherwise c* is chosen. The chosen
candidate's beams become the carrier's previous beams. ``HYSTERESIS`` is
read when i1 is chosen, after the slot's last subband, so a write or
``aresetn`` before then applies to that slot.

Header bit 31 is set whenever the mapped candidate is chosen, even when it
is also c*. The slot count in the header counts this carrier's records
since ``rst_n`` or a BIST run, so disabled and invalid slots are not
counted.

Report. The record carries the chosen i1,1 and i1,3, the best i2 of every
subband for the chosen candidate (zero at rank 4, where every i2 gives the
same metric), and each subband's eigenvalue word. The metrics, best i2 and
eigenvalue words are kept in ``u_metric0`` (carriers 0 and 1) and
``u_metric1`` (carriers 2 and 3), with two copies by slot parity of the
per-subband words, so that a record is read while the next slot is written.

Partition ports
---------------

Every partition port except ``clk``, ``scan_en``, ``test_mode`` and the
scan data is registered at the partition boundary (an input goes straight to
a flop, an output comes straight from one). Handshakes that cross the
boundary therefore see the other side's ``ready`` one cycle late: an
output stream sends at most one word every two cycles, and the ingest buffer
keeps ``ingest_ready`` high only while it has room for every beat that can
still be in flight. The result port offers a word in one cycle of two and
sees its acceptance a cycle late, so ``res_ready`` low in exactly those
cycles never takes a word. ``res_ready``, once high, therefore stays high
until a word is taken. The one exception is a BIST launch, at which the top
holds its result slice in reset and the partition's own engine then resets
the result port.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - in
     - Clock, and the top's synchronized reset (pipelined again inside)
   * - ``ingest_valid``, ``ingest_ready``, ``ingest_data[63:0]``,
       ``ingest_last``
     - in, out, in, in
     - Ingest stream, as at the top
   * - ``res_valid``, ``res_ready``, ``res_data[63:0]``, ``res_last``,
       ``res_subband[4:0]``, ``res_slot_last``, ``res_rank[1:0]``
     - out, in, out, out, out, out, out
     - Result stream
   * - ``cfg_enable``, ``cfg_rank[1:0]``, ``cfg_step[2:0]``,
       ``cfg_bwp_offset[3:0]``, ``cfg_bwp_size[8:0]``
     - in
     - The carrier's ``CFG`` fields as taken at the top's port, sampled in
       the cycle before a slot's first beat is taken
   * - ``cfg_perf_clear``
     - in
     - One-cycle pulse: clear the performance maxima
   * - ``sts_length_error``, ``sts_config_error``
     - out
     - One-cycle pulses of the partition's own length and configuration
       checks (left unconnected by the top, which checks at its port)
   * - ``sts_in_slot``
     - out
     - The partition's slot flag (left unconnected by the top)
   * - ``sts_slot_done``
     - out
     - One-cycle pulse per completed slot (the top counts ``SLOTS``)
   * - ``sts_subband_cycles[11:0]``, ``sts_ortho_cycles[7:0]``
     - out
     - ``PERF`` fields
   * - ``bist_start``
     - in
     - One-cycle pulse: run March C- on the three memories
   * - ``bist_skip_in``, ``bist_skip_shift``
     - in
     - Skip count, shifted in LSB first (8 cycles) before ``bist_start``
   * - ``bist_done``, ``bist_fail``
     - out
     - Done (low from ``bist_start`` until the end), any fail
   * - ``bist_diag_shift``, ``bist_diag_out``
     - in, out
     - Diagnosis chain: 450 bits, memory 0 (ingest buffer) first, then
       bank 0 and bank 1, each as in the ``BIST_DIAG`` table of the
       interface description, bit 0 first. Each cycle with
       ``bist_diag_shift`` high rotates the chain by one bit, so 450 shifts
       leave it in place. ``bist_diag_out`` shows the chain's bit 0.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``, ``test_mode``
     - in, out, in, in
     - Scan; ``scan_out`` is tied low in the RTL and wired by the flow

While a BIST run is active (from ``bist_start`` until ``bist_done``) the
partition holds ``ingest_ready`` and ``res_valid`` low, and the engine owns
the three memories through the wrappers' BIST ports.

Memory wrappers
---------------

``csi_sram_256x64`` wraps fakeram_256x64 (``clk``, ``ce_in``, ``we_in``,
``addr_in[7:0]``, ``wd_in[63:0]``, ``rd_out[63:0]``): a read returns the
word in the cycle after ``ce_in`` with ``we_in`` low, and ``rd_out`` is
undefined after any other cycle. ``csi_sram_2p_128x64`` wraps
fakeregfile_128x64 with its write port (``wclk``, ``wen_in``,
``waddr_in[6:0]``, ``wdata_in[63:0]``, ``wmask_in[63:0]`` tied high) and
read port (``rclk``, ``ren_in``, ``raddr_in[6:0]``, ``rdata_out[63:0]``),
both on ``clk``; a read of the word being written in the same cycle is
undefined and never made. Each wrapper holds the multiplexer between the
functional port and its BIST port, selected by the BIST engine.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
   * - ``clk``
     - 1.176 ns
     - Main clock
   * - ``aclk``
     - 2.352 ns
     - ``clk`` divided by two outside, edge-aligned, synchronous
   * - ``tck``
     - 20 ns
     - Asynchronous to both

``aclk`` and ``clk`` paths are ordinary synchronous paths. ``tck`` meets
``clk`` only through synchronizers: the BIST request (a level, two flops),
the done flag (two flops), and the diagnosis word, held stable while a
four-phase synchronized handshake qualifies it. Every such path gets
``set_max_delay`` of one ``clk`` period and ``set_false_path -hold``.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``aclk``
     - ``tck``
     - Held by case analysis
   * - func
     - 850 MHz
     - 425 MHz
     - 50 MHz
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - bist
     - 850 MHz
     - 425 MHz
     - 50 MHz
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - shift
     - 100 MHz
     - 100 MHz
     - held
     - ``scan_en`` = 1, ``test_mode`` = 1
   * - capture
     - 100 MHz
     - 100 MHz
     - held
     - ``scan_en`` = 0, ``test_mode`` = 1

Clock gates are ICG cells behind ``csi_clock_gate``, with their test enable
on ``scan_en``. In test mode the synchronized resets follow their ports.

Floorplan
---------

This section and the next describe the layout that the flow builds now. The
partition was built this way in run route-p7 and signed off in run
signoff-5. The top has been through the present flow only in a scratch
build, from placement to the ECO's repairs (runs place-t6, groute-t6 and
route-t6), and the ECO's final route did not finish there. The top's
sign-off figures below are therefore still those of run signoff-4, on the
layout of run route-t5, which predates the fences, the memory keep-out, the
repeater pitch and the ECO's setup repair and slew sizing.

The partition's die is 183.384 x 140.4 um, with a core of 181.2 x 138.2 um.
The flow sizes the core for the synthesized cell area grown by 20% (for
scan, the clock tree and repair) at 53% utilization, with an aspect ratio of
about 1.31, and the routed partition of run route-p7 fills 52.8% of it. The
ingest buffer stands in the north-west corner under the ingest pins, and the
two subspace banks in the south corners. Each memory is turned so that its
pins face the logic. The ingest stream's pins are on the north edge. On the
south edge ``clk`` is at the middle, the result stream east of it, and the
other ports west of it, clear of the banks. Signal pins are on M5 and the
supply pins are the M6 straps.

.. figure:: images/csi_partition_route.png
   :width: 70%

   The routed partition of run route-p7, drawn by
   ``flow/layout_picture.py``. The 2 um keep-out stays clear around its
   three memories.

The top's die is a strip of 857.952 x 176.85 um. The partitions stand in a
row at 25.11 um from the south edge, on a 0.432 um grid so that their pins
land on the top's tracks in both orientations. ``u_part2`` and ``u_part3``
are mirrored, so that the result pins of all four face the centre. The
regions below are set by the floorplan script. The BIST controller moved
from the west column to a fence of its own in the south band, west of the
centre, in run signoff-6, for the reasons in "Sizes and floorplan", section
"Regions and keep-outs".

.. list-table:: Regions of the top, west to east
   :header-rows: 1

   * - Region
     - x (um)
     - Contents
   * - West column
     - 0 to 19.44
     - ``u_axi_regs``, ``u_tap``, ``u_aclk_reset``
   * - ``u_part0``, ``u_part1``
     - 19.44 to 202.82, 214.70 to 398.09
     - partitions in R0, with an 11.88 um plain channel between them
   * - Centre
     - 398.09 to 478.22
     - ``u_pmi``, ``u_metric_bist``, ``u_report_slice``, ``u_clk_reset``,
       and ``u_metric0`` above ``u_metric1`` at the east side, pins facing
       west
   * - ``u_part2``, ``u_part3``
     - 478.22 to 661.61, 673.49 to 856.87
     - partitions mirrored (MY), with an 11.88 um plain channel

A 24 um band along the south edge carries the partitions' result,
configuration, scan and BIST wires to the centre and the west column, and
holds the BIST controller under the east end of ``u_part1`` (x = 278.1 to
397.5 um). A
10 um band along the north edge carries each ingest stream to its partition
and holds the ingest register slices. The ``clk``, ``rst_n`` and report ports
are at the middle of the south edge, the ingest ports on the north edge at
the end of their partition nearest the centre, and all other ports on the
west edge. The sizes of the channels, bands and centre are derived in
"Sizes and floorplan", which also gives how they grew from the first plan.

The units of the west column and the centre are held there by two fences,
one rectangle each, which are on by default (``FENCES`` = 1). The centre's
fence also takes the metric memories. The fence edges lie on the site and
row grid, and each fence keeps 2 um clear along the die edge for the port
buffers and the ``scan_out`` gates. The fences guide global placement only.
Detailed placement could not legalize the fenced groups in any form that was
tried (run place-t6), so the global placement stage records each fence in a
block property and removes the regions. The placement and tree stages then
report every fenced unit's cells against the recorded fence. Without the
fences, as in the layout of run signoff-4, the AXI slave, the TAP and the
BIST controller sat along the south band, and the PMI search spilled out of
the centre.

.. figure:: images/csi_tracker_place_t6.png
   :width: 100%

   The fenced top as placed in run place-t6, drawn by
   ``flow/layout_picture.py``.

Every memory at both levels has a hard placement blockage 2 um wide around
it, so that the floorplan check's 1 um keep-out already holds after global
placement. Global placement still leaves a few cells over the edge of a
blockage, and its stage moves each of them to the nearest edge before it
writes its database.

On the top's long nets, design repair places a repeater at least every
100 um (``REPAIR_MAX_WIRE``), besides its 30% slew margin. The partition's
views give every input pin the kit's slew limit of 320 ps, so that repair
and sign-off at the top see that limit at the partition pins (run views-1).
The derivation and the slew that the fenced top reached with both are in
"Sizes and floorplan".

Partitions route signals on M2 to M6 and the top on M2 to M7, with clock
nets on M4 and above. The partition has M1 and M2 rails under M5 and M6
straps at a 5.4 um pitch. The top adds M7 straps at a 5.4 um pitch for each
rail over everything, and under the bumps a mesh of 2 um M8 and M9 straps at
a 5 um pitch for each rail. M8 and M9 carry power only. The bumps stand on a
50 um pitch for each rail.

Clock distribution
------------------

``clk`` enters the top at the middle of its south edge, and ``aclk`` and
``tck`` at its west edge. Every tree is built by the tree builder of the
flow, with sink clustering and BUFx4 to BUFx12 buffers in the clock Vt. Each
memory clock pin gets a buffer of its own beside it, fed from the input of
the nearest leaf buffer, so that the memory is clocked like that leaf's
flops. At the top the nearest leaf can be on a gated tree: in run signoff-6
(start 6) the leaf nearest to ``u_pmi/u_metric0.u_macro`` was behind the
clock gate of ``u_pmi/u_eval.store_clk``, and the sign-off command's
equivalence check failed on that memory's ``clk``. The top's clock balancing
therefore traces each memory clock through buffers to its net in the scan
netlist, and moves a buffer that ends elsewhere to the nearest leaf that
reaches that net (``flow/csi_tracker_clock_balance.tcl``).

In the partition the tree starts at the ``clk`` pin. Its flops sit 221.9 to
272.5 ps after the pin in late arrival at SS (run route-p7). The partition's
Liberty views carry this tree as the ``clk`` pin's minimum and maximum clock
tree paths, and its clock latency files give the flops' latency at each
corner. Each view is written in a session of its own corner, from the
partition's SDC with ``set_driving_cell`` turned off, and on the extracted
parasitics read back through SPEF (``flow/abstract.tcl``). The views have no
logic function, so the arcs to the eight ``scan_out`` pins carry the
condition ``when : "test_mode"``. The top's case analysis then disables
them in func and bist, as the partition's own ``scan_out`` gates do (run
views-1).

The plan drew the top's ``clk`` as a balanced trunk, laid out by a script
of its own along the south band, from the root at the port to the four
partition pins and the top's register clusters. Each cluster's branch was
to get the partition's insertion delay on top of the pin latency, per
corner, so that top flops line up with partition flops rather than with
partition pins (finding DR-10 of the design review). ``aclk`` was to be
balanced to the same latency in the west column.

That trunk was not built. The top's tree is the tree builder's, keeping its
buffers at most 60 um apart, with three corrections on measured arrivals:

1. The registers above each partition get a ``clk`` net and root buffer of
   their own (``flow/clock_split.tcl``), so that the tree builder gives each
   ingest slice a compact tree and balances it against the rest.
2. A balancing stage between the tree and global routing
   (``flow/csi_tracker_clock_balance.tcl``) measures the arrivals on global
   routes and adds chains of the tree's buffer types. BUFx12 chains go
   ahead of the partitions' ``clk`` pins, one chain at the ``aclk`` root,
   and BUFx4 chains ahead of each early leaf group, all aimed at the
   partitions' mean flop latency.
3. The ECO stage corrects the tree on the routed database with extracted
   parasitics (``flow/csi_tracker_eco.tcl``). It fits all ``clk`` and
   ``aclk`` flops into one window at SS and one at FF, on the midway
   latency that flat timing measures, the narrowest from 60 ps up that both
   corners allow. Nothing there can make a top flop earlier, so each window
   ends at or after the latest flop. Each partition pin loses or gains
   BUFx12 chain buffers, with the partition's flops read from its SS and FF
   latency files, and each top group gets a BUFx4 chain. A chain mixes LVT
   and SLVT buffers of the same size, whose FF delay is 0.58 and 0.64 of
   their SS delay, so that it can add more at one corner than at the other
   (run skew-t1).

.. list-table:: The top's clock tree, planned and built
   :header-rows: 1

   * - Plan
     - As built
     - What the runs showed
   * - A trunk laid out by script in the south band
     - The tree builder's tree
     - The builder reads each partition's insertion delay from its view and
       clocks the partition pins earlier than the top's flops by about that
       much (pins at 354 to 377 ps, top flops at 667 to 872 ps in run
       groute-t1). That is the balance of flops, not pins, that DR-10 asked
       for.
   * - The top's registers as clusters along the south band
     - The top's registers in the west column, the centre and the north
       band, with a ``clk`` net of its own for each ingest slice
     - The ingest slices stand in the north band, above the partitions. On
       one register tree they were clocked late, through leaves fed across
       the partitions, and one net along the whole band still spread them
       over 105 ps (runs cts-t4 and cts-t5).
   * - ``aclk`` balanced in the west column
     - The balancing stage's chain at the ``aclk`` root and on early
       ``aclk`` groups, and the ECO's window over ``aclk`` flops too
     - The builder balances each clock alone and left ``aclk`` 300 to
       450 ps ahead of ``clk`` (run signoff-2).
   * - Branch delays chosen when the tree is built, before routing
     - Set on global routes, then corrected on the routed database
     - The balancing put the partition pins within 4 ps of each other on
       global routes, and once routed they lay 33 ps apart (run route-t5).
       Run signoff-3, before the correction, found ``u_part0``'s flops 19
       to 44 ps after the other partitions'.
   * - The partition's insertion delay per corner
     - The SS and FF figures, in chains of the tree's own buffer types in
       two flavours
     - Without fences the corners tracked: the flops spread over 90.9 ps at
       SS and 81.2 ps at FF (run signoff-4). With the west column fenced
       430 um from the root, its flops' wire-bound branches keep 0.68 of
       their SS latency at FF, the LVT chains 0.58, and a window at SS alone
       left 140.3 ps at FF (run skew-t1).

The ECO's correction on the routed top moved with the fences, since the
west column's flops sit about 430 um from the ``clk`` root and the latest
top flop ends the window:

.. list-table:: The ECO's clock correction at SS
   :header-rows: 1

   * - Figure
     - Run route-t5, no fences
     - Run route-t6, fences
   * - Window, late arrival
     - 666.3 to 761.3 ps
     - 842.3 to 937.3 ps
   * - Partition ``clk`` pins before the correction
     - 439.2 to 472.3 ps
     - 542.6 to 583.0 ps
   * - Partition chain buffers
     - one taken from ``u_part0`` and from ``u_part1``, one added to
       ``u_part2``
     - 2 or 3 added at each pin
   * - Early top groups given a chain
     - 29 of ``clk``
     - 736 of ``clk`` and 22 of ``aclk``

The derates act on that longer latency. On the fenced top, flat timing
found 119.8 ps of clk skew at SS and 140.3 ps at FF with the window at SS
alone (run signoff-6, start 7), and 108.2 ps and 102.8 ps with the window
at both corners (start 9), against the limit of 100 ps; the ECO's new route
after its correction takes about 40 ps of it (run skew-t1). The patch stage
after the trim now fits clk into an 88 ps window at SS and FF on the final
routes, a chain buffer more or less on the few elements outside it, and
routes only those nets: flat timing found 85.0 ps at SS and 84.1 ps at FF
in every mode on start 13, 88.6 ps and 77.9 ps on start 16, and 90.9 ps
and 80.5 ps on start 17 (release 1.1), and 93.8 ps and 74.2 ps on the
repaired design's layout of run signoff-9, so the skew target is met there.

On the unfenced top of run signoff-4 the tree met the specification's
100 ps of ``clk`` skew across the hierarchy. Flat timing reads both levels'
netlists and extracted parasitics and measures the midway latency of each
``clk`` flop. The lockup latches on ``clk`` open at the falling edge, exist
to absorb a half cycle of skew between branches, and are listed apart.

.. list-table:: Clock figures of runs signoff-4 and signoff-5
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - ``clk`` skew over 47,880 partition and 7,314 top flops, flat timing,
       in every mode (signoff-4)
     - 90.9 ps (627.2 to 718.1 ps)
     - 81.2 ps
   * - The 72 lockup latches on ``clk``, at their falling edge, not judged
       (signoff-4)
     - 704.2 to 810.3 ps
     - -
   * - Partition alone, skew and mean latency from its ``clk`` pin
       (signoff-4, partition of run eco-p1)
     - 60.6 ps, 268 ps
     - -
   * - Partition alone, the same (signoff-5, partition of run route-p7)
     - 61.2 ps, 268 ps
     - -
   * - Top alone, skew and mean latency over its own registers, lockup
       latches included (signoff-4)
     - 183.1 ps, 652 ps
     - -

``tck`` is asynchronous to the other two clocks and is not balanced with
them.

Unit interfaces
---------------

The units below meet at these ports. Every unit takes ``clk`` and a
synchronous, active-low ``rst_n``; clocks and resets are left out of the
lists. Streams are valid/ready with a transfer at a rising edge where both
are high, and inside a level ``ready`` may depend on ``valid`` within a
cycle.

Wrappers:

.. code-block:: systemverilog

   module csi_sram_256x64 (clk, ce, we, addr[7:0], wdata[63:0], rdata[63:0],
                           bist_sel, bist_ce, bist_we, bist_addr[7:0], bist_wdata[63:0]);
   // fakeram_256x64 instance u_macro; rdata serves both sides
   module csi_sram_2p_128x64 (clk, wen, waddr[6:0], wdata[63:0], ren, raddr[6:0], rdata[63:0],
                              bist_sel, bist_wen, bist_waddr[6:0], bist_wdata[63:0],
                              bist_ren, bist_raddr[6:0]);
   // fakeregfile_128x64 instance u_macro
   module csi_clock_gate (clk, enable, test_enable, gated_clk);   // ICGx1_ASAP7_75t_R
   module csi_sync #(WIDTH = 1) (clk, rst_n, d[WIDTH-1:0], q[WIDTH-1:0]);  // two flops
   module csi_reset_sync (clk, rst_n_in, test_mode, rst_n_out);   // async assert, two-flop release

``csi_ingest`` (in the partition, holds ``u_ingest_ram``) takes the
partition's ingest and ``cfg_*`` ports straight into its boundary flops and
gives whole snapshots:

.. code-block:: systemverilog

   input  ingest_valid, ingest_data[63:0], ingest_last;  output ingest_ready;
   input  cfg_enable, cfg_rank[1:0], cfg_step[2:0], cfg_bwp_offset[3:0], cfg_bwp_size[8:0];
   output snap_valid;  input snap_ready;
   output snap_data[191:0];      // port p in bits 24p+23:24p, I in the low 12 bits
   output snap_first, snap_last; // first and last snapshot of a slot
   output slot_rank[1:0], slot_step[2:0], slot_offset[3:0], slot_size[8:0], slot_fresh;
                                 // held from the slot's first snapshot to its last;
                                 // slot_fresh: first enabled slot after a disabled one or reset
   output sts_length_error, sts_config_error, sts_in_slot;
   input  bist_active;           // empties the buffer, holds ingest_ready low
   input  bist_sel, bist_wen, bist_waddr[6:0], bist_wdata[63:0], bist_ren, bist_raddr[6:0];
   output bist_rdata[63:0];

``csi_orthonormalizer`` reads V from the update array's flops until it
raises ``v_release``, and writes the 17 words of a subband to the store:

.. code-block:: systemverilog

   input  start;                 // one cycle: V is complete
   input  rank[1:0], step[2:0], exponent[3:0];   // r - 1, s, e of the subband
   input  v_flat[1279:0];        // V[i][j]: re at bits 40(8j+i)+19:40(8j+i), im 20 bits above
   output busy, v_release;       // v_release: one cycle, V may now change
   output wb_valid, wb_word[4:0], wb_data[63:0];  // one store word a cycle, word 16 last
   output wb_column_done;        // one cycle when the last normalized column's last word is out
   output done;                  // one cycle after word 16

BIST engines. ``csi_bist_engine`` (partition, three memories) and
``csi_metric_bist`` (top, two memories) have the partition's BIST pins
(``bist_start``, ``bist_skip_in``, ``bist_skip_shift``, ``bist_done``,
``bist_fail``, ``bist_diag_shift``, ``bist_diag_out``), an output
``bist_active`` (high from start to done), and one BIST port per memory
matching the wrapper's, with its ``rdata``. ``csi_metric_bist``'s chain is
300 bits, ``u_metric0`` first.

``csi_bist_ctrl`` (top, ``clk``) meets ``csi_tap`` (``tck``) through
``csi_sync`` only:

.. code-block:: systemverilog

   // tck side to clk side
   bist_request;                 // BIST_CTRL.RUN, a level
   bist_skip[7:0], bist_memory[3:0];   // stable while bist_request or diag_request is high
   diag_request;                 // four-phase with diag_ack
   // clk side to tck side
   bist_done, diag_ack;          // levels
   bist_status[31:1];            // stable while bist_done is high
   diag_word[149:0];             // stable while diag_ack is high

``csi_pmi_search`` (top, holds ``u_metric0`` and ``u_metric1`` and the
report unit) takes four result streams with the partition's ``res_*``
signals, gives a report stream ``report_valid``, ``report_ready``,
``report_data[63:0]``, ``report_last``, and has inputs
``hysteresis[23:0]``, ``stop`` (take no result and start no record),
``clear`` (held in reset while a BIST run is under way) and ``scan_en``
(for its clock gates), an output ``quiet`` (the report unit has no record
under way), and one BIST port per metric memory.

``csi_bist_ctrl`` also has the input ``quiet`` and the output ``stop``,
high from the taking of a launch request to the start of the engines. The
engines start once ``quiet`` is high and ``SKIP`` has been shifted. From
the start to the last engine's done the top holds the PMI search, the
result slices and the slot counts clear.

``csi_ingest_check`` (top, one per carrier) takes the carrier's ``CFG``
fields through two register stages, and gives the slot's configuration
(``slot_cfg[18:0]``) to the ingest slice together with ``IN_SLOT`` and the
status pulses, from each beat that the port accepts.

Top ports. Every top output except ``scan_out`` comes straight from a flop.
Data inputs go straight to a flop. The handshake inputs (``report_ready``,
the ingest ``valid`` and the AXI ``valid`` and ``ready`` inputs) also steer
the load enables of their port's register slice, a gate or two before the
flops, because a valid/ready port that holds its word until it is accepted
must act on ``ready`` in the same cycle.
