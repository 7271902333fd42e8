#!/usr/bin/env python3
"""Write the orthonormalizer unit vectors from the reference model."""

import collections
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import csi_model as model  # noqa: E402

OUTPUT = os.path.join(HERE, "..", "cases", "unit_ortho", "vectors.hex")
COVERED = ["coefficient saturated", "residual saturated", "tiny norm", "odd leading one", "even leading one",
           "eigenvalue below range", "eigenvalue above range", "eigenvalue in range", "eigenvalue short excess",
           "eigenvalue zero excess", "rank 1", "rank 2", "rank 3", "rank 4"]
PORTS = 8
COLUMNS = 4


def random_unitary(rng):
    """Columns of a random unitary 8x4 matrix, as floats."""
    columns = []
    while len(columns) < COLUMNS:
        v = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(PORTS)]
        for q in columns:
            c = sum(q[i].conjugate() * v[i] for i in range(PORTS))
            v = [v[i] - c * q[i] for i in range(PORTS)]
        norm = math.sqrt(sum(abs(z) ** 2 for z in v))
        if norm > 1e-6:
            columns.append([z / norm for z in v])
    return columns


def quantize(columns, scale, width):
    limit = (1 << (width - 1)) - 1
    V = [[(0, 0)] * COLUMNS for _ in range(PORTS)]
    for j, column in enumerate(columns):
        for i, z in enumerate(column):
            re = max(-limit - 1, min(limit, round(z.real * scale)))
            im = max(-limit - 1, min(limit, round(z.imag * scale)))
            V[i][j] = (re, im)
    return V


def tracked_update(rng, rank, step):
    """V = Q + 2^-s R' Q from a random subspace Q and a covariance with a rank-4 structure."""
    Q = quantize(random_unitary(rng), 1 << 14, 16)
    gains = sorted((rng.uniform(0.05, 1.0) for _ in range(4)), reverse=True)
    directions = random_unitary(rng)
    snapshots = []
    amplitude = rng.choice([30, 200, 1000, 2000])
    for _ in range(64):
        h = [0j] * PORTS
        for gain, d in zip(gains, directions):
            a = complex(rng.gauss(0, 1), rng.gauss(0, 1)) * gain
            h = [h[i] + a * d[i] for i in range(PORTS)]
        h = [h[i] + complex(rng.gauss(0, 0.05), rng.gauss(0, 0.05)) for i in range(PORTS)]
        snapshots.append([(max(-2048, min(2047, round(z.real * amplitude))),
                           max(-2048, min(2047, round(z.imag * amplitude)))) for z in h])
    R = model.covariance(snapshots)
    Rp, e = model.scale(R)
    V = model.update(Rp, Q, rank, step)
    for j in range(rank, COLUMNS):
        for i in range(PORTS):
            V[i][j] = random_value(rng, 20)
    return V, e


def random_value(rng, width):
    return (rng.randrange(-(1 << (width - 1)), 1 << (width - 1)),
            rng.randrange(-(1 << (width - 1)), 1 << (width - 1)))


def random_v(rng, width):
    return [[random_value(rng, width) for _ in range(COLUMNS)] for _ in range(PORTS)]


def directed_cases(rng):
    cases = []
    full = (1 << 19) - 1

    # zero column, and a column equal to the one before (residual zero)
    for rank in range(1, 5):
        V = random_v(rng, 18)
        for i in range(PORTS):
            V[i][rank - 1] = (0, 0)
        cases.append((V, rank, 0, 0))
    V = random_v(rng, 18)
    for i in range(PORTS):
        V[i][2] = V[i][1]
    cases.append((V, 4, 1, 3))

    # tiny norms around 2^14: a single entry of 127 or 128
    for value in (127, 128, 129, 181, 182):
        for j in range(COLUMNS):
            V = random_v(rng, 19)
            for i in range(PORTS):
                V[i][j] = (value, 0) if i == (j + 3) % PORTS else (0, 0)
            cases.append((V, 4, 0, 0))

    # nearly parallel columns leave a tiny residual
    for offset in (0, 1, 2, 40):
        V = random_v(rng, 19)
        for i in range(PORTS):
            for j in range(1, COLUMNS):
                re, im = V[i][0]
                V[i][j] = (re + (offset if i == j else 0), im)
        cases.append((V, 4, 2, 5))

    # saturation: full-scale equal columns drive the coefficients and residuals to their limits
    for sign in ((1, 1), (1, -1), (-1, 1)):
        V = [[(sign[0] * full, sign[1] * full)] * COLUMNS for _ in range(PORTS)]
        cases.append((V, 4, 7, 15))
        V = [[(sign[0] * full if (i + j) % 2 else -sign[0] * full, sign[1] * full) for j in range(COLUMNS)]
             for i in range(PORTS)]
        cases.append((V, 4, 7, 15))
        V = [[(-(1 << 19), -(1 << 19))] * COLUMNS for _ in range(PORTS)]
        cases.append((V, 4, 0, 0))

    # eigenvalue code limits: every step and exponent on large and small norms
    for step in range(8):
        for exponent in (0, 3, 9, 15):
            V = random_v(rng, rng.choice([15, 16, 17, 20]))
            cases.append((V, rng.randint(1, 4), step, exponent))

    # rounding ties: q_0 has entries of exactly 2^13 in rows 0 to 3, and with one odd entry
    # among those rows the coefficient sums fall halfway between two results
    for power in (8, 11, 15, 18):
        for sign in (1, -1):
            V = random_v(rng, 12)
            for i in range(PORTS):
                V[i][0] = (sign * (1 << power), 0) if i < 4 else (0, 0)
                for j in range(1, COLUMNS):
                    re, im = V[i][j]
                    V[i][j] = (re | 1, im | 1) if i == 0 else (re & ~1, im & ~1)
            cases.append((V, 4, 0, 0))

    # small magnitudes
    for width in (3, 5, 7, 8, 9, 10, 12):
        for rank in range(1, 5):
            cases.append((random_v(rng, width), rank, rng.randrange(8), rng.randrange(16)))
    return cases


def residual_saturation_cases(rng, wanted):
    """Column 1 repeats column 0, so q_1 falls back to e_1 and is not orthogonal to q_0.

    Column 0 leans towards one row of a full-scale column 2, and the two projections of
    column 2 then add up beyond the residual's range in that row."""
    full = (1 << 19) - 1
    cases = []
    while len(cases) < wanted:
        V2 = [(rng.choice([full, -full - 1]), rng.choice([full, -full - 1])) for _ in range(PORTS)]
        norm = math.sqrt(sum(a * a + b * b for a, b in V2))
        direction = [complex(a, b) / norm for a, b in V2]
        row = rng.randrange(PORTS)
        direction[row] += rng.uniform(0.3, 3) * (1 if V2[row][0] > 0 else -1)
        peak = max(max(abs(z.real), abs(z.imag)) for z in direction)
        V0 = [(round(z.real / peak * full), round(z.imag / peak * full)) for z in direction]
        V = [[V0[i], V0[i], V2[i], V2[i]] for i in range(PORTS)]
        counts = collections.Counter()
        Q, eig = model.orthonormalize(V, 4, 0, 0)
        check_and_count(V, 4, 0, 0, Q, eig, counts)
        if counts["residual saturated"]:
            cases.append((V, 4, rng.randrange(8), rng.randrange(16)))
    return cases


def random_cases(rng, count):
    cases = []
    for index in range(count):
        rank = index % 4 + 1
        step = rng.randrange(8)
        kind = index % 3
        if kind == 0:
            V, e = tracked_update(rng, rank, step)
        elif kind == 1:
            V = random_v(rng, rng.randint(8, 20))
            e = rng.randrange(16)
        else:
            V = quantize(random_unitary(rng), rng.choice([1 << 14, 1 << 16, 1 << 18]), 20)
            e = rng.randrange(16)
        cases.append((V, rank, step, e))
    return cases


def sat(x, width):
    return max(-(1 << (width - 1)), min((1 << (width - 1)) - 1, x))


def rnd(x, n):
    return (x + (1 << (n - 1))) >> n


def check_and_count(V, rank, step, e, Q, eig, counts):
    """Recompute the orthonormalization from the specification and count the corner cases hit."""
    q = []
    for j in range(rank):
        c = []
        for k in range(j):
            re = sum(q[k][i][0] * V[i][j][0] + q[k][i][1] * V[i][j][1] for i in range(PORTS))
            im = sum(q[k][i][0] * V[i][j][1] - q[k][i][1] * V[i][j][0] for i in range(PORTS))
            c.append((sat(rnd(re, 14), 22), sat(rnd(im, 14), 22)))
            counts["coefficient saturated"] += c[-1] != (rnd(re, 14), rnd(im, 14))
        u = []
        for i in range(PORTS):
            re = sum(c[k][0] * q[k][i][0] - c[k][1] * q[k][i][1] for k in range(j))
            im = sum(c[k][0] * q[k][i][1] + c[k][1] * q[k][i][0] for k in range(j))
            z = (V[i][j][0] - rnd(re, 14), V[i][j][1] - rnd(im, 14))
            u.append((sat(z[0], 22), sat(z[1], 22)))
            counts["residual saturated"] += u[-1] != z
        n = sum(a * a + b * b for a, b in u)
        if n < (1 << 14):
            counts["tiny norm"] += 1
            q.append([((1 << 14) if i == j else 0, 0) for i in range(PORTS)])
            continue
        counts["odd leading one" if (n.bit_length() - 1) % 2 else "even leading one"] += 1
        counts["norm of 2^44 or more"] += n >= 1 << 44
        y, E = model.inv_sqrt(n)
        column = []
        for a, b in u:
            z = (rnd(a * y, E // 2 + 1), rnd(b * y, E // 2 + 1))
            column.append((sat(z[0], 16), sat(z[1], 16)))
            counts["q saturated"] += column[-1] != z
        q.append(column)
        G = n - (1 << 28)
        if G > 0:
            p = G.bit_length() - 1
            E5 = p + step + e - 14
            counts["eigenvalue below range" if E5 < 1 else "eigenvalue above range" if E5 > 31 else
                   "eigenvalue in range"] += 1
            counts["eigenvalue short excess"] += p < 10 and 1 <= E5 <= 31
        else:
            counts["eigenvalue zero excess"] += 1
    for j in range(COLUMNS):
        for i in range(PORTS):
            expected = q[j][i] if j < rank else ((1 << 14) if i == j else 0, 0)
            assert Q[i][j] == expected, "model and specification differ"
    counts["rank %d" % rank] += 1


def record(V, rank, step, e, counts):
    Q, eig = model.orthonormalize(V, rank, step, e)
    check_and_count(V, rank, step, e, Q, eig, counts)
    words = model.store_words(Q, eig)
    flat = 0
    for j in range(COLUMNS):
        for i in range(PORTS):
            re, im = V[i][j]
            flat |= ((re & 0xFFFFF) | ((im & 0xFFFFF) << 20)) << (40 * (8 * j + i))
    text = "%x%x%x%0320x" % (rank - 1, step, e, flat)
    for word in reversed(words):
        text += "%016x" % word
    return text


def main():
    rng = random.Random(20240617)
    cases = directed_cases(rng) + residual_saturation_cases(rng, 4) + random_cases(rng, 1200)
    counts = collections.Counter()
    os.makedirs(os.path.dirname(OUTPUT), exist_ok=True)
    with open(OUTPUT, "w") as handle:
        handle.write("// generated by tests/unit/gen_ortho_vectors.py, do not edit\n")
        handle.write("// {rank - 1, step, exponent, v_flat[1279:0], word 16, ..., word 0}\n")
        for V, rank, step, e in cases:
            handle.write(record(V, rank, step, e, counts) + "\n")
    print("%d cases written to %s" % (len(cases), os.path.relpath(OUTPUT)))
    for name in sorted(counts):
        print("  %-26s %d" % (name, counts[name]))
    missing = [name for name in COVERED if counts[name] == 0]
    if missing:
        sys.exit("corner cases not hit: " + ", ".join(missing))


if __name__ == "__main__":
    main()
