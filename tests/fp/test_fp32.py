#!/usr/bin/env python3
"""FP32 model check"""

import os
import random
import struct
import sys
from fractions import Fraction

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from model import fp32  # noqa: E402
import operands  # noqa: E402

QUIET_NAN = 0x7FC00000
MINIMUM_NORMAL = Fraction(1, 2 ** 126)
LARGEST_FINITE = Fraction(2 ** 24 - 1, 2 ** 23) * 2 ** 127


# Reference decoding with Fractions
def decode(a):
    sign = a >> 31
    exponent = (a >> 23) & 0xFF
    fraction = a & 0x7FFFFF
    if exponent == 255:
        return ("nan", sign, None) if fraction else ("inf", sign, None)
    if exponent == 0:
        return ("zero", sign, Fraction(0))
    value = Fraction(2 ** 23 + fraction, 2 ** 23) * Fraction(2) ** (exponent - 127)
    return ("number", sign, -value if sign else value)


def encode_rounded(value):
    # Round a nonzero exact value to 24 bits, ties to even, unbounded exponent
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = 0
    while magnitude >= 2:
        magnitude /= 2
        exponent += 1
    while magnitude < 1:
        magnitude *= 2
        exponent -= 1
    scaled = magnitude * 2 ** 23
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    if whole == 2 ** 24:
        whole //= 2
        exponent += 1

    # Apply overflow and flush after rounding
    if exponent > 127:
        return (sign << 31) | 0x7F800000
    if exponent < -126:
        return sign << 31
    return (sign << 31) | ((exponent + 127) << 23) | (whole - 2 ** 23)


def reference_fma(a, b, c):
    kind_a, sign_a, value_a = decode(a)
    kind_b, sign_b, value_b = decode(b)
    kind_c, sign_c, value_c = decode(c)
    if "nan" in (kind_a, kind_b, kind_c):
        return QUIET_NAN
    sign_product = sign_a ^ sign_b

    # Treat infinities by the IEEE rules
    if kind_a == "inf" or kind_b == "inf":
        if kind_a == "zero" or kind_b == "zero":
            return QUIET_NAN
        if kind_c == "inf" and sign_c != sign_product:
            return QUIET_NAN
        return (sign_product << 31) | 0x7F800000
    if kind_c == "inf":
        return (sign_c << 31) | 0x7F800000

    exact = value_a * value_b + value_c
    if exact != 0:
        return encode_rounded(exact)

    # Give -0 only when both terms are -0
    product_zero = kind_a == "zero" or kind_b == "zero"
    if product_zero and kind_c == "zero" and sign_product and sign_c:
        return 0x80000000
    return 0


def reference_div(a, b):
    kind_a, sign_a, value_a = decode(a)
    kind_b, sign_b, value_b = decode(b)
    sign = sign_a ^ sign_b
    if "nan" in (kind_a, kind_b):
        return QUIET_NAN
    if kind_a == kind_b and kind_a in ("inf", "zero"):
        return QUIET_NAN
    if kind_a == "inf" or kind_b == "zero":
        return (sign << 31) | 0x7F800000
    if kind_b == "inf" or kind_a == "zero":
        return sign << 31
    return encode_rounded(value_a / value_b)


def double_reference(value):
    # Round a double to FP32 with flush; a double holds every +, * and / exactly
    # enough that one more rounding to 24 bits is correct
    if value == 0:
        return None
    scale = 2.0 ** 100 if abs(value) < 2.0 ** -100 else 1.0
    try:
        pattern = struct.unpack("<I", struct.pack("<f", value * scale))[0]
    except OverflowError:
        return 0xFF800000 if value < 0 else 0x7F800000
    if scale != 1.0:
        exponent = ((pattern >> 23) & 0xFF) - 100
        if exponent < 1:
            return pattern & 0x80000000
        return (pattern & 0x807FFFFF) | (exponent << 23)
    return pattern


# Hand-checked cases (operation, operands, expected)
HAND_CASES = [
    ("fma", (0x3F800000, 0x3F800000, 0x00000000), 0x3F800000),
    ("add", (0x3F800000, 0x33800000), 0x3F800000),
    ("add", (0x3F800000, 0x33800001), 0x3F800001),
    ("add", (0x3F800001, 0x33800000), 0x3F800002),
    ("add", (0x3FFFFFFF, 0x34000000), 0x40000000),
    ("add", (0x3FFFFFFF, 0x33800000), 0x40000000),
    ("add", (0x3F800000, 0xB3000000), 0x3F800000),
    ("add", (0x3F800000, 0xB3000001), 0x3F7FFFFF),
    ("fma", (0x3F800001, 0x3F800001, 0xBF800002), 0x28800000),
    ("fma", (0x33800000, 0x3F800001, 0x3F800000), 0x3F800001),
    ("fma", (0xB3800000, 0x3F800001, 0x3F800000), 0x3F7FFFFF),
    ("add", (0x3F800000, 0xBF800000), 0x00000000),
    ("add", (0xBF800000, 0x3F800000), 0x00000000),
    ("add", (0x80000000, 0x80000000), 0x80000000),
    ("add", (0x00000000, 0x80000000), 0x00000000),
    ("add", (0x80000000, 0x00000000), 0x00000000),
    ("fma", (0x40000000, 0x40400000, 0xC0C00000), 0x00000000),
    ("fma", (0xC0000000, 0x40400000, 0x40C00000), 0x00000000),
    ("fma", (0x00000000, 0xC0A00000, 0x80000000), 0x80000000),
    ("fma", (0x80000000, 0xC0A00000, 0x80000000), 0x00000000),
    ("mul", (0x80000000, 0x3F800000), 0x80000000),
    ("mul", (0x00000000, 0x3F800000), 0x00000000),
    ("mul", (0xBF800000, 0x80000000), 0x00000000),
    ("add", (0x00000001, 0x00000000), 0x00000000),
    ("add", (0x80000001, 0x80000000), 0x80000000),
    ("mul", (0x00400000, 0x7F000000), 0x00000000),
    ("mul", (0x20000000, 0x1F800000), 0x00000000),
    ("mul", (0xA0000000, 0x1F800000), 0x80000000),
    ("mul", (0x3F7FFFFF, 0x00800000), 0x00000000),
    ("mul", (0x20000001, 0x1FFFFFFE), 0x00800000),
    ("mul", (0xA0000001, 0x1FFFFFFE), 0x80800000),
    ("fma", (0x3F7FFFFF, 0x01000000, 0x80800000), 0x00000000),
    ("mul", (0x7F7FFFFF, 0x40000000), 0x7F800000),
    ("add", (0x7F7FFFFF, 0x7F7FFFFF), 0x7F800000),
    ("add", (0x7F7FFFFF, 0x73000000), 0x7F800000),
    ("add", (0x7F7FFFFF, 0x72800000), 0x7F7FFFFF),
    ("add", (0xFF7FFFFF, 0xF3000000), 0xFF800000),
    ("fma", (0x7F800000, 0x00000000, 0x3F800000), QUIET_NAN),
    ("fma", (0x7F800000, 0x00400000, 0x3F800000), QUIET_NAN),
    ("fma", (0x00000000, 0x7F800000, 0x7FC00000), QUIET_NAN),
    ("fma", (0x7F800000, 0x3F800000, 0xFF800000), QUIET_NAN),
    ("fma", (0x7F800000, 0x3F800000, 0x7F800000), 0x7F800000),
    ("fma", (0x3F800000, 0x3F800000, 0xFF800000), 0xFF800000),
    ("fma", (0xFF800000, 0xBF800000, 0x40A00000), 0x7F800000),
    ("fma", (0x7F800001, 0x3F800000, 0x3F800000), QUIET_NAN),
    ("fma", (0x3F800000, 0xFFFFFFFF, 0x3F800000), QUIET_NAN),
    ("fma", (0x3F800000, 0x3F800000, 0xFFC00000), QUIET_NAN),
    ("fma", (0x7F7FFFFF, 0x7F7FFFFF, 0xFF800000), 0xFF800000),
    ("fma", (0x7F7FFFFF, 0x40000000, 0xFF7FFFFF), 0x7F7FFFFF),
    ("div", (0x3F800000, 0x40400000), 0x3EAAAAAB),
    ("div", (0x40000000, 0x40400000), 0x3F2AAAAB),
    ("div", (0x3F800000, 0x3F7FFFFF), 0x3F800001),
    ("div", (0x3F800000, 0x00000000), 0x7F800000),
    ("div", (0xBF800000, 0x00000000), 0xFF800000),
    ("div", (0x3F800000, 0x80000000), 0xFF800000),
    ("div", (0x3F800000, 0x00000001), 0x7F800000),
    ("div", (0x00000000, 0x00000000), QUIET_NAN),
    ("div", (0x00000001, 0x80000000), QUIET_NAN),
    ("div", (0x7F800000, 0xFF800000), QUIET_NAN),
    ("div", (0x3F800000, 0x7F800000), 0x00000000),
    ("div", (0xBF800000, 0x7F800000), 0x80000000),
    ("div", (0x00000000, 0x40A00000), 0x00000000),
    ("div", (0x80000000, 0x40A00000), 0x80000000),
    ("div", (0x7F800000, 0x00000000), 0x7F800000),
    ("div", (0x00000000, 0x7F800000), 0x00000000),
    ("div", (0x00400000, 0x3F800000), 0x00000000),
    ("div", (0x7F7FFFFF, 0x3F000000), 0x7F800000),
    ("div", (0x00800000, 0x40000000), 0x00000000),
    ("div", (0x80800000, 0x40000000), 0x80000000),
    ("div", (0x00FFFFFF, 0x40000000), 0x00000000),
    ("div", (0x7FC00000, 0x3F800000), QUIET_NAN),
    ("div", (0x3F800000, 0xFF800001), QUIET_NAN),
]

# Hand-checked predicate cases (function, operands, expected)
PREDICATE_CASES = [
    ("neg", (0x3F800000,), 0xBF800000),
    ("neg", (0x80000000,), 0x00000000),
    ("neg", (0x7FC00000,), 0xFFC00000),
    ("is_finite", (0x7F7FFFFF,), True),
    ("is_finite", (0xFF800000,), False),
    ("is_finite", (0x7FC00000,), False),
    ("is_finite", (0x00000001,), True),
    ("is_zero", (0x00000000,), True),
    ("is_zero", (0x80000000,), True),
    ("is_zero", (0x807FFFFF,), True),
    ("is_zero", (0x00800000,), False),
    ("abs_less", (0xBF800000, 0x40000000), True),
    ("abs_less", (0x40000000, 0x40000000), False),
    ("abs_less", (0x80000000, 0x00000000), False),
    ("abs_less", (0x00000001, 0x00800000), True),
    ("abs_less", (0x00000001, 0x00000000), False),
    ("abs_less", (0x7FC00000, 0x7F800000), False),
    ("abs_less", (0x3F800000, 0x7FC00000), False),
    ("abs_less", (0x7F800000, 0x7F800000), False),
    ("abs_less", (0x7F7FFFFF, 0x7F800000), True),
    ("less_equal", (0x80000000, 0x00000000), True),
    ("less_equal", (0x00000000, 0x80000000), True),
    ("less_equal", (0xBF800000, 0xC0000000), False),
    ("less_equal", (0xC0000000, 0xBF800000), True),
    ("less_equal", (0xFF800000, 0xFF7FFFFF), True),
    ("less_equal", (0x7F800000, 0x7F800000), True),
    ("less_equal", (0x7FC00000, 0x7FC00000), False),
    ("less_equal", (0x3F800000, 0xFFC00000), False),
    ("less_equal", (0x3F800001, 0x3F800000), False),
    ("less_equal", (0x00000001, 0x80000001), True),
]


def model_call(operation, arguments):
    return getattr(fp32, operation)(*arguments)


def reference_call(operation, arguments):
    if operation == "fma":
        return reference_fma(*arguments)
    if operation == "add":
        return reference_fma(arguments[0], 0x3F800000, arguments[1])
    if operation == "mul":
        return reference_fma(arguments[0], arguments[1], 0x80000000)
    return reference_div(*arguments)


def float_of(pattern):
    return struct.unpack("<f", struct.pack("<I", pattern))[0]


def double_call(operation, arguments):
    # Check finite nonzero results against double arithmetic
    values = [float_of(x) for x in arguments]
    if any(((x >> 23) & 0xFF) in (0, 255) for x in arguments):
        return None
    if operation == "add":
        return double_reference(values[0] + values[1])
    if operation == "mul":
        return double_reference(values[0] * values[1])
    if operation == "div":
        return double_reference(values[0] / values[1])
    return None


def main():
    failures = 0

    def fail(message):
        nonlocal failures
        failures += 1
        if failures <= 20:
            print("FAIL " + message)

    # Check the hand cases against both model and reference
    for operation, arguments, expected in HAND_CASES:
        text = "%s(%s)" % (operation, ", ".join("%08X" % x for x in arguments))
        got = model_call(operation, arguments)
        if got != expected:
            fail("model %s = %08X, expected %08X" % (text, got, expected))
        reference = reference_call(operation, arguments)
        if reference != expected:
            fail("reference %s = %08X, expected %08X" % (text, reference, expected))
    print("hand cases: %d checked" % len(HAND_CASES))

    for function, arguments, expected in PREDICATE_CASES:
        got = getattr(fp32, function)(*arguments)
        if got != expected:
            fail("%s(%s) = %r, expected %r" % (function, ", ".join("%08X" % x for x in arguments), got, expected))
    print("predicate cases: %d checked" % len(PREDICATE_CASES))

    # Check every pair and triple of specials
    count = 0
    specials = operands.SPECIAL_VALUES
    for a in specials:
        for b in specials:
            for operation, arguments in (("add", (a, b)), ("mul", (a, b)), ("div", (a, b))):
                got = model_call(operation, arguments)
                if got != reference_call(operation, arguments):
                    fail("%s(%08X, %08X) = %08X" % (operation, a, b, got))
                count += 1
            for c in specials[::3]:
                got = fp32.fma(a, b, c)
                if got != reference_fma(a, b, c):
                    fail("fma(%08X, %08X, %08X) = %08X" % (a, b, c, got))
                count += 1
    print("special combinations: %d checked" % count)

    # Check add and mul against fma bit for bit
    rng = random.Random(1)
    for _ in range(20000):
        a, b, c = operands.fma_operands(rng, fp32)
        if fp32.add(a, c) != fp32.fma(a, 0x3F800000, c):
            fail("add(%08X, %08X) differs from fma" % (a, c))
        if fp32.mul(a, b) != fp32.fma(a, b, 0x80000000):
            fail("mul(%08X, %08X) differs from fma" % (a, b))
    print("add and mul against fma: 20000 checked")

    # Compare random operations with the Fraction reference and doubles
    counts = {"fma": 25000, "add": 10000, "mul": 10000, "div": 15000}
    for operation, total in counts.items():
        double_checked = 0
        for index in range(total):
            if operation == "fma":
                arguments = operands.fma_operands(rng, fp32)
            elif operation == "add":
                arguments = operands.add_operands(rng, fp32)
            elif operation == "mul":
                arguments = operands.fma_operands(rng, fp32)[:2]
            else:
                arguments = operands.div_operands(rng, fp32)
            got = model_call(operation, arguments)
            reference = reference_call(operation, arguments)
            if got != reference:
                fail("%s(%s) = %08X, reference %08X" % (operation, ", ".join("%08X" % x for x in arguments), got, reference))
            double = double_call(operation, arguments)
            if double is not None and double != got:
                fail("%s(%s) = %08X, double %08X" % (operation, ", ".join("%08X" % x for x in arguments), got, double))
            if double is not None:
                double_checked += 1
        if operation == "fma":
            print("fma: %d random checked" % total)
        else:
            print("%s: %d random checked, %d also against doubles" % (operation, total, double_checked))

    # Check the predicates against the Fraction decoding
    for _ in range(20000):
        a = operands.random_operand(rng)
        b = operands.random_operand(rng)
        kind_a, _, value_a = decode(a)
        kind_b, _, value_b = decode(b)
        nan = "nan" in (kind_a, kind_b)
        big = Fraction(2) ** 200
        if kind_a == "inf":
            value_a = big if a >> 31 == 0 else -big
        if kind_b == "inf":
            value_b = big if b >> 31 == 0 else -big
        expected = (not nan) and value_a <= value_b
        if fp32.less_equal(a, b) != expected:
            fail("less_equal(%08X, %08X)" % (a, b))
        threshold = b & 0x7FFFFFFF
        expected = (not nan) and abs(value_a) < abs(value_b)
        if fp32.abs_less(a, threshold) != expected:
            fail("abs_less(%08X, %08X)" % (a, threshold))
    print("predicates: 20000 random checked")

    if failures:
        print("FAILED: %d mismatches" % failures)
        return 1
    print("PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
