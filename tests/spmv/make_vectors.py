#!/usr/bin/env python3
"""SpMV pipe test vectors"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import fp32  # noqa: E402

ROWS = 512
COLUMNS = 2048
NEGATIVE_ZERO = 0x80000000

# Values that exercise the special cases of the arithmetic
SPECIAL_VALUES = [
    0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00001,
    0x7F800001, 0x00000001, 0x807FFFFF, 0x00800000, 0x80800000, 0x7F7FFFFF,
    0xFF7FFFFF, 0x3F800000, 0xBF800000, 0x7E000000, 0x02000000, 0x81000000,
]


class Pass:
    def __init__(self, name):
        self.name = name
        self.slots = []
        self.x = []
        self.words = []
        self.error = False
        self.random_latency = False
        self.throughput = False
        self.idle = 0
        self.lead = 0
        self.late = 0
        self.gathers = 0


def random_value(rng, special):
    # Draw a pattern, mostly normal numbers near one
    if special and rng.random() < 0.3:
        return rng.choice(SPECIAL_VALUES)
    if rng.random() < 0.04:
        return rng.choice([0x00000000, 0x80000000])
    sign = rng.getrandbits(1)
    exponent = 127 + rng.randint(-12, 12)
    if special and rng.random() < 0.2:
        exponent = rng.choice([1, 2, 3, 250, 252, 254])
    return (sign << 31) | (exponent << 23) | rng.getrandbits(23)


def row_lengths(rng, style):
    # Choose the number of entries of every row
    lengths = []
    for _ in range(ROWS):
        if style == "single":
            lengths.append(1)
        elif style == "octets":
            lengths.append(8)
        elif style == "rounds":
            lengths.append(rng.choice([7, 8, 9, 15, 16, 17]))
        else:
            draw = rng.random()
            if draw < 0.35:
                lengths.append(1)
            elif draw < 0.45:
                lengths.append(8)
            elif draw < 0.50:
                lengths.append(rng.choice([9, 16, 17]))
            else:
                lengths.append(rng.randint(2, 20))
    return lengths


def row_sum(entries, x):
    # Follow the specification's summation order exactly
    partials = [NEGATIVE_ZERO] * 8
    for n, (value, column) in enumerate(entries):
        partials[n % 8] = fp32.fma(value, x[column], partials[n % 8])
    left = fp32.add(fp32.add(partials[0], partials[1]), fp32.add(partials[2], partials[3]))
    right = fp32.add(fp32.add(partials[4], partials[5]), fp32.add(partials[6], partials[7]))
    return fp32.add(left, right)


def slot(value, column, row_end):
    return (1 << 63) | (int(row_end) << 62) | (column << 32) | value


def empty_slot(rng):
    # Fill the ignored bits with noise
    return rng.getrandbits(63) & ~(1 << 63)


def build_pass(rng, name, style, gaps, empties, special, rows=ROWS, tail=0):
    # Make one pass of a lane: slots with gaps, the x vector and the result words
    matrix_pass = Pass(name)
    matrix_pass.x = [random_value(rng, special) for _ in range(COLUMNS)]
    sums = []
    lengths = row_lengths(rng, style)[:rows]
    records = []
    for length in lengths:
        entries = []
        for n in range(length):
            column = rng.randrange(COLUMNS)
            value = random_value(rng, special)
            if n > 0 and rng.random() < 0.05:
                value, column = fp32.neg(entries[n - 1][0]), entries[n - 1][1]
            entries.append((value, column))
        sums.append(row_sum(entries, matrix_pass.x))
        for n, (value, column) in enumerate(entries):
            while empties and rng.random() < 0.1:
                records.append(empty_slot(rng))
            records.append(slot(value, column, n == length - 1))

    # Add the entries of an unfinished row
    for _ in range(tail):
        records.append(slot(random_value(rng, special), rng.randrange(COLUMNS), False))

    for index, record in enumerate(records):
        gap = 0
        if gaps and rng.random() < 0.3:
            gap = rng.randint(1, 3)
        matrix_pass.slots.append([gap, index == len(records) - 1, record])
    matrix_pass.gathers = sum(1 for record in records if record >> 63)
    for word in range(len(sums) // 2):
        matrix_pass.words.append((sums[2 * word + 1] << 32) | sums[2 * word])
    return matrix_pass


def make_passes(seed):
    rng = random.Random(seed)
    passes = []

    # Full rate with mixed rows, fixed gather latency
    rate = build_pass(rng, "rate_mixed", "mixed", False, False, False)
    rate.throughput = True
    rate.lead = 1
    passes.append(rate)

    # Gaps, empty slots and random gather delay
    mixed = build_pass(rng, "random_gaps", "mixed", True, True, False)
    mixed.random_latency = True
    mixed.idle = 3
    passes.append(mixed)

    # Rows of one entry, back to back after the previous pass
    single = build_pass(rng, "single_rows", "single", False, False, False)
    single.random_latency = True
    passes.append(single)

    # Rows around multiples of eight
    rounds = build_pass(rng, "round_rows", "rounds", False, True, False)
    rounds.random_latency = True
    rounds.lead = 2
    passes.append(rounds)

    # Special operands
    special = build_pass(rng, "special_values", "mixed", True, False, True)
    special.random_latency = True
    passes.append(special)

    # Valid slots after the 512th row end, two with row end and the last with nz_last
    extra = build_pass(rng, "extra_slots", "mixed", True, False, False)
    extra.slots[-1][1] = False
    for index in range(4):
        extra.slots.append([0, index == 3, slot(random_value(rng, False), rng.randrange(COLUMNS), index != 2)])
    extra.error = True
    extra.random_latency = True
    extra.idle = 5
    passes.append(extra)

    # nz_last after 301 row ends and five entries of an unfinished row
    short = build_pass(rng, "short_pass", "mixed", True, True, False, rows=301, tail=5)
    short.error = True
    short.random_latency = True
    passes.append(short)

    # A clean pass whose first slots arrive before start
    late = build_pass(rng, "late_start", "mixed", True, True, False)
    late.random_latency = True
    late.late = 3
    passes.append(late)

    # Full rate with rows of eight, as in the test system
    octets = build_pass(rng, "rate_octets", "octets", False, False, False)
    octets.throughput = True
    passes.append(octets)
    return passes


def write_vectors(passes, directory, corrupt):
    os.makedirs(directory, exist_ok=True)

    # Flip one bit of one expected word to show that the bench catches it
    if corrupt:
        passes[1].words[17] ^= 1

    # Pass table: count first, then one line a pass
    with open(os.path.join(directory, "passes.hex"), "w") as table:
        table.write("%016x\n" % len(passes))
        for matrix_pass in passes:
            fields = len(matrix_pass.slots)
            fields |= len(matrix_pass.words) << 20
            fields |= int(matrix_pass.error) << 29
            fields |= int(matrix_pass.random_latency) << 30
            fields |= int(matrix_pass.throughput) << 31
            fields |= matrix_pass.idle << 32
            fields |= matrix_pass.lead << 40
            fields |= matrix_pass.late << 44
            fields |= matrix_pass.gathers << 48
            table.write("%016x\n" % fields)

    with open(os.path.join(directory, "slots.hex"), "w") as slots:
        for matrix_pass in passes:
            for gap, last, record in matrix_pass.slots:
                slots.write("%x%x%016x\n" % (gap, int(last), record))

    with open(os.path.join(directory, "x.hex"), "w") as vector:
        for matrix_pass in passes:
            for value in matrix_pass.x:
                vector.write("%08x\n" % value)

    with open(os.path.join(directory, "words.hex"), "w") as words:
        for matrix_pass in passes:
            for word in matrix_pass.words:
                words.write("%016x\n" % word)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit")
    arguments = parser.parse_args()

    passes = make_passes(arguments.seed)
    write_vectors(passes, arguments.directory, arguments.corrupt)
    for matrix_pass in passes:
        entries = sum(1 for _, _, record in matrix_pass.slots if record >> 63)
        print("vectors: %-15s %5d slots %5d entries %3d words" % (
            matrix_pass.name, len(matrix_pass.slots), entries, len(matrix_pass.words)))


if __name__ == "__main__":
    main()
