# ============================================================================
#  fpu.py
#  Binary32 operators without NaN or subnormals
# ============================================================================

MASK32 = 0xFFFFFFFF
SIGN_BIT = 0x80000000
POS_ZERO = 0x00000000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
BIAS = 127


# ----------------------------------------------------------------------------
#  Decode and pack
# ----------------------------------------------------------------------------

def sign_of(x):
    return (x >> 31) & 1


def exponent_of(x):
    return (x >> 23) & 0xFF


def is_zero(x):
    return exponent_of(x) == 0


def is_inf(x):
    return exponent_of(x) == 0xFF


def significand_of(x):
    return (1 << 23) | (x & 0x7FFFFF)


def infinity(sign):
    return NEG_INF if sign else POS_INF


def negate(x):
    return x ^ SIGN_BIT


def round_pack(sign, magnitude, scale, sticky=False):
    """Round magnitude * 2**scale to 24 bits, nearest even.

    sticky marks a true value slightly above magnitude * 2**scale. The range
    is checked after rounding, so a rounded result below 2**-126 becomes +0.
    """
    if magnitude == 0:
        return POS_ZERO
    length = magnitude.bit_length()
    if length > 24:
        shift = length - 24
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (sticky or (kept & 1))):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
    else:
        # Callers that pass sticky always give more than 24 bits.
        shift = length - 24
        kept = magnitude << -shift
    biased = scale + shift + 23 + BIAS
    if biased >= 0xFF:
        return infinity(sign)
    if biased <= 0:
        return POS_ZERO
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF)


# ----------------------------------------------------------------------------
#  Operators
# ----------------------------------------------------------------------------

def fadd(a, b):
    if is_inf(a) or is_inf(b):
        if is_inf(a) and is_inf(b) and sign_of(a) != sign_of(b):
            return POS_ZERO
        return infinity(sign_of(a) if is_inf(a) else sign_of(b))
    if is_zero(a):
        return POS_ZERO if is_zero(b) else b
    if is_zero(b):
        return a

    low = min(exponent_of(a), exponent_of(b))
    value_a = significand_of(a) << (exponent_of(a) - low)
    value_b = significand_of(b) << (exponent_of(b) - low)
    if sign_of(a):
        value_a = -value_a
    if sign_of(b):
        value_b = -value_b
    total = value_a + value_b
    if total == 0:
        return POS_ZERO
    return round_pack(int(total < 0), abs(total), low - BIAS - 23)


def fsub(a, b):
    return fadd(a, negate(b))


def fmul(a, b):
    sign = sign_of(a) ^ sign_of(b)
    if is_inf(a) or is_inf(b):
        if is_zero(a) or is_zero(b):
            return POS_ZERO
        return infinity(sign)
    if is_zero(a) or is_zero(b):
        return POS_ZERO
    product = significand_of(a) * significand_of(b)
    scale = exponent_of(a) + exponent_of(b) - 2 * (BIAS + 23)
    return round_pack(sign, product, scale)


def fdiv(a, b):
    sign = sign_of(a) ^ sign_of(b)
    if is_zero(b):
        return POS_ZERO if is_zero(a) else infinity(sign_of(a))
    if is_inf(a):
        return POS_ZERO if is_inf(b) else infinity(sign)
    if is_inf(b) or is_zero(a):
        return POS_ZERO
    numerator = significand_of(a) << 26
    quotient, remainder = divmod(numerator, significand_of(b))
    scale = exponent_of(a) - exponent_of(b) - 26
    return round_pack(sign, quotient, scale, sticky=remainder != 0)


# ----------------------------------------------------------------------------
#  Conversions
# ----------------------------------------------------------------------------

def int_to_float(value, fraction_bits=0):
    """value * 2**-fraction_bits, correctly rounded (exact below 2**24)."""
    if value == 0:
        return POS_ZERO
    return round_pack(int(value < 0), abs(value), -fraction_bits)


def round_half_even(numerator, shift):
    """numerator / 2**shift to the nearest integer, ties to even."""
    if shift <= 0:
        return numerator << -shift
    quotient = numerator >> shift
    rest = numerator - (quotient << shift)
    half = 1 << (shift - 1)
    if rest > half or (rest == half and (quotient & 1)):
        quotient += 1
    return quotient


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def float_to_fixed(x, fraction_bits, width=24):
    """sat(rne(x * 2**fraction_bits)) as a signed integer of width bits."""
    if is_zero(x):
        return 0
    if is_inf(x):
        return saturate(-(1 << width) if sign_of(x) else (1 << width), width)
    shift = BIAS + 23 - exponent_of(x) - fraction_bits
    magnitude = round_half_even(significand_of(x), shift)
    return saturate(-magnitude if sign_of(x) else magnitude, width)


def to_float(x):
    """Python float of a pattern, for printing and tests only."""
    if is_zero(x):
        return 0.0
    if is_inf(x):
        return float("-inf") if sign_of(x) else float("inf")
    value = significand_of(x) * 2.0 ** (exponent_of(x) - BIAS - 23)
    return -value if sign_of(x) else value
