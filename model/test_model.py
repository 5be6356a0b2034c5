import math
import os
import random
import shutil
import tempfile
import unittest
from fractions import Fraction

import gen_cases
from bgo_model import (APPLY, CLEAR, FACTOR, FAILED, GRAM, NOT_PD, SELF, X_VALID,
                       Engine, G_BASE)
from fp32 import (NEG_INF, NEG_ZERO, ONE, POS_INF, POS_ZERO, QNAN, add, fma,
                  from_float, is_finite, mul, recip, sqrt, to_float)

TWO = 0x40000000
MAX = 0x7F7FFFFF
MIN_NORMAL = 0x00800000


def power(n):
    return from_float(2.0 ** n)


def words(rows):
    return [from_float(value) for row in rows for value in row]


def floats(matrix):
    return [[to_float(word) for word in row] for row in matrix]


# independent rounding through exact fractions

def exact(bits):
    exponent = (bits >> 23) & 0xFF
    if exponent == 0:
        return Fraction(0)
    value = Fraction((bits & 0x7FFFFF) | 0x800000) * Fraction(2) ** (exponent - 150)
    return -value if bits >> 31 else value


def reference_round(value):
    sign = int(value < 0) << 31
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while magnitude >= Fraction(2) ** (exponent + 1):
        exponent += 1
    while magnitude < Fraction(2) ** exponent:
        exponent -= 1
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    whole = math.floor(scaled)
    remainder = scaled - whole
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and whole % 2):
        whole += 1
    if whole == 1 << 24:
        whole //= 2
        exponent += 1
    if exponent < -126:
        return sign
    if exponent > 127:
        return sign | POS_INF
    return sign | ((exponent + 127) << 23) | (whole - (1 << 23))


class RoundingTest(unittest.TestCase):
    def test_tie_to_even(self):
        self.assertEqual(add(ONE, power(-24)), ONE)

    def test_tie_rounds_up_to_even(self):
        self.assertEqual(add(ONE, 0x34400000), 0x3F800002)

    def test_above_half_rounds_up(self):
        self.assertEqual(fma(power(-24), from_float(1 + 2.0 ** -6), ONE), 0x3F800001)

    def test_below_half_rounds_down(self):
        self.assertEqual(fma(power(-25), from_float(1.5), ONE), ONE)

    def test_exact_result(self):
        self.assertEqual(fma(from_float(1.5), TWO, from_float(0.25)), from_float(3.25))

    def test_max_plus_half_ulp_overflows(self):
        self.assertEqual(add(MAX, power(103)), POS_INF)
        self.assertEqual(add(MAX, power(102)), MAX)

    def test_overflow_to_infinity(self):
        self.assertEqual(mul(power(127), TWO), POS_INF)
        self.assertEqual(mul(0xFF7FFFFF, TWO), NEG_INF)


class ZeroTest(unittest.TestCase):
    def test_exact_cancellation_is_positive_zero(self):
        self.assertEqual(fma(TWO, from_float(3.0), from_float(-6.0)), POS_ZERO)
        self.assertEqual(fma(from_float(-2.0), from_float(3.0), from_float(6.0)), POS_ZERO)
        self.assertEqual(add(ONE, from_float(-1.0)), POS_ZERO)

    def test_zero_sums(self):
        self.assertEqual(add(NEG_ZERO, NEG_ZERO), NEG_ZERO)
        self.assertEqual(add(POS_ZERO, NEG_ZERO), POS_ZERO)
        self.assertEqual(add(NEG_ZERO, POS_ZERO), POS_ZERO)
        self.assertEqual(fma(POS_ZERO, from_float(-1.0), NEG_ZERO), NEG_ZERO)
        self.assertEqual(fma(from_float(-2.0), POS_ZERO, POS_ZERO), POS_ZERO)

    def test_multiplication_keeps_zero_sign(self):
        self.assertEqual(mul(NEG_ZERO, from_float(5.0)), NEG_ZERO)
        self.assertEqual(mul(NEG_ZERO, from_float(-5.0)), POS_ZERO)
        self.assertEqual(mul(POS_ZERO, POS_ZERO), POS_ZERO)

    def test_zero_product_returns_addend(self):
        self.assertEqual(fma(POS_ZERO, MAX, from_float(-7.5)), from_float(-7.5))


class SpecialValueTest(unittest.TestCase):
    def test_infinity_times_zero(self):
        self.assertEqual(mul(POS_INF, POS_ZERO), QNAN)
        self.assertEqual(fma(POS_ZERO, NEG_INF, ONE), QNAN)
        self.assertEqual(fma(POS_INF, 0x00000001, ONE), QNAN)

    def test_infinity_minus_infinity(self):
        self.assertEqual(add(POS_INF, NEG_INF), QNAN)
        self.assertEqual(fma(POS_INF, TWO, NEG_INF), QNAN)
        self.assertEqual(fma(POS_INF, from_float(-2.0), NEG_INF), NEG_INF)

    def test_infinite_operands(self):
        self.assertEqual(mul(NEG_INF, from_float(2.0 ** -100)), NEG_INF)
        self.assertEqual(fma(MAX, MAX, NEG_INF), NEG_INF)
        self.assertEqual(add(ONE, POS_INF), POS_INF)

    def test_nan_is_canonical(self):
        self.assertEqual(add(0x7F800001, ONE), QNAN)
        self.assertEqual(fma(ONE, ONE, 0xFFFFFFFF), QNAN)
        self.assertEqual(mul(0xFFC00000, POS_ZERO), QNAN)


class FlushTest(unittest.TestCase):
    def test_subnormal_input_is_zero(self):
        self.assertEqual(mul(0x00400000, TWO), POS_ZERO)
        self.assertEqual(mul(0x80400000, TWO), NEG_ZERO)
        self.assertEqual(add(0x00400000, 0x00400000), POS_ZERO)
        self.assertEqual(fma(0x007FFFFF, power(100), ONE), ONE)

    def test_rounds_up_to_min_normal(self):
        self.assertEqual(fma(power(-76) | NEG_ZERO, power(-76), MIN_NORMAL), MIN_NORMAL)

    def test_tie_below_min_normal_rounds_to_it(self):
        self.assertEqual(fma(power(-76) | NEG_ZERO, power(-75), MIN_NORMAL), MIN_NORMAL)

    def test_stays_below_min_normal(self):
        self.assertEqual(fma(power(-76) | NEG_ZERO, power(-74), MIN_NORMAL), POS_ZERO)
        self.assertEqual(fma(power(-76), power(-74), MIN_NORMAL | NEG_ZERO), NEG_ZERO)

    def test_tiny_product(self):
        self.assertEqual(mul(power(-70), power(-70) | NEG_ZERO), NEG_ZERO)
        self.assertEqual(mul(power(-63), power(-63)), MIN_NORMAL)


class SqrtTest(unittest.TestCase):
    def test_values(self):
        self.assertEqual(sqrt(from_float(4.0)), TWO)
        self.assertEqual(sqrt(TWO), 0x3FB504F3)
        self.assertEqual(sqrt(MIN_NORMAL), power(-63))

    def test_special(self):
        self.assertEqual(sqrt(NEG_ZERO), NEG_ZERO)
        self.assertEqual(sqrt(POS_ZERO), POS_ZERO)
        self.assertEqual(sqrt(from_float(-1.0)), QNAN)
        self.assertEqual(sqrt(POS_INF), POS_INF)
        self.assertEqual(sqrt(NEG_INF), QNAN)
        self.assertEqual(sqrt(0x7FA00000), QNAN)
        self.assertEqual(sqrt(0x00000001), POS_ZERO)
        self.assertEqual(sqrt(0x80000001), NEG_ZERO)


class RecipTest(unittest.TestCase):
    def test_values(self):
        self.assertEqual(recip(from_float(3.0)), 0x3EAAAAAB)
        self.assertEqual(recip(MIN_NORMAL), power(126))
        self.assertEqual(recip(power(126)), MIN_NORMAL)

    def test_flush(self):
        self.assertEqual(recip(power(127)), POS_ZERO)
        self.assertEqual(recip(power(127) | NEG_ZERO), NEG_ZERO)
        self.assertEqual(recip(0x7E800001), POS_ZERO)

    def test_sticky_rounds_up(self):
        self.assertEqual(recip(0x7E7FFFFF), 0x00800001)

    def test_special(self):
        self.assertEqual(recip(POS_ZERO), POS_INF)
        self.assertEqual(recip(NEG_ZERO), NEG_INF)
        self.assertEqual(recip(0x80000001), NEG_INF)
        self.assertEqual(recip(POS_INF), POS_ZERO)
        self.assertEqual(recip(NEG_INF), NEG_ZERO)
        self.assertEqual(recip(0xFF800001), QNAN)


class RandomReferenceTest(unittest.TestCase):
    """Compare with exact fractions, and with double precision where rounding twice is harmless."""

    def value(self, rng, low, high):
        return (rng.getrandbits(1) << 31) | ((rng.randint(low, high) + 127) << 23) | rng.getrandbits(23)

    def test_fma(self):
        rng = random.Random(7)
        for _ in range(3000):
            a = self.value(rng, -60, 60)
            b = self.value(rng, -60, 60)
            if rng.random() < 0.3:
                c = mul(a, b) ^ 0x80000000 ^ rng.getrandbits(3)
            else:
                c = self.value(rng, -126, 127)
            total = exact(a) * exact(b) + exact(c)
            expected = reference_round(total) if total else POS_ZERO
            self.assertEqual(fma(a, b, c), expected, (hex(a), hex(b), hex(c)))

    def test_sqrt(self):
        rng = random.Random(8)
        for _ in range(3000):
            x = self.value(rng, -126, 127) & 0x7FFFFFFF
            self.assertEqual(sqrt(x), from_float(math.sqrt(to_float(x))), hex(x))

    def test_recip(self):
        rng = random.Random(9)
        for _ in range(3000):
            x = self.value(rng, -126, 125)
            self.assertEqual(recip(x), from_float(1.0 / to_float(x)), hex(x))


class EngineTest(unittest.TestCase):
    def factored(self, rows, seed=1):
        rng = random.Random(seed)
        w = [rng.uniform(-4, 4) for _ in range(8 * rows)]
        engine = Engine()
        w_words = [from_float(value) for value in w]
        result = engine.command(GRAM | SELF | CLEAR | FACTOR | APPLY, rows, rows,
                                w_words=w_words, apply_words=w_words)
        return engine, result, w_words

    def test_identity(self):
        identity = [[float(i == k) for k in range(8)] for i in range(8)]
        engine = Engine()
        result = engine.command(GRAM | SELF | CLEAR | FACTOR, 8, 0, w_words=words(identity))
        for matrix in (result.g, result.r, result.x):
            self.assertEqual(floats(matrix), identity)
        self.assertEqual(result.status, X_VALID)

        rows = [[float(k + 1) * (-1) ** (r + k) for k in range(8)] for r in range(5)]
        result = engine.command(APPLY, 0, 5, apply_words=words(rows))
        self.assertEqual(floats(result.q), rows)

    def test_factor_and_apply_approximate(self):
        _, result, _ = self.factored(64)
        g, r, q = floats(result.g), floats(result.r), floats(result.q)
        for i in range(8):
            for k in range(8):
                product = sum(r[m][i] * r[m][k] for m in range(8))
                self.assertAlmostEqual(product / g[i][k], 1.0, delta=1e-5)
                inner = sum(row[i] * row[k] for row in q)
                self.assertAlmostEqual(inner, float(i == k), delta=1e-4)
        self.assertEqual(result.status, X_VALID)

    def test_parity_sums(self):
        v = [[1.0] + [0.0] * 7] + [[2.0 ** -24] + [0.0] * 7] * 3
        w = [[1.0] * 8] * 4
        engine = Engine()
        result = engine.command(GRAM | CLEAR, 4, 0, v_words=words(v), w_words=words(w))
        self.assertEqual(result.g[0][0], 0x3F800001)

    def test_lower_triangle_not_read(self):
        engine, first, _ = self.factored(16)
        g = [word for row in first.g for word in row]
        for i in range(8):
            for k in range(i):
                g[8 * i + k] = QNAN
        for word, value in enumerate(g):
            engine.window_write(G_BASE + word, value)
        second = engine.command(FACTOR, 0, 0)
        self.assertEqual((second.r, second.x), (first.r, first.x))

    def test_not_pd_zero_column(self):
        rows = [[1.0, 2.0, 0.5, -1.0, 0.0, 3.0, 1.0, 2.0]] * 12
        rng = random.Random(3)
        rows = [[value * rng.uniform(0.5, 2) for value in row] for row in rows]
        engine = Engine()
        result = engine.command(GRAM | SELF | CLEAR | FACTOR, 12, 0, w_words=words(rows))
        self.assertEqual(result.g[4][4], POS_ZERO)
        self.assertEqual(result.status, NOT_PD | X_VALID)

    def test_zero_last_pivot(self):
        for pivot in (POS_ZERO, NEG_ZERO, 0x00000001, QNAN):
            engine = Engine()
            for word in range(64):
                engine.window_write(G_BASE + word, ONE if word % 9 == 0 else POS_ZERO)
            engine.window_write(G_BASE + 63, pivot)
            self.assertEqual(engine.command(FACTOR).status, NOT_PD | X_VALID, hex(pivot))

    def test_terms_above_diagonal_not_applied(self):
        engine, _, _ = self.factored(12)
        row = [ONE] * 7 + [POS_INF]
        q = engine.command(APPLY, 0, 1, apply_words=row).q[0]
        self.assertTrue(all(is_finite(word) for word in q[:7]))
        self.assertFalse(is_finite(q[7]))

    def test_refusals(self):
        engine = Engine()
        for ctrl in (0, APPLY, SELF | FACTOR, CLEAR | FACTOR, SELF | CLEAR):
            self.assertIsNone(engine.command(ctrl))
        for word in range(64):
            engine.window_write(G_BASE + word, ONE if word % 9 == 0 else POS_ZERO)
        self.assertIsNotNone(engine.command(FACTOR | APPLY, 0, 0))
        self.assertIsNotNone(engine.command(APPLY, 0, 0))

    def test_refused_write_has_no_effect(self):
        engine, _, _ = self.factored(12)
        engine.window_write(G_BASE, from_float(-1.0))
        self.assertEqual(engine.command(FACTOR).status, NOT_PD | X_VALID)
        self.assertIsNone(engine.command(SELF | FACTOR))
        self.assertEqual(engine.status, NOT_PD | X_VALID)

    def test_reset(self):
        engine, result, _ = self.factored(12)
        window = list(engine.window)
        engine.reset()
        self.assertEqual(engine.status, 0)
        self.assertEqual(engine.window, window)
        self.assertIsNone(engine.command(APPLY, 0, 1, apply_words=[ONE] * 8))

    def test_undefined_gram(self):
        with self.assertRaises(RuntimeError):
            Engine().command(GRAM | SELF, 1, 0, w_words=[ONE] * 8)

    def test_empty_pass(self):
        engine, _, _ = self.factored(12)
        engine.window_write(G_BASE + 9, NEG_ZERO)
        result = engine.command(GRAM, 0, 0)
        self.assertEqual(result.g[1][1], POS_ZERO)
        result = engine.command(GRAM | CLEAR | FACTOR, 0, 0)
        self.assertTrue(all(word == POS_ZERO for row in result.g for word in row))
        self.assertEqual(result.status, NOT_PD | X_VALID)


class TlastTest(unittest.TestCase):
    def setUp(self):
        rng = random.Random(5)
        self.w = [from_float(rng.uniform(-2, 2)) for _ in range(8 * 12)]
        self.v = [from_float(rng.uniform(-2, 2)) for _ in range(8 * 12)]
        self.engine = Engine()
        self.good = self.engine.command(GRAM | CLEAR | FACTOR | APPLY, 12, 12, self.v, self.w, self.w)

    def test_early_gram(self):
        padded = self.v[:2 * 21] + [POS_ZERO] * (96 - 2 * 21)
        expected = Engine().command(GRAM | CLEAR, 12, 0, padded, self.w).g
        result = self.engine.command(GRAM | CLEAR | FACTOR | APPLY, 12, 12, self.v[:2 * 21], self.w, self.w)
        self.assertEqual(result.g, expected)
        self.assertEqual(result.status, FAILED | X_VALID)
        self.assertEqual((result.r, result.x, result.q), (self.good.r, self.good.x, None))

    def test_early_gram_meets_infinity(self):
        w = list(self.w)
        w[8 * 11 + 3] = POS_INF
        result = Engine().command(GRAM | CLEAR, 12, 0, self.v[:8], w)
        self.assertEqual(result.g[2][3], QNAN)

    def test_late_gram(self):
        result = self.engine.command(GRAM | CLEAR | FACTOR, 12, 0, self.v + self.v[:6], self.w)
        self.assertEqual(result.g, self.good.g)
        self.assertEqual(result.status, FAILED | X_VALID)

    def test_apply(self):
        early = self.engine.command(APPLY, 0, 12, apply_words=self.w[:2 * 10])
        self.assertEqual(early.status, FAILED | X_VALID)
        self.assertEqual(len(early.q), 12)
        padded = self.w[:2 * 10] + [POS_ZERO] * (96 - 2 * 10)
        self.assertEqual(early.q, self.engine.command(APPLY, 0, 12, apply_words=padded).q)

        late = self.engine.command(APPLY, 0, 12, apply_words=self.w + self.w[:2])
        self.assertEqual(late.status, FAILED | X_VALID)
        self.assertEqual(late.q, self.good.q)

    def test_status_cleared_on_acceptance(self):
        self.engine.command(APPLY, 0, 12, apply_words=self.w[:4])
        self.assertEqual(self.engine.command(APPLY, 0, 12, apply_words=self.w).status, X_VALID)


class CaseFileTest(unittest.TestCase):
    def test_generation_is_repeatable_and_checked(self):
        with tempfile.TemporaryDirectory() as scratch:
            first = os.path.join(scratch, "first")
            second = os.path.join(scratch, "second")
            names = gen_cases.write_all(first)
            gen_cases.write_all(second)
            self.assertEqual(gen_cases.differences(first, second), [])

            for name in names:
                with open(os.path.join(second, name)) as text:
                    self.assertEqual(text.readline().rstrip("\n"), gen_cases.HEADER)

            # one word edited by hand
            path = os.path.join(second, "window.exp.hex")
            with open(path) as text:
                lines = text.readlines()
            lines[5] = f"{int(lines[5], 16) ^ 1:08x}\n"
            with open(path, "w") as text:
                text.writelines(lines)
            self.assertEqual(gen_cases.differences(first, second), ["window.exp.hex: differs"])

            # a generated file that is no longer made
            shutil.copy(os.path.join(first, "reset.in.hex"), os.path.join(second, "old.in.hex"))
            os.remove(os.path.join(second, "reset.in.hex"))
            self.assertEqual(len(gen_cases.differences(first, second)), 3)


if __name__ == "__main__":
    unittest.main()
