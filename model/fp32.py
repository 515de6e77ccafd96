"""FP32 arithmetic model"""

import struct

QUIET_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
SIGN_BIT = 0x80000000
ONE = 0x3F800000
NEGATIVE_ZERO = 0x80000000

# Field widths of binary32
FRACTION_BITS = 23
EXPONENT_BIAS = 127
EXPONENT_MAX = 255


def _fields(a):
    sign = (a >> 31) & 1
    exponent = (a >> FRACTION_BITS) & 0xFF
    fraction = a & 0x7FFFFF
    return sign, exponent, fraction


def _is_nan(a):
    _, exponent, fraction = _fields(a)
    return exponent == EXPONENT_MAX and fraction != 0


def _is_infinite(a):
    _, exponent, fraction = _fields(a)
    return exponent == EXPONENT_MAX and fraction == 0


def _significand(a):
    # Return (sign, integer significand, power of two) with subnormals flushed
    sign, exponent, fraction = _fields(a)
    if exponent == 0:
        return sign, 0, 0
    return sign, (1 << FRACTION_BITS) | fraction, exponent - EXPONENT_BIAS - FRACTION_BITS


def _round_pack(sign, magnitude, power, sticky=False):
    # Round magnitude * 2**power to 24 bits, ties to even, then flush or overflow.
    # A set sticky means a nonzero remainder below the lowest bit of magnitude.
    length = magnitude.bit_length()
    shift = length - 24
    if shift > 0:
        significand = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and (sticky or (significand & 1))):
            significand += 1
    else:
        # Callers pass a sticky only with more than 24 bits, so this shift is exact
        significand = magnitude << -shift
    if significand == 1 << 24:
        significand >>= 1
        shift += 1

    # Place the exponent after rounding with an unbounded range
    biased = power + shift + FRACTION_BITS + EXPONENT_BIAS
    if biased >= EXPONENT_MAX:
        return (sign << 31) | POSITIVE_INFINITY
    if biased <= 0:
        return sign << 31
    return (sign << 31) | (biased << FRACTION_BITS) | (significand & 0x7FFFFF)


def fma(a, b, c):
    """Return a*b + c rounded once, on 32-bit patterns."""
    a &= 0xFFFFFFFF
    b &= 0xFFFFFFFF
    c &= 0xFFFFFFFF

    # Propagate NaN inputs
    if _is_nan(a) or _is_nan(b) or _is_nan(c):
        return QUIET_NAN

    sign_a, significand_a, power_a = _significand(a)
    sign_b, significand_b, power_b = _significand(b)
    sign_c, significand_c, power_c = _significand(c)
    sign_product = sign_a ^ sign_b

    # Resolve infinite operands
    product_infinite = _is_infinite(a) or _is_infinite(b)
    if product_infinite:
        if (not _is_infinite(a) and significand_a == 0) or (not _is_infinite(b) and significand_b == 0):
            return QUIET_NAN
        if _is_infinite(c) and sign_c != sign_product:
            return QUIET_NAN
        return (sign_product << 31) | POSITIVE_INFINITY
    if _is_infinite(c):
        return c

    # Form the exact sum on a common power of two
    product = significand_a * significand_b
    power_product = power_a + power_b
    power = min(power_product, power_c)
    term_product = product << (power_product - power)
    term_c = significand_c << (power_c - power)
    if sign_product:
        term_product = -term_product
    if sign_c:
        term_c = -term_c
    total = term_product + term_c

    # Give an exact zero sum the sign of equal-signed terms, else +0
    if total == 0:
        if sign_product == sign_c:
            return sign_c << 31
        return 0

    sign = 1 if total < 0 else 0
    return _round_pack(sign, abs(total), power)


def add(a, c):
    """Return a + c, equal to fma(a, 1.0, c)."""
    return fma(a, ONE, c)


def mul(a, b):
    """Return a * b, equal to fma(a, b, -0.0)."""
    return fma(a, b, NEGATIVE_ZERO)


def div(a, b):
    """Return a / b correctly rounded."""
    a &= 0xFFFFFFFF
    b &= 0xFFFFFFFF

    # Propagate NaN inputs
    if _is_nan(a) or _is_nan(b):
        return QUIET_NAN

    sign_a, significand_a, power_a = _significand(a)
    sign_b, significand_b, power_b = _significand(b)
    sign = sign_a ^ sign_b
    infinite_a = _is_infinite(a)
    infinite_b = _is_infinite(b)

    # Resolve special operands
    if infinite_a and infinite_b:
        return QUIET_NAN
    if infinite_a:
        return (sign << 31) | POSITIVE_INFINITY
    if infinite_b:
        return sign << 31
    if significand_b == 0:
        if significand_a == 0:
            return QUIET_NAN
        return (sign << 31) | POSITIVE_INFINITY
    if significand_a == 0:
        return sign << 31

    # Divide with 26 or more quotient bits and a sticky remainder
    extra = 26
    quotient, remainder = divmod(significand_a << extra, significand_b)
    return _round_pack(sign, quotient, power_a - power_b - extra, remainder != 0)


def neg(a):
    """Flip the sign bit, also of a NaN."""
    return (a ^ SIGN_BIT) & 0xFFFFFFFF


def is_finite(a):
    """Return True unless a is infinite or NaN."""
    return ((a >> FRACTION_BITS) & 0xFF) != EXPONENT_MAX


def is_zero(a):
    """Return True for +-0 and for subnormals, which read as zero."""
    return ((a >> FRACTION_BITS) & 0xFF) == 0


def _order_key(a):
    # Map a non-NaN pattern to an integer that sorts like its flushed value
    sign, exponent, _ = _fields(a)
    magnitude = 0 if exponent == 0 else a & 0x7FFFFFFF
    return -magnitude if sign else magnitude


def abs_less(a, threshold):
    """Return |a| < threshold, False when either is NaN."""
    a &= 0xFFFFFFFF
    threshold &= 0xFFFFFFFF
    if _is_nan(a) or _is_nan(threshold):
        return False
    return _order_key(a & 0x7FFFFFFF) < _order_key(threshold)


def less_equal(a, b):
    """Return a <= b, False when either is NaN."""
    a &= 0xFFFFFFFF
    b &= 0xFFFFFFFF
    if _is_nan(a) or _is_nan(b):
        return False
    return _order_key(a) <= _order_key(b)


def from_float(x):
    """Return the binary32 pattern of a Python float, for tests."""
    return struct.unpack("<I", struct.pack("<f", x))[0]


def to_float(a):
    """Return the Python float of a binary32 pattern, for tests."""
    return struct.unpack("<f", struct.pack("<I", a & 0xFFFFFFFF))[0]
