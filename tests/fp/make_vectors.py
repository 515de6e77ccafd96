#!/usr/bin/env python3
"""FP32 unit test vectors"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from model import fp32  # noqa: E402
import operands  # noqa: E402
import test_fp32  # noqa: E402


def corner_vectors(unit):
    specials = operands.SPECIAL_VALUES
    vectors = []

    # Take every special combination and every hand case of the unit
    if unit == "fma":
        for a in specials:
            for b in specials:
                for c in specials:
                    vectors.append((a, b, c))
        for operation, arguments, _ in test_fp32.HAND_CASES:
            if operation == "fma":
                vectors.append(arguments)
            elif operation == "add":
                vectors.append((arguments[0], fp32.ONE, arguments[1]))
            elif operation == "mul":
                vectors.append((arguments[0], arguments[1], fp32.NEGATIVE_ZERO))
    else:
        for a in specials:
            for b in specials:
                vectors.append((a, b))
        for operation, arguments, _ in test_fp32.HAND_CASES:
            if operation == unit:
                vectors.append(arguments)
    return vectors


def random_vectors(unit, count, rng):
    vectors = []
    for _ in range(count):
        if unit == "fma":
            vectors.append(operands.fma_operands(rng, fp32))
        elif unit == "add":
            vectors.append(operands.add_operands(rng, fp32))
        else:
            vectors.append(operands.div_operands(rng, fp32))
    return vectors


def expected(unit, arguments):
    if unit == "fma":
        return fp32.fma(*arguments)
    if unit == "add":
        return fp32.add(*arguments)
    return fp32.div(*arguments)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("unit", choices=["fma", "add", "div"])
    parser.add_argument("output")
    parser.add_argument("--count", type=int, default=200000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    vectors = corner_vectors(arguments.unit) + random_vectors(arguments.unit, arguments.count, rng)

    # Write one vector a line, operands then the expected result, in hex
    with open(arguments.output, "w") as output:
        for vector in vectors:
            fields = list(vector) + [expected(arguments.unit, vector)]
            output.write(" ".join("%08x" % field for field in fields) + "\n")
    print("%s: %d vectors written to %s" % (arguments.unit, len(vectors), arguments.output))


if __name__ == "__main__":
    main()
