"""Hand-computed checks of the reference model (python3 -m pytest, or python3 directly)."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import csi_model as model


def inner(Q, a, b):
    re = 0
    im = 0
    for i in range(model.PORTS):
        product = model.cmul_conj(Q[i][a], Q[i][b])
        re += product[0]
        im += product[1]
    return re, im


def test_seed_table():
    listed = [30894, 27945, 25705, 23930, 22479, 21263, 20225, 19326, 18536, 17837, 17211, 16646]
    assert [model.SEED[a] for a in range(4, 16)] == listed


def test_inverse_square_root_by_hand():
    # n = 25 * 2^24: E = 28, x = 25600, seed 25705, then 26200 and 26214 (0.8 at 2^15)
    assert model.inv_sqrt(25 << 24) == (26214, 28)


def test_orthonormal_column_by_hand():
    # column (0.75, 1.0) at 2^14 normalizes to (0.6, 0.8): 12288 * 26214 and 16384 * 26214, rounded at bit 15.
    # Column 1 (1.25j) has the same norm and 20480 * 26214 / 2^15 = 16383.5 rounds up.
    V = [[(0, 0)] * 4 for _ in range(8)]
    V[0][0] = (3 << 12, 0)
    V[1][0] = (4 << 12, 0)
    V[2][1] = (0, 5 << 12)
    Q, eig = model.orthonormalize(V, 2, 0, 0)
    assert Q[0][0] == (9830, 0)
    assert Q[1][0] == (13107, 0)
    assert Q[2][1] == (0, 16384)
    assert inner(Q, 0, 1) == (0, 0)
    assert [Q[i][2] for i in range(8)] == model.identity_column(2)
    assert [Q[i][3] for i in range(8)] == model.identity_column(3)
    # G = 25 * 2^24 - 2^28 = 9 * 2^24: p = 27, M = 0x480, E5 = 13
    assert eig[0] == (13 << 11) | 0x480
    assert eig[2] == 0 and eig[3] == 0


def test_random_input_orthonormal():
    import random
    rng = random.Random(7)
    snapshots = [[(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(8)] for _ in range(64)]
    Rp, e = model.scale(model.covariance(snapshots))
    V = model.update(Rp, model.identity_subspace(), 4, 0)
    Q, _ = model.orthonormalize(V, 4, 0, e)
    for a in range(4):
        for b in range(4):
            re, im = inner(Q, a, b)
            target = (1 << 28) if a == b else 0
            assert abs(re - target) < (1 << 16) and abs(im) < (1 << 16)


def eigen_words(amplitude):
    patterns = [(1, 0), (0, 1), (-1, 0), (0, -1), (1, 1), (-1, 1)]
    snapshots = []
    for s in range(64):
        snapshots.append([(amplitude * patterns[(s * (p + 1) + p) % 6][0],
                           amplitude * patterns[(s * (p + 1) + p) % 6][1]) for p in range(8)])
    Rp, e = model.scale(model.covariance(snapshots))
    V = model.update(Rp, model.identity_subspace(), 4, 2)
    _, eig = model.orthonormalize(V, 4, 2, e)
    return e, eig


def test_eigenvalues_sixteen_times_apart():
    # samples four times larger: e four higher, same mantissas, E5 four higher
    e_small, small = eigen_words(256)
    e_large, large = eigen_words(1024)
    assert e_large == e_small + 4
    for j in range(4):
        assert small[j] != 0
        assert large[j] & 0x7FF == small[j] & 0x7FF
        assert (large[j] >> 11) == (small[j] >> 11) + 4
        assert model.eigen_value(large[j]) == 16 * model.eigen_value(small[j])


def test_rank_two_cophasing():
    # C(l) = 1, C(l') = 3: beam l alone prefers n = 0, the pair (l, l + 4) needs n = 1
    A = [0] * 16
    C = [(0, 0)] * 16
    C[2] = (1, 0)
    C[6] = (3, 0)
    A[2] = 100
    A[6] = 100
    rank_one = model.candidate_metrics(A, C, 1)
    assert model.best_i2(rank_one[2]) == 0
    rank_two = model.candidate_metrics(A, C, 2)
    assert rank_two[2 + 16] == [196, 200]
    assert model.best_i2(rank_two[2 + 16]) == 1


def test_subband_count():
    counts = model.subband_prbs(15, 275)
    assert len(counts) == 19
    assert counts[0] == 1 and counts[-1] == 2
    assert sum(counts) == 275
    assert model.subband_prbs(0, 273)[-1] == 1


def test_march_diagnosis():
    # stuck-at-1 at 37 bit 60 fails every r0 and stuck-at-0 at 200 bit 3 every r1,
    # in both backgrounds: 10 failing reads, the first at 37 in element 1
    faults = [(37, 60, 1), (200, 3, 0)]
    first = model.bist_diagnosis(256, faults, 0)
    assert first & 1 == 1
    assert (first >> 1) & 0xFF == 10
    assert (first >> 9) & ((1 << 64) - 1) == (1 << 60) | (1 << 3)
    assert (first >> 73) & 0xFF == 37
    assert (first >> 81) & 7 == 1
    assert (first >> 84) & 1 == 0
    assert (first >> 85) & ((1 << 64) - 1) == 1 << 60
    assert first >> 149 == 1
    second = model.bist_diagnosis(256, faults, 1)
    assert (second >> 73) & 0xFF == 200
    assert (second >> 81) & 7 == 2
    assert (second >> 85) & ((1 << 64) - 1) == 1 << 3
    assert model.bist_diagnosis(256, faults, 10) >> 149 == 0
    assert model.bist_diagnosis(256, [], 0) == 0


def main():
    failures = 0
    tests = [name for name in sorted(globals()) if name.startswith("test_")]
    for name in tests:
        try:
            globals()[name]()
            print("PASS", name)
        except Exception as error:
            failures += 1
            print("FAIL", name, type(error).__name__, error)
    print("%d of %d passed" % (len(tests) - failures, len(tests)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
