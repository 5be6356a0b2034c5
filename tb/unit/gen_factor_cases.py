#!/usr/bin/env python3
"""Cases for the factor unit testbench, expected values from the reference model.

Each case gives the factor memory before the step (128 words of 64 bits), the
tiles' column sums, whether the reduce runs and with CLEAR, the memory and
NOT_PD expected after the reduce and the factor step, and the eight pivots.
"""

import os
import random
import sys

# run from the repository root
sys.path.insert(0, os.path.join(os.getcwd(), "model"))

from bgo_model import factor, gram_sums  # noqa: E402
from fp32 import NEG_ZERO, POS_ZERO, QNAN, add, fma, from_float, negate  # noqa: E402

MODE_REDUCE = 0
MODE_FACTOR = 1

POS_INF = 0x7F800000
NEG_INF = 0xFF800000


def words_of(m):
    """8x8 matrix to the 32 memory words of its region."""
    return [(m[i][2 * k + 1] << 32) | m[i][2 * k] for i in range(8) for k in range(4)]


def matrix_of(words):
    m = [[0] * 8 for _ in range(8)]
    for i in range(8):
        for k in range(4):
            w = words[4 * i + k]
            m[i][2 * k] = w & 0xFFFFFFFF
            m[i][2 * k + 1] = w >> 32
    return m


def random_word(rng):
    return rng.getrandbits(32)


def random_float(rng, low=-8, high=8):
    value = rng.uniform(1.0, 2.0) * 2.0 ** rng.randint(low, high)
    if rng.random() < 0.5:
        value = -value
    return from_float(value)


def gram_of(rows):
    """Sums of one SELF pass of the given rows, sums[k][i]."""
    return gram_sums(rows, rows)


def spd_rows(rng, count=12, scale=0):
    rows = []
    for _ in range(count):
        rows.append([from_float(rng.gauss(0.0, 1.0) * 2.0 ** scale) for _ in range(8)])
    return rows


def with_lower(rng, g):
    """Garbage below the diagonal, which the factor step must not read."""
    g = [row[:] for row in g]
    for i in range(8):
        for k in range(i):
            g[i][k] = random_word(rng)
    return g


def run_case(name, mode, clear, memory, sums):
    memory = list(memory)
    if mode == MODE_REDUCE:
        g = matrix_of(memory[0:32])
        for i in range(8):
            for k in range(8):
                base = POS_ZERO if clear else g[i][k]
                g[i][k] = add(base, sums[k][i])
        memory[0:32] = words_of(g)
    g = matrix_of(memory[0:32])
    r, x, not_pd = factor(g)
    memory[32:64] = words_of(r)
    memory[64:96] = words_of(x)

    # pivots as they reach the square root, for the bench's pivot check
    pivots = []
    for j in range(8):
        d = g[j][j]
        for m in range(j):
            d = fma(negate(r[m][j]), r[m][j], d)
        pivots.append(d)
    return name, mode, clear, sums, memory, int(not_pd), pivots


def garbage_memory(rng):
    return [rng.getrandbits(64) for _ in range(128)]


def cases(rng):
    zero_sums = [[POS_ZERO] * 8 for _ in range(8)]
    identity = [[from_float(1.0) if i == k else POS_ZERO for k in range(8)] for i in range(8)]

    # identity, factor alone, garbage below the diagonal
    memory = garbage_memory(rng)
    memory[0:32] = words_of(with_lower(rng, identity))
    yield ("identity", MODE_FACTOR, 0, memory, zero_sums)

    # identity through the reduce with zero sums
    memory = garbage_memory(rng)
    memory[0:32] = words_of(identity)
    yield ("identity_reduce", MODE_REDUCE, 0, memory, zero_sums)

    # identity from CLEAR and sums of ones on the diagonal
    sums = [[from_float(1.0) if i == k else NEG_ZERO for i in range(8)] for k in range(8)]
    yield ("identity_clear", MODE_REDUCE, 1, garbage_memory(rng), sums)

    # positive definite from a SELF pass, with CLEAR
    for n in range(6):
        sums = gram_of(spd_rows(rng, count=12 + n, scale=n - 2))
        yield (f"spd_clear_{n}", MODE_REDUCE, 1, garbage_memory(rng), sums)

    # accumulated over two passes, no CLEAR
    for n in range(4):
        first = gram_of(spd_rows(rng))
        memory = garbage_memory(rng)
        g = [[add(POS_ZERO, first[k][i]) for k in range(8)] for i in range(8)]
        memory[0:32] = words_of(g)
        yield (f"spd_accumulate_{n}", MODE_REDUCE, 0, memory, gram_of(spd_rows(rng)))

    # wide dynamic range, products near the flush limit
    for n in range(3):
        scales = [rng.randint(-60, 60) for _ in range(8)]
        rows = [[from_float(rng.gauss(0.0, 1.0) * 2.0 ** scales[k]) for k in range(8)] for _ in range(10)]
        yield (f"spd_range_{n}", MODE_REDUCE, 1, garbage_memory(rng), gram_of(rows))

    # not positive definite: negative pivot, zero pivots, rank deficient
    sums = gram_of(spd_rows(rng))
    g = [[add(POS_ZERO, sums[k][i]) for k in range(8)] for i in range(8)]
    g[4][4] = from_float(-1.0)
    memory = garbage_memory(rng)
    memory[0:32] = words_of(with_lower(rng, g))
    yield ("not_pd_negative", MODE_FACTOR, 0, memory, zero_sums)

    g = [row[:] for row in identity]
    g[0][0] = POS_ZERO
    memory = garbage_memory(rng)
    memory[0:32] = words_of(g)
    yield ("not_pd_zero_first", MODE_FACTOR, 0, memory, zero_sums)

    g = [row[:] for row in identity]
    g[5][5] = NEG_ZERO
    memory = garbage_memory(rng)
    memory[0:32] = words_of(g)
    yield ("not_pd_negative_zero", MODE_FACTOR, 0, memory, zero_sums)

    g = [row[:] for row in identity]
    g[7][7] = 0x00000001
    memory = garbage_memory(rng)
    memory[0:32] = words_of(g)
    yield ("not_pd_subnormal_last", MODE_FACTOR, 0, memory, zero_sums)

    sums = gram_of(spd_rows(rng, count=3))
    yield ("not_pd_rank_three", MODE_REDUCE, 1, garbage_memory(rng), sums)

    # special values in G
    specials = [QNAN, 0x7F812345, 0xFFC00001, POS_INF, NEG_INF, NEG_ZERO, 0x00400000, 0x80000001,
                0x7F7FFFFF, 0x00800000]
    for n, value in enumerate(specials):
        sums = gram_of(spd_rows(rng))
        g = [[add(POS_ZERO, sums[k][i]) for k in range(8)] for i in range(8)]
        i = rng.randint(0, 7)
        k = rng.randint(i, 7)
        g[i][k] = value
        memory = garbage_memory(rng)
        memory[0:32] = words_of(with_lower(rng, g))
        yield (f"special_{n}_{i}{k}", MODE_FACTOR, 0, memory, zero_sums)

    g = [row[:] for row in identity]
    g[0][0] = POS_INF
    memory = garbage_memory(rng)
    memory[0:32] = words_of(g)
    yield ("special_inf_pivot", MODE_FACTOR, 0, memory, zero_sums)

    g = [row[:] for row in identity]
    g[0][0] = 0x00000010
    memory = garbage_memory(rng)
    memory[0:32] = words_of(g)
    yield ("special_subnormal_pivot", MODE_FACTOR, 0, memory, zero_sums)

    # special values in the sums, with and without CLEAR
    for n in range(4):
        sums = gram_of(spd_rows(rng))
        for _ in range(3):
            sums[rng.randint(0, 7)][rng.randint(0, 7)] = rng.choice(specials)
        memory = garbage_memory(rng)
        yield (f"special_sums_{n}", MODE_REDUCE, n % 2, memory, sums)

    # random bit patterns everywhere
    for n in range(40):
        sums = [[random_word(rng) for _ in range(8)] for _ in range(8)]
        yield (f"bits_{n}", MODE_REDUCE, n % 2, garbage_memory(rng), sums)

    # random values of moderate range
    for n in range(120):
        sums = [[random_float(rng) for _ in range(8)] for _ in range(8)]
        memory = garbage_memory(rng)
        if n % 3 == 0:
            sums = gram_of(spd_rows(rng, count=rng.randint(8, 20), scale=rng.randint(-20, 20)))
        g = [[random_float(rng) for _ in range(8)] for _ in range(8)]
        memory[0:32] = words_of(g)
        yield (f"random_{n}", MODE_REDUCE, n % 2, memory, sums)


def main():
    out = sys.argv[1] if len(sys.argv) > 1 else "factor_cases.hex"
    rng = random.Random(20240611)
    count = 0
    with open(out, "w") as f:
        for spec in cases(rng):
            name, mode, clear, sums, memory, not_pd, pivots = run_case(*spec)
            before = spec[3]
            f.write(f"case {name} {mode} {clear} {not_pd}\n")
            f.write(" ".join(f"{w:016x}" for w in before) + "\n")
            f.write(" ".join(f"{sums[k][i]:08x}" for i in range(8) for k in range(8)) + "\n")
            f.write(" ".join(f"{w:016x}" for w in memory) + "\n")
            f.write(" ".join(f"{d:08x}" for d in pivots) + "\n")
            count += 1
    print(f"{count} cases written to {out}")


if __name__ == "__main__":
    main()
