#!/usr/bin/env python3
"""Write the unit test vectors of bgo_fma and bgo_divsqrt.

Expected results are computed exactly with Python integers, following the
Arithmetic section of the Forktail-BGO specification.
"""

import argparse
import math
import os
import random
import sys

QNAN = 0x7FC00000
POS_INF = 0x7F800000
SIGN = 0x80000000

COMMAND = "python3 tb/unit/gen_vectors.py"


def decode(bits):
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        return ("nan", sign) if fraction else ("inf", sign)
    if exponent == 0:
        return ("zero", sign)
    return ("num", sign, fraction | 0x800000, exponent - 150)


def round_rational(sign, numerator, denominator):
    """Round sign * numerator / denominator (both positive) to binary32."""
    k = numerator.bit_length() - denominator.bit_length()
    if (numerator << max(0, -k)) < (denominator << max(0, k)):
        k -= 1
    shift = 23 - k
    if shift >= 0:
        numerator <<= shift
    else:
        denominator <<= -shift
    mantissa, remainder = divmod(numerator, denominator)
    if 2 * remainder > denominator or (2 * remainder == denominator and mantissa & 1):
        mantissa += 1
    if mantissa == 1 << 24:
        mantissa >>= 1
        k += 1
    biased = k + 127
    sign_bit = SIGN if sign else 0
    if biased >= 255:
        return sign_bit | POS_INF
    if biased <= 0:
        return sign_bit
    return sign_bit | (biased << 23) | (mantissa - (1 << 23))


def round_dyadic(value, exponent):
    """Round value * 2**exponent, value a nonzero integer."""
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    if exponent >= 0:
        return round_rational(sign, magnitude << exponent, 1)
    return round_rational(sign, magnitude, 1 << -exponent)


def fma_ref(a, b, c):
    da, db, dc = decode(a), decode(b), decode(c)
    if "nan" in (da[0], db[0], dc[0]):
        return QNAN
    product_sign = da[1] ^ db[1]
    c_sign = dc[1]
    if (da[0] == "inf" and db[0] == "zero") or (da[0] == "zero" and db[0] == "inf"):
        return QNAN
    product_inf = da[0] == "inf" or db[0] == "inf"
    if product_inf and dc[0] == "inf" and product_sign != c_sign:
        return QNAN
    if product_inf:
        return (SIGN if product_sign else 0) | POS_INF
    if dc[0] == "inf":
        return (SIGN if c_sign else 0) | POS_INF
    product_zero = da[0] == "zero" or db[0] == "zero"
    if product_zero and dc[0] == "zero":
        return SIGN if (product_sign and c_sign) else 0

    terms = []
    if not product_zero:
        terms.append((-1 if product_sign else 1, da[2] * db[2], da[3] + db[3]))
    if dc[0] == "num":
        terms.append((-1 if c_sign else 1, dc[2], dc[3]))
    low = min(t[2] for t in terms)
    total = sum(s * m << (e - low) for s, m, e in terms)
    if total == 0:
        return 0
    return round_dyadic(total, low)


def sqrt_ref(x):
    dx = decode(x)
    if dx[0] == "nan":
        return QNAN
    if dx[0] == "zero":
        return SIGN if dx[1] else 0
    if dx[1]:
        return QNAN
    if dx[0] == "inf":
        return POS_INF
    mantissa, exponent = dx[2], dx[3]
    if exponent & 1:
        mantissa <<= 1
        exponent -= 1
    scaled = mantissa << 60
    root = math.isqrt(scaled)
    sticky = 1 if root * root != scaled else 0
    # the odd half below the root's lsb stands for a nonzero remainder
    return round_dyadic(2 * root + sticky, exponent // 2 - 31)


def recip_ref(x):
    dx = decode(x)
    if dx[0] == "nan":
        return QNAN
    sign_bit = SIGN if dx[1] else 0
    if dx[0] == "zero":
        return sign_bit | POS_INF
    if dx[0] == "inf":
        return sign_bit
    mantissa, exponent = dx[2], dx[3]
    if exponent <= 0:
        return round_rational(dx[1], 1 << -exponent, mantissa)
    return round_rational(dx[1], 1, mantissa << exponent)


def is_tie(numerator, denominator):
    """True when numerator / denominator lies exactly halfway between two binary32 neighbours."""
    k = numerator.bit_length() - denominator.bit_length()
    if (numerator << max(0, -k)) < (denominator << max(0, k)):
        k -= 1
    shift = 23 - k
    if shift >= 0:
        numerator <<= shift
    else:
        denominator <<= -shift
    return 2 * (numerator % denominator) == denominator


def fma_classes(a, b, c):
    """Names of the corner cases that one fma vector exercises."""
    da, db, dc = decode(a), decode(b), decode(c)
    result = fma_ref(a, b, c)
    kinds = [d[0] for d in (da, db, dc)]
    classes = set()
    if "nan" in kinds:
        classes.add("nan input")
    elif result == QNAN:
        classes.add("invalid operation")
    if "inf" in kinds:
        classes.add("infinite input")
    if any((x & 0x7F800000) == 0 and (x & 0x7FFFFF) for x in (a, b, c)):
        classes.add("subnormal input")
    if any(k == "zero" for k in kinds) and (result & 0x7FFFFFFF) == 0:
        classes.add("zero operand, zero result")
    if kinds != ["num", "num", "num"]:
        if kinds == ["num", "num", "zero"] and (result & 0x7FFFFFFF) == 0:
            classes.add("product flushed to zero")
        return classes
    product = da[2] * db[2]
    product_exp = da[3] + db[3]
    sign = -1 if (da[1] ^ db[1]) else 1
    c_sign = -1 if dc[1] else 1
    low = min(product_exp, dc[3])
    total = sign * product * 2 ** (product_exp - low) + c_sign * dc[2] * 2 ** (dc[3] - low)
    top = max(product.bit_length() + product_exp, dc[2].bit_length() + dc[3])
    if total == 0:
        classes.add("exact cancellation")
        return classes
    magnitude = abs(total)
    if sign != c_sign and magnitude.bit_length() + low < top - 24:
        classes.add("massive cancellation")
    gap = (dc[2].bit_length() + dc[3]) - (product.bit_length() + product_exp)
    if gap > 25:
        classes.add("c far above product")
    if gap < -25:
        classes.add("c far below product")
    numerator, denominator = (magnitude << low, 1) if low >= 0 else (magnitude, 1 << -low)
    if is_tie(numerator, denominator):
        classes.add("tie")
    exact_below = magnitude.bit_length() + low <= -126
    if (result & 0x7FFFFFFF) == 0x00800000 and exact_below:
        classes.add("rounds up to 2^-126")
    if (result & 0x7FFFFFFF) == 0 and exact_below:
        classes.add("flushed below 2^-126")
    if (result & 0x7FFFFFFF) == 0x7F800000:
        classes.add("overflow")
    return classes


def make_float(sign, mantissa, exponent):
    """Exact binary32 for mantissa * 2**exponent, which must be representable."""
    value = round_dyadic(mantissa, exponent) if mantissa else 0
    assert (value & 0x7FFFFFFF) == 0 or decode(value)[0] == "num"
    return value | (SIGN if sign else 0)


SPECIALS = [
    0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800001,
    0xFFC00001, 0x00000001, 0x007FFFFF, 0x80000001, 0x00800000, 0x80800000,
    0x00800001, 0x3F800000, 0xBF800000, 0x3FC00000, 0x7F7FFFFF, 0xFF7FFFFF,
    0x40000000, 0x3F000000, 0x40400000, 0x3F800001, 0x3FFFFFFF,
]


def random_normal(rng, low=1, high=254, sign=None):
    s = rng.randrange(2) if sign is None else sign
    return (s << 31) | (rng.randint(low, high) << 23) | rng.randrange(1 << 23)


def with_exponent(rng, exponent, sign=None, fraction=None):
    s = rng.randrange(2) if sign is None else sign
    f = rng.randrange(1 << 23) if fraction is None else fraction
    return (s << 31) | (exponent << 23) | f


def short_fraction(rng):
    bits = rng.randint(0, 12)
    return (rng.randrange(1 << bits) << (23 - bits)) if bits else 0


def pattern_fraction(rng):
    choice = rng.randrange(5)
    if choice == 0:
        return 0x7FFFFF
    if choice == 1:
        return short_fraction(rng)
    if choice == 2:
        return 0x7FFFFF ^ short_fraction(rng)
    if choice == 3:
        return rng.randrange(1 << 23) & ~((1 << rng.randint(0, 22)) - 1)
    return rng.randrange(1 << 23)


def clamp_exponent(value):
    return min(254, max(1, value))


# low 23 bits of a product in [2^46, 2^47), the bits below its result lsb
NEAR_MIDPOINT = [0x3FFFFF, 0x400000, 0x400001, 0x000000, 0x000001, 0x7FFFFF]


def product_with_low_bits(rng, low_bits):
    """Mantissas whose product lies in [2^46, 2^47) and ends in the given 23 bits."""
    while True:
        a_man = rng.randrange(1 << 23, 1 << 24) | 1
        b_man = (1 << 23) | (low_bits * pow(a_man, -1, 1 << 23)) % (1 << 23)
        if a_man * b_man < 1 << 47:
            return a_man, b_man


def near_midpoint_case(rng, low_bits, shift, c_sign, c_fraction):
    """Product close to a rounding boundary plus a c placed shift places below it."""
    a_man, b_man = product_with_low_bits(rng, low_bits)
    ea = rng.randint(110, 160)
    eb = rng.randint(110, 160)
    ec = ea + eb - 100 - shift
    a = (rng.randrange(2) << 31) | (ea << 23) | (a_man - (1 << 23))
    b = (rng.randrange(2) << 31) | (eb << 23) | (b_man - (1 << 23))
    c = (c_sign << 31) | (ec << 23) | c_fraction
    return a, b, c


def small_residual_case(rng, bits):
    """c cancels the rounded product, leaving a residual of about the given bit length."""
    residual = rng.randrange(1 << bits, 1 << (bits + 1)) if bits else 1
    a_man, b_man = product_with_low_bits(rng, residual if rng.randrange(2) else (1 << 23) - residual)
    ea = rng.randint(90, 160)
    eb = rng.randint(90, 160)
    a = (rng.randrange(2) << 31) | (ea << 23) | (a_man - (1 << 23))
    b = (rng.randrange(2) << 31) | (eb << 23) | (b_man - (1 << 23))
    return a, b, fma_ref(a, b, SIGN) ^ SIGN


def fma_directed():
    cases = []
    for a in SPECIALS:
        for b in SPECIALS:
            for c in SPECIALS:
                cases.append((a, b, c))

    one = 0x3F800000
    min_normal = 0x00800000
    # products that round up to 2^-126 or stay just below it
    cases.append((make_float(0, 31, -81), make_float(0, 1082401, -70), 0))
    cases.append((make_float(1, 31, -81), make_float(0, 1082401, -70), 0))
    cases.append((make_float(0, 31, -81), make_float(0, 1082401, -70), 0x80000000))
    cases.append((make_float(0, 31, -82), make_float(0, 1082401, -70), 0))
    cases.append((0x3F7FFFFF, min_normal, 0))
    cases.append((0x3F7FFFFF, min_normal, 0x80000000))
    cases.append((0x3F800001, 0x007FFFFF | 0x00800000, 0))
    for shift in range(140, 160):
        tiny = make_float(0, 1, -shift // 2)
        other = make_float(1, 1, -(shift - shift // 2))
        cases.append((tiny, other, min_normal))
        cases.append((tiny, other ^ SIGN, 0x80800000))
        cases.append((tiny, make_float(1, 3, -(shift - shift // 2) - 1), min_normal))
    cases.append((min_normal, 0x3F000000, min_normal))
    cases.append((min_normal, 0x3F000000, 0x80800000))
    cases.append((min_normal, 0xBF000000, 0x00800001))
    cases.append((min_normal, 0x40000000, 0x81000000))
    # overflow and the largest finite value
    max_float = 0x7F7FFFFF
    cases.append((max_float, 0x40000000, 0xFF7FFFFF))
    cases.append((max_float, one, max_float))
    cases.append((max_float, one, 0x73000000))
    cases.append((max_float, one, 0x72FFFFFF))
    cases.append((max_float, one, 0x73000001))
    cases.append((max_float, 0xBF800000, 0xF3000000))
    cases.append((0x5F800000, 0x5F800000, 0))
    cases.append((0x5F7FFFFF, 0x5F800000, 0))
    cases.append((0x5F800000, 0x5F800000, 0xFF7FFFFF))
    # exact cancellation and signed zeros
    cases.append((0x3FC00000, 0x40000000, 0xC0400000))
    cases.append((0xBFC00000, 0x40000000, 0x40400000))
    cases.append((one, 0xBF800000, one))
    cases.append((0x0DA24260, 0x0DA24260, 0x80000000))
    cases.append((0x8DA24260, 0x0DA24260, 0x00000000))
    cases.append((0x8DA24260, 0x0DA24260, 0x80000000))
    # ties to even around 1.0
    cases.append((one, one, 0x33800000))
    cases.append((one, one, 0xB3800000))
    cases.append((0x3F800001, one, 0x33800000))
    cases.append((0x3F800001, one, 0xB3800000))
    cases.append((0x3F800001, 0x3F800001, 0))
    cases.append((0x3F800001, 0x3F800001, 0xB4000000))
    cases.append((0x3FFFFFFF, 0x3FFFFFFF, 0))
    cases.append((0x3FFFFFFF, 0x3FFFFFFF, 0xC0800000))
    # massive cancellation, the result is the rounding error of the product
    for a, b in [(0x3FFFFFFF, 0x3FFFFFFF), (0x3F800001, 0x3F7FFFFF),
                 (0x4B7FFFFF, 0x4B7FFFFF), (0x3F8CCCCD, 0x3F8CCCCD),
                 (0x00C00001, 0x3F7FFFFF), (0x7EFFFFFF, 0x3F7FFFFF)]:
        product = fma_ref(a, b, 0x80000000)
        cases.append((a, b, product ^ SIGN))
        cases.append((a ^ SIGN, b, product))
    # products next to a rounding boundary with c at the sticky and clamp limits
    rng = random.Random(7)
    for shift in range(44, 81):
        for low_bits in NEAR_MIDPOINT:
            for c_sign in range(2):
                for c_fraction in [0, 0x7FFFFF]:
                    cases.append(near_midpoint_case(rng, low_bits, shift, c_sign, c_fraction))
    # massive cancellation down to every residual length
    for bits in range(23):
        for _ in range(8):
            cases.append(small_residual_case(rng, bits))
    # c far above or below the product
    for gap in [24, 25, 26, 27, 28, 48, 49, 50, 51, 73, 74, 75, 76, 100]:
        for sign in range(2):
            cases.append((one, one, with_exponent(random.Random(gap), 127 + gap, sign, 0)))
            cases.append((one, 0x3FFFFFFF, with_exponent(random.Random(gap), 127 + gap, sign, 0x7FFFFF)))
            cases.append((with_exponent(random.Random(gap), 127 + gap, sign, 0), one, 0x3F800000))
            cases.append((with_exponent(random.Random(gap), 127 + gap, sign, 0x7FFFFF), one, 0xBFFFFFFF))
            cases.append((with_exponent(random.Random(gap), 127 + gap, sign, 0), one, 0xBF800001))
    return cases


def fma_random(rng, count):
    cases = []
    while len(cases) < count:
        kind = rng.randrange(100)
        if kind < 10:
            a, b, c = rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32)
        elif kind < 20:
            a, b, c = random_normal(rng), random_normal(rng), random_normal(rng)
        elif kind < 45:
            ea = rng.randint(67, 187)
            eb = rng.randint(67, 187)
            ec = clamp_exponent(ea + eb - 127 + rng.randint(-30, 30))
            a, b, c = with_exponent(rng, ea), with_exponent(rng, eb), with_exponent(rng, ec)
        elif kind < 55:
            ea = rng.randint(1, 126)
            eb = clamp_exponent(127 - ea + rng.randint(-30, 30))
            a, b = with_exponent(rng, ea), with_exponent(rng, eb)
            choice = rng.randrange(4)
            if choice == 0:
                c = rng.choice([0, SIGN])
            elif choice == 1:
                c = with_exponent(rng, rng.randint(1, 3))
            elif choice == 2:
                c = with_exponent(rng, 1, fraction=rng.choice([0, 1, 0x7FFFFF, rng.randrange(1 << 23)]))
            else:
                c = with_exponent(rng, rng.randint(1, 30))
        elif kind < 60:
            ea = rng.randint(127, 254)
            eb = clamp_exponent(254 - ea + 127 + rng.randint(-3, 2))
            a, b = with_exponent(rng, ea), with_exponent(rng, eb)
            c = with_exponent(rng, rng.randint(230, 254)) if rng.randrange(2) else rng.choice([0, SIGN])
        elif kind < 70:
            ea = rng.randint(40, 214)
            eb = clamp_exponent(254 - ea + rng.randint(-40, 0))
            a = with_exponent(rng, ea, fraction=pattern_fraction(rng))
            b = with_exponent(rng, eb, fraction=pattern_fraction(rng))
            product = fma_ref(a, b, SIGN)
            c = product ^ SIGN
            if rng.randrange(2) and (c & 0x7F800000) not in (0, 0x7F800000):
                c = (c & SIGN) | ((c & 0x7FFFFFFF) + rng.randint(-3, 3))
        elif kind < 75:
            ea = rng.randint(60, 194)
            eb = rng.randint(60, 194)
            ec = clamp_exponent(ea + eb - 127 + rng.randint(-26, 26))
            a = with_exponent(rng, ea, fraction=short_fraction(rng))
            b = with_exponent(rng, eb, fraction=short_fraction(rng))
            c = with_exponent(rng, ec, fraction=pattern_fraction(rng))
        elif kind < 85:
            a, b, c = small_residual_case(rng, rng.randrange(23))
        elif kind < 90:
            a, b, c = near_midpoint_case(rng, rng.choice(NEAR_MIDPOINT), rng.randint(20, 90),
                                         rng.randrange(2), pattern_fraction(rng))
        elif kind < 95:
            pool = SPECIALS + [random_normal(rng) for _ in range(4)]
            a, b, c = rng.choice(pool), rng.choice(pool), rng.choice(pool)
        else:
            ea = rng.randint(60, 194)
            eb = rng.randint(60, 194)
            gap = rng.randint(20, 80) * rng.choice([-1, 1])
            ec = clamp_exponent(ea + eb - 127 + gap)
            a = with_exponent(rng, ea, fraction=pattern_fraction(rng))
            b = with_exponent(rng, eb, fraction=pattern_fraction(rng))
            c = with_exponent(rng, ec, fraction=pattern_fraction(rng))
        cases.append((a, b, c))
    return cases


def divsqrt_directed():
    cases = []
    for op in range(2):
        for x in SPECIALS:
            cases.append((op, x))
        for exponent in range(1, 255):
            for fraction in [0, 1, 0x400000, 0x7FFFFE, 0x7FFFFF]:
                for sign in range(2):
                    cases.append((op, (sign << 31) | (exponent << 23) | fraction))
    # reciprocals around the flush limit
    for exponent in [251, 252, 253, 254]:
        for fraction in list(range(0, 64)) + list(range(0x7FFFC0, 0x800000)):
            cases.append((1, (exponent << 23) | fraction))
    return cases


def divsqrt_random(rng, count):
    cases = []
    for op in range(2):
        made = 0
        while made < count:
            kind = rng.randrange(100)
            if kind < 10:
                x = rng.getrandbits(32)
            elif kind < 60:
                x = random_normal(rng, sign=0 if op == 0 else None)
            elif kind < 80:
                x = with_exponent(rng, rng.randint(1, 254), 0 if op == 0 else None, pattern_fraction(rng))
            elif kind < 90 and op == 1:
                x = with_exponent(rng, rng.randint(251, 254), fraction=pattern_fraction(rng))
            else:
                x = random_normal(rng, sign=1 if op == 0 else None)
            cases.append((op, x))
            made += 1
    return cases


def print_classes(name, cases):
    counts = {}
    for case in cases:
        for tag in fma_classes(*case):
            counts[tag] = counts.get(tag, 0) + 1
    print(f"{name}: {len(cases)} vectors")
    for tag in sorted(counts):
        print(f"  {tag:28s} {counts[tag]}")


def write_fma(path, cases, note):
    with open(path, "w") as out:
        out.write(f"// generated by {COMMAND} ({note})\n")
        out.write("// a b c result\n")
        for a, b, c in cases:
            out.write(f"{a:08x} {b:08x} {c:08x} {fma_ref(a, b, c):08x}\n")


def write_divsqrt(path, cases, note):
    with open(path, "w") as out:
        out.write(f"// generated by {COMMAND} ({note})\n")
        out.write("// op(0 sqrt, 1 recip) x result\n")
        for op, x in cases:
            expected = recip_ref(x) if op else sqrt_ref(x)
            out.write(f"{op:x} {x:08x} {expected:08x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases/unit")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fma-random", type=int, default=200000)
    parser.add_argument("--divsqrt-random", type=int, default=20000)
    parser.add_argument("--classes", action="store_true", help="print how often each fma corner case occurs")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)
    directed = fma_directed()
    randoms = fma_random(rng, args.fma_random)
    write_fma(os.path.join(args.out, "fma_directed.hex"), directed, "directed cases")
    write_fma(os.path.join(args.out, "fma_random.hex"), randoms, f"seed {args.seed}, {args.fma_random} vectors")
    if args.classes:
        print_classes("fma directed", directed)
        print_classes("fma random", randoms)
    write_divsqrt(os.path.join(args.out, "divsqrt_directed.hex"), divsqrt_directed(), "directed cases")
    write_divsqrt(os.path.join(args.out, "divsqrt_random.hex"),
                  divsqrt_random(rng, args.divsqrt_random),
                  f"seed {args.seed}, {args.divsqrt_random} vectors per op")
    return 0


if __name__ == "__main__":
    sys.exit(main())
