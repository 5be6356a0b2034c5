import math
import struct

POS_ZERO = 0x00000000
NEG_ZERO = 0x80000000
ONE = 0x3F800000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
QNAN = 0x7FC00000


def sign_of(x):
    return x >> 31


def negate(x):
    return x ^ 0x80000000


def is_nan(x):
    return (x >> 23) & 0xFF == 0xFF and x & 0x7FFFFF != 0


def is_inf(x):
    return x & 0x7FFFFFFF == 0x7F800000


def is_zero(x):
    # subnormal inputs are read as zeros of the same sign
    return (x >> 23) & 0xFF == 0


def is_finite(x):
    return (x >> 23) & 0xFF != 0xFF


def zero(sign):
    return sign << 31


def infinity(sign):
    return (sign << 31) | 0x7F800000


def unpack(x):
    exponent = (x >> 23) & 0xFF
    return x >> 31, (x & 0x7FFFFF) | 0x800000, exponent - 150


def round_pack(sign, significand, exponent, sticky=False):
    """Round (significand + sticky fraction) * 2**exponent to binary32.

    sticky marks a value strictly above significand and below the next
    integer, so it may only be set when at least two bits are dropped.
    """
    length = significand.bit_length()
    if length > 24:
        shift = length - 24
        kept = significand >> shift
        rest = significand & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (sticky or kept & 1)):
            kept += 1
        exponent += shift
    else:
        assert not sticky
        kept = significand << (24 - length)
        exponent -= 24 - length
    if kept == 1 << 24:
        kept >>= 1
        exponent += 1

    # flush and overflow after rounding
    top = exponent + 23
    if top < -126:
        return zero(sign)
    if top > 127:
        return infinity(sign)
    return (sign << 31) | ((top + 127) << 23) | (kept - (1 << 23))


def fma(a, b, c):
    if is_nan(a) or is_nan(b) or is_nan(c):
        return QNAN
    product_sign = (a ^ b) >> 31

    # infinite product
    if is_inf(a) or is_inf(b):
        if is_zero(a) or is_zero(b):
            return QNAN
        if is_inf(c) and sign_of(c) != product_sign:
            return QNAN
        return infinity(product_sign)
    if is_inf(c):
        return c

    # zero product
    if is_zero(a) or is_zero(b):
        if is_zero(c):
            return zero(product_sign & sign_of(c))
        return c

    # exact sum on a common exponent
    _, a_significand, a_exponent = unpack(a)
    _, b_significand, b_exponent = unpack(b)
    product = a_significand * b_significand
    product_exponent = a_exponent + b_exponent
    if is_zero(c):
        return round_pack(product_sign, product, product_exponent)
    c_sign, c_significand, c_exponent = unpack(c)
    low = min(product_exponent, c_exponent)
    product <<= product_exponent - low
    addend = c_significand << (c_exponent - low)
    total = (-product if product_sign else product) + (-addend if c_sign else addend)
    if total == 0:
        return POS_ZERO
    return round_pack(int(total < 0), abs(total), low)


def mul(a, b):
    return fma(a, b, NEG_ZERO)


def add(a, b):
    return fma(ONE, a, b)


def sqrt(x):
    if is_nan(x):
        return QNAN
    if is_zero(x):
        return zero(sign_of(x))
    if sign_of(x):
        return QNAN
    if is_inf(x):
        return x

    # even exponent and a root of at least 27 bits
    _, significand, exponent = unpack(x)
    shift = 30 + (exponent & 1)
    radicand = significand << shift
    root = math.isqrt(radicand)
    return round_pack(0, root, (exponent - shift) // 2, sticky=root * root != radicand)


def recip(x):
    if is_nan(x):
        return QNAN
    sign = sign_of(x)
    if is_zero(x):
        return infinity(sign)
    if is_inf(x):
        return zero(sign)

    # quotient of at least 29 bits
    _, significand, exponent = unpack(x)
    quotient, remainder = divmod(1 << 52, significand)
    return round_pack(sign, quotient, -52 - exponent, sticky=remainder != 0)


# conversions for writing tests and data, not used by the engine model

def from_float(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]
