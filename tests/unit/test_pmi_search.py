"""csi_pmi_search against the reference model: beams, candidates and whole records at every rank."""

import cmath
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent.parent / "model"))

import csi_model as model
import verilator_build

SOURCES = [
    "tb/models/csi_memory_map.sv",
    "tb/models/fakeram_256x64.sv",
    "tests/unit/models/ICGx1_ASAP7_75t_R.sv",
    "rtl/csi_clock_gate.sv",
    "rtl/csi_sram_256x64.sv",
    "rtl/csi_carry_save_tree.sv",
    "rtl/csi_booth_multiplier.sv",
    "rtl/csi_beam_correlator.sv",
    "rtl/csi_candidate_eval.sv",
    "rtl/csi_report.sv",
    "rtl/csi_pmi_search.sv",
    "tests/unit/csi_pmi_search_tb.sv",
]

_binary = None


def binary():
    global _binary
    if _binary is None:
        _binary = verilator_build.build("csi_pmi_search_tb", SOURCES)
    return _binary


# subspaces

def beam_vector(l, phase, scale):
    return [scale * cmath.exp(1j * (2 * cmath.pi * l * m / 16 + phase)) for m in range(4)]


def subspace_words(rng, rank, beams=None, noise=0.15):
    """17 result words of an orthonormalized subspace whose layers follow Type I beams."""
    V = [[(0, 0)] * model.COLUMNS for _ in range(model.PORTS)]
    for j in range(rank):
        l = beams[j] if beams else rng.randrange(16)
        co = cmath.exp(1j * rng.choice([0, 0.5, 1, 1.5]) * cmath.pi + 1j * rng.gauss(0, 0.3))
        top = beam_vector(l, rng.uniform(0, 6.3), 1.0)
        column = top + [z * co * rng.uniform(0.5, 1.5) for z in top]
        for i in range(model.PORTS):
            z = column[i] + complex(rng.gauss(0, noise), rng.gauss(0, noise))
            V[i][j] = (int(z.real * 2 ** 15), int(z.imag * 2 ** 15))
    Q, eig = model.orthonormalize(V, rank, rng.randrange(8), rng.randrange(16))
    return model.store_words(Q, eig)


def raw_words(rng):
    """Arbitrary store words, for the saturations that normalized columns never reach."""
    return [rng.getrandbits(64) for _ in range(16)] + [rng.getrandbits(64)]


# stimulus and expected results

class Case:
    def __init__(self, name, hysteresis=0, gap=30, ready=60):
        self.name = name
        self.hysteresis = hysteresis
        self.gap = gap
        self.ready = ready
        self.streams = [[] for _ in range(4)]
        self.phases = []
        self.carriers = [model.Carrier(n) for n in range(4)]
        self.records = [[] for _ in range(4)]
        self.results = []
        self.report_words = 0

    def slot(self, carrier, rank, subbands):
        """subbands: list of 17-word results. Returns the model's record."""
        record = None
        for k, words in enumerate(subbands):
            last = k == len(subbands) - 1
            for index, word in enumerate(words):
                tag = ((rank - 1) << 71) | (int(last) << 70) | (k << 65) | (int(index == 16) << 64) | word
                self.streams[carrier].append(tag)
            self.results.append((carrier, k, rank, words))
            out = self.carriers[carrier].subband(k, last, rank - 1, words, self.hysteresis)
            if out is not None:
                record = out
        self.records[carrier].append(record)
        self.report_words += len(record)
        return record

    def end_phase(self):
        """Ends a phase: the bench waits for its reports and then pulses clear."""
        self.phases.append([len(s) for s in self.streams] + [self.report_words])
        for carrier in self.carriers:
            carrier.clear()

    def write(self, directory):
        directory.mkdir(parents=True, exist_ok=True)
        for p in range(4):
            lines = ["%019x" % word for word in self.streams[p]] or ["0" * 19]
            (directory / f"stream{p}.hex").write_text("\n".join(lines) + "\n")
        phase_lines = []
        for phase in self.phases:
            phase_lines += ["%08x" % value for value in phase]
        phase_lines += ["%08x" % 0] * 5
        (directory / "phases.hex").write_text("\n".join(phase_lines) + "\n")
        (directory / "settings.hex").write_text("%08x\n%08x\n%08x\n%08x\n" % (self.hysteresis, self.gap, self.ready, 0))


def random_slot(case, rng, carrier, rank, count, raw_share=0.0):
    subbands = []
    for _ in range(count):
        if rng.random() < raw_share:
            subbands.append(raw_words(rng))
        else:
            subbands.append(subspace_words(rng, rank))
    return case.slot(carrier, rank, subbands)


def dr4_present(results):
    """True if a rank-2 candidate's best co-phasing differs from the one its first beam alone prefers."""
    for _, _, rank, words in results:
        if rank != 2:
            continue
        Q, _ = model.load_words(words)
        A, C = model.beam_correlation(Q, rank)
        for c, values in model.candidate_metrics(A, C, rank).items():
            l, _ = model.candidate_beams(rank, c)
            alone = model.best_i2([A[l] + model.cophase(n, C[l]) for n in range(2)])
            if model.best_i2(values) != alone:
                return True
    return False


# checks

def run_case(case, seed=1):
    directory = verilator_build.BUILD / "pmi_cases" / case.name
    case.write(directory)
    verilator_build.run(binary(), [f"+dir={directory}"], seed=seed)
    return directory


def check_beams_and_candidates(case, directory):
    beams = [line.split() for line in (directory / "beams.out").read_text().splitlines()]
    candidates = [line.split() for line in (directory / "candidates.out").read_text().splitlines()]
    assert len(beams) == 16 * len(case.results), "beam count %d for %d subbands" % (len(beams), len(case.results))
    # subbands are taken in arbiter order, so match them by (carrier, subband) in sequence
    queues = {}
    for carrier, k, rank, words in case.results:
        queues.setdefault((carrier, k), []).append((rank, words))
    candidate_position = 0
    for start in range(0, len(beams), 16):
        carrier, k = int(beams[start][0]), int(beams[start][1])
        rank, words = queues[(carrier, k)].pop(0)
        Q, _ = model.load_words(words)
        A, C = model.beam_correlation(Q, rank)
        for l in range(16):
            fields = beams[start + l]
            got = (int(fields[2], 16), model.signed(int(fields[3], 16), 23), model.signed(int(fields[4], 16), 23))
            assert got == (A[l], C[l][0], C[l][1]), "carrier %d subband %d beam %d: %s, model %s" % (
                carrier, k, l, got, (A[l], C[l][0], C[l][1]))
        metrics = model.candidate_metrics(A, C, rank)
        for c in model.candidate_list(rank):
            fields = candidates[candidate_position]
            candidate_position += 1
            n = model.best_i2(metrics[c])
            got = (int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3], 16), int(fields[4]))
            assert got == (carrier, k, c, metrics[c][n], n), "candidate %s, model %s" % (got, (carrier, k, c, metrics[c][n], n))
    assert candidate_position == len(candidates)


def check_reports(case, directory):
    lines = (directory / "report.out").read_text().splitlines()
    got = [[] for _ in range(4)]
    current = None
    for line in lines:
        last, data = line.split()
        word = int(data, 16)
        if current is None:
            current = [(int(last), word)]
        else:
            current.append((int(last), word))
        if int(last):
            got[current[0][1] & 3].append(current)
            current = None
    assert current is None, "report ends inside a record"
    for carrier in range(4):
        assert got[carrier] == case.records[carrier], "carrier %d records differ:\n%s\nmodel\n%s" % (
            carrier, got[carrier], case.records[carrier])


def subband_interval(directory):
    starts = [int(line.split()[0]) for line in (directory / "subbands.out").read_text().splitlines() if "start" in line]
    return starts


# tests

def test_every_rank():
    rng = random.Random(11)
    case = Case("ranks", hysteresis=rng.randrange(1 << 18))
    for slot in range(3):
        for carrier in range(4):
            rank = 1 + (carrier + slot) % 4
            random_slot(case, rng, carrier, rank, rng.choice([1, 2, 5, 19]), raw_share=0.1)
    case.end_phase()
    assert dr4_present(case.results), "no rank-2 subband whose pair co-phasing differs from its first beam's"
    directory = run_case(case, seed=3)
    check_beams_and_candidates(case, directory)
    check_reports(case, directory)


def test_hysteresis_rank_two_to_four():
    rng = random.Random(5)
    case = Case("hysteresis", hysteresis=(1 << 24) - 1)
    # A rank-2 report with i1,3 = 3 (beams l and l + 12), then a rank-4 slot that keeps it
    for attempt in range(200):
        trial = model.Carrier(0)
        l = rng.randrange(16)
        subbands = [subspace_words(rng, 2, beams=[l, (l + 12) % 16], noise=0.05) for _ in range(3)]
        record = None
        for k, words in enumerate(subbands):
            record = trial.subband(k, k == 2, 1, words, case.hysteresis) or record
        if (record[0][1] >> 24) & 3 == 3:
            break
    else:
        raise AssertionError("no rank-2 slot with i1,3 = 3 found")
    first = case.slot(0, 2, subbands)
    second = random_slot(case, rng, 0, 4, 4)
    assert (first[0][1] >> 24) & 3 == 3
    assert (second[0][1] >> 31) & 1 == 1 and (second[0][1] >> 24) & 3 == 2
    assert (second[0][1] >> 20) & 15 == (first[0][1] >> 20) & 15
    # and back to rank 2 and 1 with a margin that the model sometimes keeps
    random_slot(case, rng, 0, 2, 2)
    random_slot(case, rng, 0, 1, 3)
    for carrier in range(1, 4):
        random_slot(case, rng, carrier, 2, 3)
        random_slot(case, rng, carrier, 3, 2)
    case.end_phase()
    directory = run_case(case, seed=7)
    check_beams_and_candidates(case, directory)
    check_reports(case, directory)


def test_clear_and_stale_memory():
    rng = random.Random(9)
    case = Case("clear", hysteresis=1 << 12, gap=0, ready=100)
    for phase in range(3):
        for carrier in range(4):
            for slot in range(2):
                random_slot(case, rng, carrier, rng.randrange(1, 5), rng.randrange(1, 7))
        case.end_phase()
    directory = run_case(case, seed=13)
    check_beams_and_candidates(case, directory)
    check_reports(case, directory)


def test_throughput_rank_four():
    rng = random.Random(21)
    case = Case("throughput", gap=0, ready=100)
    for carrier in range(4):
        random_slot(case, rng, carrier, 4, 19)
    case.end_phase()
    directory = run_case(case)
    check_reports(case, directory)
    starts = subband_interval(directory)
    intervals = [b - a for a, b in zip(starts[8:], starts[9:])]
    print("FIGURE pmi_subband_cycles %d" % max(intervals))
    assert max(intervals) < 200


if __name__ == "__main__":
    failed = 0
    tests = [test_every_rank, test_hysteresis_rank_two_to_four, test_clear_and_stale_memory, test_throughput_rank_four]
    for test in tests:
        try:
            test()
            print("PASS", test.__name__)
        except Exception as error:
            failed += 1
            print("FAIL", test.__name__, error)
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    sys.exit(1 if failed else 0)
