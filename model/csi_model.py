"""Bit-accurate reference model of the CSI tracker."""

import math

# formats
SAMPLE_BITS = 12
R_BITS = 32
RP_BITS = 18
Q_BITS = 16
V_BITS = 20
C_BITS = 22
U_BITS = 22
Y_BITS = 16
A_BITS = 18
METRIC_MAX = (1 << 19) - 1
WIDEBAND_MAX = (1 << 24) - 1
PORTS = 8
COLUMNS = 4
MAX_SUBBANDS = 19
GRID_LIMIT = 304
BEAMS = 16

SEED = {a: round(2 ** 15 / math.sqrt((a + 0.5) / 4)) for a in range(4, 16)}


def asr(x, n):
    return x >> n


def rnd(x, n):
    if n == 0:
        return x
    return (x + (1 << (n - 1))) >> n


def sat(x, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, x))


def satu(x, width):
    return max(0, min((1 << width) - 1, x))


def signed(x, width):
    x &= (1 << width) - 1
    if x >> (width - 1):
        x -= 1 << width
    return x


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    """conj(a) * b"""
    return (a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0])


def csat(z, width):
    return (sat(z[0], width), sat(z[1], width))


def crnd(z, n):
    return (rnd(z[0], n), rnd(z[1], n))


def identity_column(j):
    return [((1 << 14) if i == j else 0, 0) for i in range(PORTS)]


def identity_subspace():
    return [[((1 << 14) if i == j else 0, 0) for j in range(COLUMNS)] for i in range(PORTS)]


# configuration

def decode_cfg(value):
    return {
        "enable": value & 1,
        "rank": ((value >> 1) & 3) + 1,
        "step": (value >> 3) & 7,
        "offset": (value >> 6) & 15,
        "size": (value >> 16) & 511,
    }


def encode_cfg(enable, rank, step, offset, size):
    return (enable & 1) | ((rank - 1) << 1) | (step << 3) | (offset << 6) | (size << 16)


def cfg_valid(cfg):
    return cfg["size"] != 0 and cfg["offset"] + cfg["size"] <= GRID_LIMIT


def subband_prbs(offset, size):
    """PRB count of every subband of a slot."""
    end = offset + size
    count = (end + 15) // 16
    return [min(16 * k + 16, end) - max(16 * k, offset) for k in range(count)]


# ingest

def unpack_snapshot(beat0, beat1, beat2):
    word = (beat2 << 128) | (beat1 << 64) | beat0
    snapshot = []
    for p in range(PORTS):
        value = (word >> (24 * p)) & 0xFFFFFF
        snapshot.append((signed(value & 0xFFF, 12), signed(value >> 12, 12)))
    return snapshot


def pack_snapshot(snapshot):
    word = 0
    for p, (re, im) in enumerate(snapshot):
        word |= ((re & 0xFFF) | ((im & 0xFFF) << 12)) << (24 * p)
    mask = (1 << 64) - 1
    return [word & mask, (word >> 64) & mask, (word >> 128) & mask]


# update array

def covariance(snapshots):
    R = [[(0, 0)] * PORTS for _ in range(PORTS)]
    for i in range(PORTS):
        for j in range(i, PORTS):
            re = 0
            im = 0
            for h in snapshots:
                product = cmul_conj(h[j], h[i])
                re += product[0]
                im += product[1]
            assert -(1 << 31) <= re < (1 << 31) and -(1 << 31) <= im < (1 << 31)
            R[i][j] = (re, im)
            R[j][i] = (re, -im)
    return R


def scale(R):
    d = max(R[i][i][0] for i in range(PORTS))
    e = max(0, d.bit_length() - 17)
    Rp = [[(asr(R[i][j][0], e), asr(R[i][j][1], e)) for j in range(PORTS)] for i in range(PORTS)]
    for row in Rp:
        for z in row:
            assert sat(z[0], RP_BITS) == z[0] and sat(z[1], RP_BITS) == z[1]
    return Rp, e


def update(Rp, Q, rank, step):
    V = [[(0, 0)] * COLUMNS for _ in range(PORTS)]
    for j in range(rank):
        for i in range(PORTS):
            re = 0
            im = 0
            for k in range(PORTS):
                product = cmul(Rp[i][k], Q[k][j])
                re += product[0]
                im += product[1]
            V[i][j] = (sat(Q[i][j][0] + rnd(re, 17 + step), V_BITS),
                       sat(Q[i][j][1] + rnd(im, 17 + step), V_BITS))
    return V


# orthonormalizer

def inv_sqrt(n):
    """Inverse square root of a squared norm n >= 2^14: returns (y, E)."""
    p = n.bit_length() - 1
    E = p - (p % 2)
    x = n >> (E - 14)
    y = SEED[x >> 12]
    for _ in range(2):
        t1 = (y * y) >> 15
        t2 = (x * t1) >> 14
        t3 = 3 * (1 << 15) - t2
        assert t3 >= 0
        y = satu((y * t3) >> 16, Y_BITS)
    return y, E


def eigen_code(n, step, e):
    G = n - (1 << 28)
    if G <= 0:
        return 0
    p = G.bit_length() - 1
    if p >= 10:
        M = G >> (p - 10)
    else:
        M = G << (10 - p)
    E5 = p + step + e - 14
    if E5 < 1:
        return 0
    if E5 > 31:
        return 0xFFFF
    return (E5 << 11) | M


def eigen_value(code):
    """Value that an eigenvalue word stands for, as a float (for reading cases)."""
    if code == 0:
        return 0.0
    return (code & 0x7FF) * 2.0 ** ((code >> 11) - 8)


def orthonormalize(V, rank, step, e):
    columns = []
    norms = []
    for j in range(rank):
        coefficients = []
        for k in range(j):
            re = 0
            im = 0
            for i in range(PORTS):
                product = cmul_conj(columns[k][i], V[i][j])
                re += product[0]
                im += product[1]
            coefficients.append((sat(rnd(re, 14), C_BITS), sat(rnd(im, 14), C_BITS)))

        u = []
        for i in range(PORTS):
            re = 0
            im = 0
            for k in range(j):
                product = cmul(coefficients[k], columns[k][i])
                re += product[0]
                im += product[1]
            u.append((sat(V[i][j][0] - rnd(re, 14), U_BITS), sat(V[i][j][1] - rnd(im, 14), U_BITS)))

        n = sum(z[0] * z[0] + z[1] * z[1] for z in u)
        assert n < (1 << 48)
        norms.append(n)

        if n < (1 << 14):
            columns.append(identity_column(j))
            continue

        y, E = inv_sqrt(n)
        shift = E // 2 + 1
        columns.append([(sat(rnd(z[0] * y, shift), Q_BITS), sat(rnd(z[1] * y, shift), Q_BITS)) for z in u])

    for j in range(rank, COLUMNS):
        columns.append(identity_column(j))

    Q = [[columns[j][i] for j in range(COLUMNS)] for i in range(PORTS)]
    eig = [eigen_code(norms[j], step, e) if j < rank else 0 for j in range(COLUMNS)]
    return Q, eig


# subspace store

def store_words(Q, eig):
    words = []
    for j in range(COLUMNS):
        for i in range(0, PORTS, 2):
            word = 0
            fields = [Q[i][j][0], Q[i][j][1], Q[i + 1][j][0], Q[i + 1][j][1]]
            for position, field in enumerate(fields):
                word |= (field & 0xFFFF) << (16 * position)
            words.append(word)
    word = 0
    for j in range(COLUMNS):
        word |= (eig[j] & 0xFFFF) << (16 * j)
    words.append(word)
    return words


def load_words(words):
    Q = [[(0, 0)] * COLUMNS for _ in range(PORTS)]
    for j in range(COLUMNS):
        for i in range(0, PORTS, 2):
            word = words[4 * j + i // 2]
            fields = [signed(word >> (16 * position), 16) for position in range(4)]
            Q[i][j] = (fields[0], fields[1])
            Q[i + 1][j] = (fields[2], fields[3])
    eig = [(words[16] >> (16 * j)) & 0xFFFF for j in range(COLUMNS)]
    return Q, eig


def store_address(subband, word):
    """(bank, address) of one store word."""
    return subband % 2, 24 * (subband >> 1) + word


# partition

class Partition:
    """One carrier's partition behind the ingest write side."""

    def __init__(self):
        self.store = {}
        self.written = [False] * MAX_SUBBANDS
        self.after_disabled = True
        self.length_errors = 0
        self.config_errors = 0

    def clear_written(self):
        self.written = [False] * MAX_SUBBANDS

    def bist(self):
        self.clear_written()

    def process_slot(self, cfg_value, beats):
        """Beats of one stream slot (its last beat carries ingest_last).
        Returns the subband results in stream order."""
        cfg = decode_cfg(cfg_value)
        if not cfg["enable"]:
            self.after_disabled = True
            return []
        if not cfg_valid(cfg):
            self.config_errors += 1
            return []
        if self.after_disabled:
            self.clear_written()
            self.after_disabled = False

        expected = 12 * cfg["size"]
        if len(beats) != expected:
            self.length_errors += 1
        beats = list(beats[:expected]) + [0] * max(0, expected - len(beats))

        snapshots = [unpack_snapshot(*beats[3 * s:3 * s + 3]) for s in range(expected // 3)]
        counts = subband_prbs(cfg["offset"], cfg["size"])
        results = []
        first = 0
        for k, prbs in enumerate(counts):
            subset = snapshots[first:first + 4 * prbs]
            first += 4 * prbs
            results.append((k, k == len(counts) - 1, cfg["rank"] - 1,
                            self.process_subband(k, subset, cfg["rank"], cfg["step"])))
        return results

    def process_subband(self, k, snapshots, rank, step):
        R = covariance(snapshots)
        Rp, e = scale(R)
        if self.written[k]:
            Q, _ = load_words(self.store[k])
        else:
            Q = identity_subspace()
        V = update(Rp, Q, rank, step)
        Qn, eig = orthonormalize(V, rank, step, e)
        words = store_words(Qn, eig)
        self.store[k] = words
        self.written[k] = True
        return words


def partition_results(slots):
    partition = Partition()
    results = []
    for cfg_value, beats in slots:
        results.extend(partition.process_slot(cfg_value, beats))
    return results


# PMI search

def twiddle(t):
    angle = 2 * math.pi * t / 16
    return (round(2 ** 14 * math.cos(angle)), round(2 ** 14 * math.sin(angle)))


TWIDDLE = [twiddle(t) for t in range(16)]
BEAM = [[TWIDDLE[(l * m) % 16] for m in range(4)] for l in range(BEAMS)]


def beam_correlation(Q, rank):
    A = []
    C = []
    for l in range(BEAMS):
        power = 0
        cross_re = 0
        cross_im = 0
        for j in range(rank):
            halves = []
            for half in (0, 4):
                re = 0
                im = 0
                for m in range(4):
                    product = cmul_conj(BEAM[l][m], Q[half + m][j])
                    re += product[0]
                    im += product[1]
                halves.append((sat(rnd(re, 14), A_BITS), sat(rnd(im, 14), A_BITS)))
            a, b = halves
            power += a[0] * a[0] + a[1] * a[1] + b[0] * b[0] + b[1] * b[1]
            cross = cmul_conj(a, b)
            cross_re += cross[0]
            cross_im += cross[1]
        A.append(power >> 16)
        C.append((cross_re >> 16, cross_im >> 16))
    return A, C


def cophase(n, c):
    return (2 * c[0], 2 * c[1], -2 * c[0], -2 * c[1])[n]


def clamp_metric(x):
    return max(0, min(METRIC_MAX, x))


def candidate_beams(rank, c):
    """Beams (l, l') of candidate c = i11 + 16 i13."""
    l = c % 16
    i13 = c // 16
    if rank == 1:
        return l, l
    if rank == 2:
        return l, (l + 4 * i13) % 16
    return l, (l + 4 * i13 + 4) % 16


def candidate_list(rank):
    if rank == 1:
        return list(range(16))
    if rank == 2:
        return list(range(64))
    return list(range(48))


def candidate_metrics(A, C, rank):
    metrics = {}
    for c in candidate_list(rank):
        l, lp = candidate_beams(rank, c)
        if rank == 1:
            values = [A[l] + cophase(n, C[l]) for n in range(4)]
        elif rank == 2:
            values = [A[l] + A[lp] + cophase(n, C[l]) - cophase(n, C[lp]) for n in range(2)]
        elif rank == 3:
            values = [2 * A[l] + A[lp] + cophase(n, C[lp]) for n in range(2)]
        else:
            values = [2 * A[l] + 2 * A[lp] for n in range(2)]
        metrics[c] = [clamp_metric(v) for v in values]
    return metrics


def best_i2(values):
    best = 0
    for n in range(1, len(values)):
        if values[n] > values[best]:
            best = n
    return best


def map_previous(rank, beams):
    """Candidate that the previous report's beams map to at this rank, or None."""
    l1, l2 = beams
    d = (l2 - l1) % 16
    if rank == 1:
        return l1
    if rank == 2:
        if d % 4 == 0:
            return l1 + 16 * (d // 4)
        return None
    if d in (4, 8, 12):
        return l1 + 16 * (d // 4 - 1)
    return None


class Carrier:
    """PMI search and report state of one carrier."""

    def __init__(self, number):
        self.number = number
        self.clear()

    def clear(self):
        self.previous = None
        self.slot_count = 0
        self.wideband = {}
        self.subbands = []

    def subband(self, k, slot_last, rank_minus_one, words, hysteresis):
        """Takes one result; returns the report words (last, data) after the slot's last subband."""
        rank = rank_minus_one + 1
        if k == 0:
            self.wideband = {c: 0 for c in candidate_list(rank)}
            self.subbands = []
        Q, eig = load_words(words)
        A, C = beam_correlation(Q, rank)
        metrics = candidate_metrics(A, C, rank)
        choice = {}
        for c, values in metrics.items():
            n = best_i2(values)
            choice[c] = n
            self.wideband[c] = min(WIDEBAND_MAX, self.wideband[c] + values[n])
        self.subbands.append((choice, words[16]))
        assert len(self.subbands) == k + 1
        if not slot_last:
            return None
        return self.report(rank, hysteresis)

    def report(self, rank, hysteresis):
        best = None
        for c in candidate_list(rank):
            if best is None or self.wideband[c] > self.wideband[best]:
                best = c
        chosen = best
        kept = 0
        if self.previous is not None:
            mapped = map_previous(rank, self.previous)
            if mapped is not None and self.wideband[best] - self.wideband[mapped] <= hysteresis:
                chosen = mapped
                kept = 1
        self.previous = candidate_beams(rank, chosen)

        count = len(self.subbands)
        header = (self.number | (self.slot_count << 2) | ((rank - 1) << 18) | ((chosen % 16) << 20)
                  | ((chosen // 16) << 24) | (count << 26) | (kept << 31))
        i2_word = 0
        for k, (choice, _) in enumerate(self.subbands):
            i2_word |= choice[chosen] << (2 * k)
        words = [header, i2_word] + [eig_word for _, eig_word in self.subbands]
        self.slot_count = (self.slot_count + 1) % 65536
        return [(int(index == len(words) - 1), word) for index, word in enumerate(words)]


# whole tracker

EVENT_RESET = 1
EVENT_BIST = 2
EVENT_ARESET = 3


class Tracker:
    """Four partitions and the PMI search, driven slot by slot."""

    def __init__(self, hysteresis=0):
        self.hysteresis = hysteresis
        self.partitions = [Partition() for _ in range(4)]
        self.carriers = [Carrier(n) for n in range(4)]

    def slot(self, carrier, cfg_value, beats):
        """One stream slot of a carrier; returns its report record (or None)."""
        record = None
        for k, slot_last, rank_minus_one, words in self.partitions[carrier].process_slot(cfg_value, beats):
            out = self.carriers[carrier].subband(k, slot_last, rank_minus_one, words, self.hysteresis)
            if out is not None:
                record = out
        return record

    def reset_carrier(self, carrier):
        self.partitions[carrier] = Partition()
        self.carriers[carrier].clear()

    def bist_carrier(self, carrier):
        self.partitions[carrier].bist()
        self.carriers[carrier].clear()

    def run(self, streams, slots, events):
        """streams[N]: list of (last, data); slots[N]: CFG values; events: list of
        (code, beats[4], records[4]). Returns (reports, records) with reports[N] the
        expected words (last, data) and records[e][N] the records of carrier N
        completed before event e."""
        reports = [[] for _ in range(4)]
        records = [[0] * 4 for _ in events]
        for carrier in range(4):
            reports[carrier], counts = self.run_carrier(carrier, streams[carrier], slots[carrier], events)
            for index, count in enumerate(counts):
                records[index][carrier] = count
        return reports, records

    def run_carrier(self, carrier, stream, slot_cfgs, events):
        words = []
        record_count = 0
        counts = []
        line = 0
        pending = []
        discarding = False
        ended = False
        queue = list(events)

        def apply_events(position):
            nonlocal pending, discarding
            while queue and queue[0][1][carrier] == position:
                code = queue.pop(0)[0]
                counts.append(record_count)
                assert not ended, "event inside the discarded tail of a long slot"
                if code == EVENT_RESET:
                    self.reset_carrier(carrier)
                    pending = []
                    discarding = False
                elif code == EVENT_BIST:
                    self.bist_carrier(carrier)
                    if pending:
                        discarding = True
                    pending = []
                elif code != EVENT_ARESET:
                    raise ValueError("unknown event code %d" % code)

        for position, (last, data) in enumerate(stream):
            apply_events(position)
            if not discarding and not ended:
                pending.append(data)
                cfg = decode_cfg(slot_cfgs[line])
                expected = 12 * cfg["size"] if cfg["enable"] and cfg_valid(cfg) else None
                if expected is not None and len(pending) == expected and not last:
                    record = self.slot(carrier, slot_cfgs[line] & 0x01FFFFFF, pending)
                    if record is not None:
                        words.extend(record)
                        record_count += 1
                    ended = True
            if last:
                if not discarding and not ended:
                    record = self.slot(carrier, slot_cfgs[line] & 0x01FFFFFF, pending)
                    if record is not None:
                        words.extend(record)
                        record_count += 1
                pending = []
                discarding = False
                ended = False
                line += 1
        apply_events(len(stream))
        assert not queue, "event beyond the end of stream %d" % carrier
        assert line == len(slot_cfgs), "stream %d has %d slots, slot list %d" % (carrier, line, len(slot_cfgs))
        assert not pending, "stream %d ends inside a slot" % carrier
        return words, counts


# memory BIST

def march_elements(depth):
    """March C-: (element, addresses, operations) with operations as (kind, data)."""
    up = list(range(depth))
    down = list(reversed(up))
    return [
        (0, up, [("w", 0)]),
        (1, up, [("r", 0), ("w", 1)]),
        (2, up, [("r", 1), ("w", 0)]),
        (3, down, [("r", 0), ("w", 1)]),
        (4, down, [("r", 1), ("w", 0)]),
        (5, up, [("r", 0)]),
    ]


def background_word(background, address, data):
    mask = (1 << 64) - 1
    if background == 0:
        word = 0
    else:
        word = 0x5555555555555555 if address % 2 == 0 else 0xAAAAAAAAAAAAAAAA
    return (word ^ mask) if data else word


def bist_diagnosis(depth, faults, skip):
    """150-bit diagnosis of one memory with stuck-at faults (address, bit, value) seen on reads."""
    stuck_mask = {}
    stuck_value = {}
    for address, bit, value in faults:
        stuck_mask[address] = stuck_mask.get(address, 0) | (1 << bit)
        stuck_value[address] = stuck_value.get(address, 0) | ((value & 1) << bit)

    memory = [0] * depth
    fails = 0
    vector = 0
    recorded = None
    for background in (0, 1):
        for element, addresses, operations in march_elements(depth):
            for address in addresses:
                for kind, data in operations:
                    expected = background_word(background, address, data)
                    if kind == "w":
                        memory[address] = expected
                        continue
                    mask = stuck_mask.get(address, 0)
                    read = (memory[address] & ~mask) | (stuck_value.get(address, 0) & mask)
                    difference = read ^ expected
                    if difference == 0:
                        continue
                    if fails == skip:
                        recorded = (address, element, background, difference)
                    fails += 1
                    vector |= difference

    diagnosis = int(fails > 0)
    diagnosis |= min(fails, 255) << 1
    diagnosis |= vector << 9
    if recorded is not None:
        address, element, background, difference = recorded
        diagnosis |= address << 73
        diagnosis |= element << 81
        diagnosis |= background << 84
        diagnosis |= difference << 85
        diagnosis |= 1 << 149
    return diagnosis


MEMORY_DEPTHS = [128, 256, 256] * 4 + [256, 256]


def bist_status(faults_by_memory):
    """BIST_STATUS bits 15:0 after a run with the given faults."""
    status = 1
    for memory, depth in enumerate(MEMORY_DEPTHS):
        if bist_diagnosis(depth, faults_by_memory.get(memory, []), 0) & 1:
            status |= 1 << (2 + memory)
            status |= 2
    return status
