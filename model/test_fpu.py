# ============================================================================
#  test_fpu.py
#  Operator checks against IEEE binary32 arithmetic
# ============================================================================

import random
import struct

import numpy as np

from model import fpu


def pattern(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def numpy_pattern(value):
    return int(np.array(value, dtype=np.float32).view(np.uint32))


def random_normal(rng, low=-30, high=30):
    sign = rng.getrandbits(1)
    exponent = fpu.BIAS + rng.randint(low, high)
    return (sign << 31) | (exponent << 23) | rng.getrandbits(23)


def as_numpy(x):
    return np.array(x, dtype=np.uint32).view(np.float32)


def expected(result):
    """IEEE result mapped to this format: subnormals flush, -0 becomes +0."""
    bits = numpy_pattern(result)
    if fpu.exponent_of(bits) == 0:
        return fpu.POS_ZERO
    return bits


def test_against_ieee_in_normal_range():
    rng = random.Random(1)
    with np.errstate(all="ignore"):
        for _ in range(20000):
            a = random_normal(rng)
            b = random_normal(rng)
            if rng.random() < 0.3:
                b = (b & 0x807FFFFF) | (a & 0x7F800000)
            x = as_numpy(a)
            y = as_numpy(b)
            assert fpu.fadd(a, b) == expected(x + y)
            assert fpu.fmul(a, b) == expected(x * y)
            assert fpu.fdiv(a, b) == expected(x / y)


def test_special_values():
    one = pattern(1.0)
    assert fpu.fadd(fpu.POS_INF, fpu.NEG_INF) == fpu.POS_ZERO
    assert fpu.fmul(fpu.POS_ZERO, fpu.NEG_INF) == fpu.POS_ZERO
    assert fpu.fdiv(fpu.POS_ZERO, fpu.POS_ZERO) == fpu.POS_ZERO
    assert fpu.fdiv(fpu.negate(one), fpu.POS_ZERO) == fpu.NEG_INF
    assert fpu.fdiv(one, fpu.POS_INF) == fpu.POS_ZERO
    assert fpu.fdiv(fpu.POS_INF, fpu.NEG_INF) == fpu.POS_ZERO
    assert fpu.fadd(one, fpu.negate(one)) == fpu.POS_ZERO
    assert fpu.fmul(pattern(2.0 ** 100), pattern(2.0 ** 100)) == fpu.POS_INF
    assert fpu.fmul(pattern(2.0 ** -70), pattern(2.0 ** -70)) == fpu.POS_ZERO
    smallest = 0x00800000
    assert fpu.fmul(smallest, pattern(0.5)) == fpu.POS_ZERO
    assert fpu.fmul(smallest, 0x3F7FFFFF) == fpu.POS_ZERO
    assert fpu.fmul(smallest, one) == smallest


def test_conversions():
    assert fpu.int_to_float(-32768) == pattern(-32768.0)
    assert fpu.int_to_float(4194303, 8) == pattern(4194303 / 256)
    assert fpu.float_to_fixed(pattern(2.5), 0) == 2
    assert fpu.float_to_fixed(pattern(-3.5), 0) == -4
    assert fpu.float_to_fixed(pattern(0.5), 0) == 0
    assert fpu.float_to_fixed(pattern(100000.0), 8) == (1 << 23) - 1
    assert fpu.float_to_fixed(pattern(-32768.0), 8) == -(1 << 23)
    assert fpu.float_to_fixed(fpu.NEG_INF, 16) == -(1 << 23)
