"""Test systems"""

import math
import random

from model import cluster
from model import fp32

ROWS = cluster.ROWS
LANES = cluster.LANES
LANE_ROWS = cluster.LANE_ROWS
ONE = fp32.from_float(1.0)


def bank(column):
    return 2 * (column // 512) + (column % 2)


def bank_column(rng, target, avoid):
    """Return a random column of bank target that is not in avoid."""
    block = target // 2
    parity = target % 2
    while True:
        column = 512 * block + 2 * rng.randrange(256) + parity
        if column not in avoid:
            return column


def inverse(value):
    return fp32.from_float(1.0 / fp32.to_float(value))


class System:
    """A matrix with its MATRIX packet, right-hand side, initial guess and diagonal inverse."""

    def __init__(self, name, rows, b, x0, d, streams=None):
        self.name = name
        self.rows = rows
        self.b = b
        self.x0 = x0
        self.d = d
        if streams is None:
            self.packet, self.data_beats = cluster.matrix_packet(rows)
        else:
            self.packet, self.data_beats = cluster.pack_streams(streams)

    def entries(self):
        return sum(len(row) for row in self.rows)

    def residual_norm(self, x):
        """Return the squared norm of b - A x in double precision."""
        total = 0.0
        for i, row in enumerate(self.rows):
            product = sum(fp32.to_float(value) * fp32.to_float(x[column]) for value, column in row)
            difference = fp32.to_float(self.b[i]) - product
            total += difference * difference
        return total


def random_vector(rng, low, high):
    return [fp32.from_float(rng.uniform(low, high)) for _ in range(ROWS)]


def beat_banks(packet):
    """Return, for each data beat, the banks of the valid slots."""
    result = []
    for data, _ in packet[1:]:
        banks = []
        for lane in range(LANES):
            word = cluster.field(data, 64 * lane, 64)
            if cluster.field(word, 63, 1):
                banks.append(bank(cluster.field(word, 32, 11)))
        result.append(banks)
    return result


def conflict_counts(packet):
    """Return (beats with a shared bank, beats with four lanes on one bank, sum of largest shares)."""
    shared = 0
    all_four = 0
    cycles = 0
    for banks in beat_banks(packet):
        largest = max((banks.count(value) for value in set(banks)), default=0)
        if largest > 1:
            shared += 1
        if largest == 4:
            all_four += 1
        cycles += max(largest, 1)
    return shared, all_four, cycles


# Workload

def workload(seed=1):
    """Return the 16,384-nonzero conflict-free system, 8 entries in every row."""
    rng = random.Random(seed)
    entries_per_row = 8

    # Choose for every beat a block shift that all lanes share
    shifts = []
    for i in range(LANE_ROWS):
        diagonal_position = (3 * i) % entries_per_row
        row_shifts = []
        for n in range(entries_per_row):
            row_shifts.append(0 if n == diagonal_position else rng.randrange(4))
        shifts.append((diagonal_position, row_shifts))

    # Fill rows, lane l gathering from block (l + shift) mod 4
    rows = [None] * ROWS
    d = [0] * ROWS
    for lane in range(LANES):
        for i in range(LANE_ROWS):
            row = lane * LANE_ROWS + i
            diagonal_position, row_shifts = shifts[i]
            used = {row}
            entries = []
            for n in range(entries_per_row):
                if n == diagonal_position:
                    diagonal = fp32.from_float(rng.uniform(8.5, 10.0))
                    entries.append((diagonal, row))
                    d[row] = inverse(diagonal)
                    continue
                block = (lane + row_shifts[n]) % 4
                target = 2 * block + rng.randrange(2)
                column = bank_column(rng, target, used)
                used.add(column)
                entries.append((fp32.from_float(rng.uniform(-1.0, 1.0)), column))
            rows[row] = entries

    b = random_vector(rng, -1.0, 1.0)
    x0 = random_vector(rng, -0.5, 0.5)
    return System("workload", rows, b, x0, d)


# Bank conflicts

def conflicts(seed=2):
    """Return a system with rows of mixed length and many beats on one bank."""
    rng = random.Random(seed)
    lengths = [1] * 8 + [2] * 8 + [3] * 6 + [4] * 4 + [5] * 2 + [9] + [12] + [17]

    # Lay out each lane's slot stream, with a few empty slots
    layouts = []
    for lane in range(LANES):
        layout = []
        for i in range(LANE_ROWS):
            row = lane * LANE_ROWS + i
            length = rng.choice(lengths)
            diagonal_position = rng.randrange(length)
            for n in range(length):
                if rng.random() < 0.01 and len(layout) >= 2:
                    layout.append(None)
                layout.append((row, n == diagonal_position, n == length - 1))
        layouts.append(layout)
    beats = max(len(layout) for layout in layouts)

    # Pick columns beat by beat, all off-diagonal entries on one bank in most beats
    columns = {}
    used = {}
    for k in range(beats):
        present = []
        for lane in range(LANES):
            if k < len(layouts[lane]) and layouts[lane][k] is not None:
                present.append((lane, layouts[lane][k]))
        diagonal_banks = [bank(row) for _, (row, is_diagonal, _) in present if is_diagonal]
        if diagonal_banks:
            target = diagonal_banks[0]
        else:
            target = rng.randrange(8)
        shared = rng.random() < 0.7
        spread = rng.sample(range(8), LANES)

        # Keep the first two beats in each lane's own block, so the latency probe sees no conflict
        if k < 2:
            shared = False
            spread = [2 * lane + rng.randrange(2) for lane in range(LANES)]
        for lane, (row, is_diagonal, _) in present:
            if is_diagonal:
                columns[(lane, k)] = row
                continue
            avoid = used.setdefault(row, {row})
            column = bank_column(rng, target if shared else spread[lane], avoid)
            avoid.add(column)
            columns[(lane, k)] = column

    # Give values, diagonal 4 to 5 and off-diagonal sums at most 2
    rows = [[] for _ in range(ROWS)]
    streams = []
    row_length = {}
    for layout in layouts:
        for entry in layout:
            if entry is not None:
                row_length[entry[0]] = row_length.get(entry[0], 0) + 1
    d = [0] * ROWS
    for lane, layout in enumerate(layouts):
        stream = []
        for k, entry in enumerate(layout):
            if entry is None:
                stream.append(0)
                continue
            row, is_diagonal, row_end = entry
            if is_diagonal:
                value = fp32.from_float(rng.uniform(4.0, 5.0))
                d[row] = inverse(value)
            else:
                scale = 2.0 / (row_length[row] - 1)
                value = fp32.from_float(rng.uniform(-1.0, 1.0) * scale)
            rows[row].append((value, columns[(lane, k)]))
            stream.append(cluster.slot(value, columns[(lane, k)], row_end))
        streams.append(stream)

    b = random_vector(rng, -1.0, 1.0)
    x0 = [0] * ROWS
    return System("conflicts", rows, b, x0, d, streams)


# Small systems

def small(seed, padding=0):
    """Return a nonsymmetric system of two entries a row, optionally with empty beats at the end."""
    rng = random.Random(seed)
    rows = []
    d = []
    for row in range(ROWS):
        diagonal = fp32.from_float(rng.uniform(2.0, 3.0))
        column = rng.randrange(ROWS - 1)
        if column >= row:
            column += 1

        # Keep the first row of a lane in its own block, so the latency probe sees no conflict
        if row % LANE_ROWS == 0:
            column = row + 1 + rng.randrange(LANE_ROWS - 1)
        off_diagonal = (fp32.from_float(rng.uniform(-1.0, 1.0)), column)
        if rng.random() < 0.5:
            rows.append([(diagonal, row), off_diagonal])
        else:
            rows.append([off_diagonal, (diagonal, row)])
        d.append(inverse(diagonal))
    b = random_vector(rng, -1.0, 1.0)
    x0 = random_vector(rng, -0.5, 0.5)

    # Append empty beats
    streams = []
    for lane in range(LANES):
        stream = []
        for row in range(lane * LANE_ROWS, (lane + 1) * LANE_ROWS):
            for n, (value, column) in enumerate(rows[row]):
                stream.append(cluster.slot(value, column, n == len(rows[row]) - 1))
        streams.append(stream + [0] * padding)
    return System(f"small{seed}", rows, b, x0, d, streams)


def blocks():
    """Return 1,024 blocks of [[1, -3], [1, 1]] with b = 1, where (r^,v) is zero."""
    minus_three = fp32.from_float(-3.0)
    rows = []
    for k in range(ROWS // 2):
        rows.append([(ONE, 2 * k), (minus_three, 2 * k + 1)])
        rows.append([(ONE, 2 * k), (ONE, 2 * k + 1)])
    ones = [ONE] * ROWS
    return System("blocks", rows, list(ones), [0] * ROWS, list(ones))


def identity(seed=5):
    """Return A = I with d = 1 and a random b."""
    rng = random.Random(seed)
    rows = [[(ONE, row)] for row in range(ROWS)]
    b = random_vector(rng, -1.0, 1.0)
    return System("identity", rows, b, [0] * ROWS, [ONE] * ROWS)


def overflow(seed=6, row=700, column=5):
    """Return a diagonal system with one row whose t and s overflow (t,t) and (t,s)."""
    rng = random.Random(seed)
    rows = [[(fp32.from_float(rng.uniform(1.0, 2.0)), i)] for i in range(ROWS)]
    b = random_vector(rng, -1.0, 1.0)

    # Couple the row to a column of unit diagonal and b
    rows[column] = [(ONE, column)]
    b[column] = ONE
    rows[row] = [(fp32.from_float(10.0), row), (fp32.from_float(2e19), column)]
    b[row] = 0
    return System("overflow", rows, b, [0] * ROWS, [ONE] * ROWS)


CARRY_ROWS = [20, 21]
FLUSH_ROWS = [24, 25, 26, 27]
LOW_ROWS = [28, 29, 30, 31]
JUST_BELOW_ONE = 0x3F7FFFFF


def limits(seed=15):
    """Return A = 2I with d = 1, where alpha is 0.5 and x = b/2 exactly after one iteration.

    In every lane, the carry rows sum 1 + (1 - 2**-24) in the second adder level, which rounds
    up to 2 with a carry out of the significand. x of the flush rows falls below 2**-126 and is
    flushed to zero, and x of the low rows has a biased exponent of 32.
    """
    rng = random.Random(seed)
    two = fp32.from_float(2.0)
    rows = [[(two, row)] for row in range(ROWS)]
    b = random_vector(rng, -1.0, 1.0)
    for lane in range(LANES):
        base = lane * LANE_ROWS

        # Place 1 and 1 - 2**-24 as partial sums 0 and 2
        for i in CARRY_ROWS:
            row = base + i
            rows[row] = [(ONE, row), (0, row), (JUST_BELOW_ONE, row)]
            b[row] = ONE

        # Give b a biased exponent of 1 or 33, so b/2 has 0 or 32
        for number, i in enumerate(FLUSH_ROWS + LOW_ROWS):
            exponent = 1 if i in FLUSH_ROWS else 33
            b[base + i] = ((number % 2) << 31) | (exponent << 23) | rng.randrange(1 << 23)
    return System("limits", rows, b, [0] * ROWS, [ONE] * ROWS)


# Exact FP32 values

INFINITY = fp32.POSITIVE_INFINITY
NEGATIVE_INFINITY = fp32.SIGN_BIT | fp32.POSITIVE_INFINITY
NEGATIVE_ZERO = fp32.NEGATIVE_ZERO
MINUS_ONE = fp32.SIGN_BIT | ONE
SMALLEST_NORMAL = 0x00800000
LARGEST_NORMAL = 0x7F7FFFFF
SMALLEST_SUBNORMAL = 0x00000001
LARGEST_NEGATIVE_SUBNORMAL = 0x807FFFFF


def split(value):
    """Return (sign, significand, power) with value = significand * 2**power, subnormals as zero."""
    sign = value >> 31
    exponent = (value >> 23) & 0xFF
    if exponent == 0:
        return sign, 0, 0
    return sign, (1 << 23) | (value & 0x7FFFFF), exponent - 150


def pack(sign, magnitude, power):
    """Return the pattern of (-1)**sign * magnitude * 2**power, which must be exact and normal."""
    if magnitude == 0:
        return sign << 31
    shift = magnitude.bit_length() - 24
    if shift > 0:
        if magnitude & ((1 << shift) - 1):
            raise ValueError(f"{magnitude:#x} needs more than 24 bits")
        magnitude >>= shift
    else:
        magnitude <<= -shift
    biased = power + shift + 150
    if not 1 <= biased <= 254:
        raise ValueError(f"{magnitude:#x} * 2**{power + shift} is not a normal FP32 value")
    return (sign << 31) | (biased << 23) | (magnitude & 0x7FFFFF)


def power_of_two(power, sign=0):
    return pack(sign, 1, power)


def window_top(a, b, c):
    """Return the highest set bit of a*b + c before rounding, counted from the lowest bit of the product.

    This is the position of the leading one in the sum of fp_fma, whose window holds the product
    of the significands in bits 47 to 0.
    """
    sign_a, significand_a, power_a = split(a)
    sign_b, significand_b, power_b = split(b)
    sign_c, significand_c, power_c = split(c)
    unit = power_a + power_b
    if power_c >= unit:
        addend = significand_c << (power_c - unit)
    elif significand_c & ((1 << (unit - power_c)) - 1):
        raise ValueError("the addend has bits below the product")
    else:
        addend = significand_c >> (unit - power_c)
    product = significand_a * significand_b
    total = (-product if sign_a ^ sign_b else product) + (-addend if sign_c else addend)
    return abs(total).bit_length() - 1


def cancelling_terms(factor, top, larger, rng):
    """Return (significand, addend) so that |factor * significand + addend| has its highest bit at top.

    The addend is an integer with at most 24 significant bits, in units of the product's lowest bit,
    and of the opposite sign to the product where the two cancel. With larger set, the addend
    outweighs the product. Return None where the factor's trailing zeros put the top out of reach.
    """
    low_size = 1 << 24

    # Cancel the upper product bits, leaving a chosen remainder below bit 24
    if top <= 23:
        zeros = (factor & -factor).bit_length() - 1
        if top < zeros:
            return None
        width = 24 - zeros
        inverse_factor = pow(factor >> zeros, -1, 1 << width)
        for _ in range(200):
            remainder = rng.randrange(1 << (top - zeros), 1 << (top - zeros + 1))
            residue = (-remainder if larger else remainder) % (1 << width)
            base = (inverse_factor * residue) % (1 << width)
            first = -(-((1 << 23) - base) // (1 << width))
            last = ((1 << 24) - 1 - base) // (1 << width)
            if first > last:
                continue
            significand = base + (1 << width) * rng.randint(first, last)
            product = factor * significand
            if larger:
                return significand, -(product + (-product) % low_size)
            return significand, -(product - product % low_size)
        return None

    # Cancel above the top bit, keeping the product's own lower bits
    significand = rng.randrange(1 << 23, 1 << 24)
    product = factor * significand
    if top <= 47:
        if top >= 46:
            for _ in range(200):
                significand = rng.randrange(1 << 23, 1 << 24)
                product = factor * significand
                if product.bit_length() - 1 == top:
                    return significand, -(product % (1 << 20))
            return None
        if larger and top >= 25:
            remainder = (1 << top) + (-product) % (1 << top)
            return significand, -(product + remainder)
        remainder = (1 << top) + product % (1 << top)
        return significand, -(product - remainder)

    # Place an addend above the product
    if larger and top <= 72:
        return significand, -(1 << (top + 1))
    return significand, 1 << top


def cancelling_operands(fixed, top, larger, power, sign, rng):
    """Return (operand, addend) patterns so that fma(fixed, operand, addend) has its leading one at top."""
    fixed_sign, fixed_significand, fixed_power = split(fixed)

    # Take the other order of magnitudes where the one asked for is out of reach
    terms = cancelling_terms(fixed_significand, top, larger, rng)
    if terms is None:
        terms = cancelling_terms(fixed_significand, top, not larger, rng)
    if terms is None:
        return None
    significand, addend = terms
    operand = pack(sign, significand, power)
    product_sign = fixed_sign ^ sign
    addend_sign = product_sign if addend > 0 else 1 - product_sign
    addend_value = pack(addend_sign, abs(addend), fixed_power + power)
    if window_top(fixed, operand, addend_value) != top:
        raise ValueError(f"cancelling operands miss bit {top}")
    return operand, addend_value


def amplifier(alpha, operand):
    """Return x0 so that fma(alpha, operand, x0) keeps only the low 24 bits of the exact product.

    Every bit of the operand then shows in the result. Return -0 where the product is zero,
    infinite or so small that its low part could be flushed.
    """
    alpha_sign, alpha_significand, alpha_power = split(alpha)
    sign, significand, power = split(operand)
    unit = alpha_power + power
    if significand == 0 or not fp32.is_finite(operand) or unit < -126:
        return NEGATIVE_ZERO
    product = alpha_significand * significand
    low = product % (1 << 24)
    x0 = pack(1 - (alpha_sign ^ sign), product - low, unit)
    if fp32.fma(alpha, operand, x0) != (pack(alpha_sign ^ sign, low, unit) if low else 0):
        raise ValueError("amplifier does not cancel exactly")
    return x0


def just_below_normal(start):
    """Return significands (f, y) from f = start up whose exact product lies just below 2**47.

    Placed as f * 2**p times y * 2**(-173 - p), the product is below 2**-126 and rounds up to it.
    """
    for factor in range(start, 1 << 24):
        other = ((1 << 47) - 1) // factor
        if other >= 1 << 23 and factor * other > (1 << 47) - (1 << 22):
            return factor, other
    raise ValueError("no product rounds up to the smallest normal")


# Probe systems

BODY_ROWS = 32
ONE_ROW = 0
MINUS_ONE_ROW = 1
FACTOR_ROWS = list(range(2, 10))
TINY_ROW = 10
TINY_ODD_ROW = 11
UNIT_ROW = 12
INFINITE_ROW = 13
HUGE_ROW = 14


def body(rng, special_x0, plain):
    """Return rows, b, x0 and d of the first BODY_ROWS rows of every lane, diagonal first.

    special_x0 maps lane rows to x0 values. Off-diagonal entries read only the lane rows in plain.
    """
    rows = {}
    b = {}
    x0 = {}
    d = {}
    for lane in range(LANES):
        for index in range(BODY_ROWS):
            row = lane * LANE_ROWS + index
            diagonal = ONE if index == UNIT_ROW else fp32.from_float(rng.uniform(2.0, 3.0))
            entries = [(diagonal, row)]

            # Keep row 0 to one entry, so the first two beats gather from the lane's own block
            if index != 0 and index != UNIT_ROW:
                other_lane = (lane + 1 + rng.randrange(LANES - 1)) % LANES
                column = other_lane * LANE_ROWS + rng.choice(plain)
                entries.append((fp32.from_float(rng.uniform(-1.0, 1.0)), column))
            rows[row] = entries
            d[row] = inverse(diagonal)
            b[row] = fp32.from_float(rng.uniform(-1.0, 1.0))
            x0[row] = special_x0.get(index, fp32.from_float(rng.uniform(-0.5, 0.5)))
    return rows, b, x0, d


def first_alpha(system):
    """Return alpha of the first iteration of a solve from x0, from the model."""
    lines = [(cluster.COMMAND_LAST, cluster.config_beat(False, 1, system.data_beats, 0, 0, 0))]
    for select, vector in [(cluster.VECTOR_B, system.b), (cluster.VECTOR_X0, system.x0),
                           (cluster.VECTOR_D, system.d)]:
        for data, last in cluster.load_packet(select, vector):
            lines.append((cluster.COMMAND_LAST if last else cluster.COMMAND_BEAT, data))
    lines += [(cluster.COMMAND_LAST, cluster.START), (cluster.COMMAND_STREAM_MATRIX, 0), (cluster.COMMAND_END, 0)]
    model = cluster.run_stream(lines, system.packet)
    return model.solves[0]["trace"][0]["alpha"]


def rounding_operands(shift, pattern, subtract, rng):
    """Return (large, small) addends whose sum rounds on a single low bit of the smaller one.

    The smaller operand's lowest set bit lands at shift - 1 below the larger one's last bit (a tie)
    or, with pattern 'sticky', two places further down under a set round bit. The larger operand
    is chosen so that losing or gaining that bit changes the rounded sum.
    """
    if pattern == "tie":
        distance = shift + 1
        small = (rng.getrandbits(24) | (1 << 23)) & ~((1 << shift) - 1) | (1 << shift)
        changed = None
    else:
        distance = shift + 3
        small = (rng.getrandbits(24) | (1 << 23)) & ~((1 << (shift + 2)) - 1) | (1 << (shift + 2)) | (1 << shift)
        changed = small & ~(1 << shift)
    large_sign = rng.randrange(2)
    small_sign = large_sign ^ (1 if subtract else 0)

    # Keep the sum in the larger operand's binade, so the rounding position stays put
    if subtract:
        lowest, highest = (1 << 23) + (small >> distance) + 1, (1 << 24) - 1
    else:
        lowest, highest = 1 << 23, (1 << 24) - 2 - (small >> distance)
    for _ in range(50):
        large = rng.randint(lowest, highest)
        large_value = pack(large_sign, large, -43)
        small_value = pack(small_sign, small, -43 - distance)
        result = fp32.add(large_value, small_value)

        # Form the sum with the sticky bit flipped
        total = (large << distance) * (-1 if large_sign else 1)
        if changed is None:
            total_changed = total + (-small if small_sign else small)
            flipped = fp32._round_pack(1 if total_changed < 0 else 0, abs(total_changed), -43 - distance, True)
        else:
            total_changed = total + (-changed if small_sign else changed)
            flipped = fp32._round_pack(1 if total_changed < 0 else 0, abs(total_changed), -43 - distance)
        if flipped != result:
            return large_value, small_value
    raise ValueError("no larger operand exposes the sticky bit")


def special_values(seed=13):
    """Return a system of probe rows for the special cases of the FP units, with b and x0 of a second solve.

    Only the columns of the first 32 rows of each lane are read. A probe row's own d and x0 so
    reach nothing but its own x. Probes of one zero entry keep r = b and drive the vector pipes
    through d and x0. The others drive the SpMV pipe, and their x0 cancels the high part of
    alpha * ph, so that every bit of the row sum shows in the solution.
    """
    rng = random.Random(seed)
    factors = [pack(0, rng.randrange(1 << 23, 1 << 24) | 1, -23) for _ in FACTOR_ROWS]
    tiny_factor, tiny_other = just_below_normal(0xAAAAAB)
    special_x0 = {ONE_ROW: ONE, MINUS_ONE_ROW: MINUS_ONE, TINY_ROW: power_of_two(-60),
                  TINY_ODD_ROW: pack(0, tiny_factor, -83), UNIT_ROW: 0}
    special_x0.update(zip(FACTOR_ROWS, factors))
    plain = list(range(15, BODY_ROWS))
    body_rows, body_b, body_x0, body_d = body(rng, special_x0, plain)
    small_b = power_of_two(-12)

    # Choose a d and b whose product rounds up to the smallest normal
    round_factor, round_other = just_below_normal(0xC00001)
    round_d = pack(0, round_factor, -149)
    round_b = pack(0, round_other, -24)

    # Special operands of the vector pipes: d, b, x0 of the first solve, x0 of the second, and
    # the lane row whose x0 sets the sign of the zero row sum
    operand_cases = [
        (INFINITY, small_b, 0, ONE, ONE_ROW),
        (NEGATIVE_INFINITY, small_b, ONE, NEGATIVE_ZERO, ONE_ROW),
        (INFINITY, 0, 0, SMALLEST_SUBNORMAL, ONE_ROW),
        (INFINITY, small_b, NEGATIVE_INFINITY, INFINITY, ONE_ROW),
        (fp32.QUIET_NAN, small_b, ONE, 0, ONE_ROW),
        (0x7F800001, small_b, ONE, MINUS_ONE, ONE_ROW),
        (0, small_b, LARGEST_NEGATIVE_SUBNORMAL, NEGATIVE_ZERO, ONE_ROW),
        (NEGATIVE_ZERO, small_b, LARGEST_NEGATIVE_SUBNORMAL, 0, ONE_ROW),
        (0, small_b, SMALLEST_SUBNORMAL, LARGEST_NEGATIVE_SUBNORMAL, ONE_ROW),
        (SMALLEST_SUBNORMAL, small_b, NEGATIVE_ZERO, SMALLEST_SUBNORMAL, ONE_ROW),
        (LARGEST_NEGATIVE_SUBNORMAL, fp32.neg(small_b), LARGEST_NEGATIVE_SUBNORMAL, 0, ONE_ROW),
        (power_of_two(-100), small_b, LARGEST_NEGATIVE_SUBNORMAL, SMALLEST_SUBNORMAL, ONE_ROW),
        (power_of_two(-100), small_b, SMALLEST_SUBNORMAL, LARGEST_NEGATIVE_SUBNORMAL, ONE_ROW),
        (power_of_two(-100), power_of_two(-30), NEGATIVE_ZERO, 0, ONE_ROW),
        (SMALLEST_NORMAL, power_of_two(-1), NEGATIVE_ZERO, SMALLEST_NORMAL, ONE_ROW),
        (round_d, round_b, NEGATIVE_ZERO, 0, ONE_ROW),
        (pack(0, 3, 126), power_of_two(1), 0, NEGATIVE_ZERO, ONE_ROW),
        (ONE, small_b, INFINITY, fp32.QUIET_NAN, ONE_ROW),
        (ONE, small_b, 0x7FC00001, NEGATIVE_INFINITY, ONE_ROW),
        (power_of_two(120), small_b, LARGEST_NORMAL, fp32.neg(LARGEST_NORMAL), ONE_ROW),
        (power_of_two(120), small_b, fp32.neg(LARGEST_NORMAL), LARGEST_NORMAL, ONE_ROW),
        (ONE, LARGEST_NEGATIVE_SUBNORMAL, NEGATIVE_ZERO, NEGATIVE_ZERO, ONE_ROW),
        (ONE, SMALLEST_SUBNORMAL, NEGATIVE_ZERO, NEGATIVE_ZERO, ONE_ROW),
        (ONE, NEGATIVE_ZERO, NEGATIVE_ZERO, 0, MINUS_ONE_ROW),
        (ONE, 0, NEGATIVE_ZERO, NEGATIVE_ZERO, ONE_ROW),
        (ONE, NEGATIVE_ZERO, NEGATIVE_ZERO, NEGATIVE_ZERO, ONE_ROW),
        (LARGEST_NORMAL, small_b, NEGATIVE_ZERO, ONE, ONE_ROW),
    ]

    rows = [None] * ROWS
    b = [0] * ROWS
    x0 = [0] * ROWS
    d = [ONE] * ROWS
    second_x0 = [0] * ROWS
    leading_probes = []
    amplified = []
    for row, entries in body_rows.items():
        rows[row] = entries
        b[row] = body_b[row]
        x0[row] = body_x0[row]
        d[row] = body_d[row]
        second_x0[row] = body_x0[row]

    for lane in range(LANES):
        base = lane * LANE_ROWS
        one = base + ONE_ROW
        probes = {0: [], 1: []}

        # Leading-one probes of x += alpha * ph, both pipes
        for parity in (0, 1):
            for top in range(74):
                probes[parity].append(("leading", top, top % 2 == 1))
            for top in range(8):
                probes[parity].append(("leading", top, top % 2 == 0))
            for case in operand_cases:
                probes[parity].append(("operand",) + case)

        # Probes of the SpMV multiply-add and of the three adders of the row sum
        passes = []
        for top in range(74):
            passes.append(("spmv", top, top % 2 == 1))
        for shift in range(24):
            for pattern in ("tie", "sticky"):
                for small_first in (True, False):
                    passes.append(("add", 1, shift, pattern if shift < 22 else "tie", small_first))
        for level in (2, 3):
            for shift in range(24):
                pattern = "tie" if shift % 2 == 0 or shift >= 22 else "sticky"
                passes.append(("add", level, shift, pattern, (shift // 2) % 2 == 0))
        for leading in range(1, 24):
            passes.append(("cancel", leading))
        passes.append(("cancel", 24))
        passes += [("zero", value) for value in
                   [(SMALLEST_SUBNORMAL, ONE_ROW), (LARGEST_NEGATIVE_SUBNORMAL, ONE_ROW), (0, MINUS_ONE_ROW),
                    (power_of_two(-70), TINY_ROW), (power_of_two(-70, 1), TINY_ROW)]]
        passes += [("sum", pair) for pair in
                   [(pack(0, 3, -127), fp32.neg(SMALLEST_NORMAL)), (SMALLEST_NORMAL, SMALLEST_NORMAL),
                    (fp32.neg(SMALLEST_NORMAL), pack(1, 3, -127)), (NEGATIVE_ZERO, NEGATIVE_ZERO),
                    (0, NEGATIVE_ZERO), (ONE, MINUS_ONE)]]
        passes += [("rounds_to_normal",), ("exact_zero",)]
        if lane == 1:
            passes.append(("coupling",))

        # Lay the probes out on the lane rows, zero-entry probes on their pipe's parity
        free = list(range(BODY_ROWS, LANE_ROWS))
        for index in free:
            row = base + index
            if probes[index % 2]:
                kind = probes[index % 2].pop(0)
            elif passes:
                kind = passes.pop(0)
            else:
                kind = ("random",)
            second_x0[row] = fp32.from_float(rng.uniform(-1.0, 1.0) * 2.0 ** -8)

            # One zero entry, r = b
            if kind[0] in ("leading", "operand"):
                if kind[0] == "leading":
                    sign = rng.randrange(2)
                    rows[row] = [(0, one)]
                    b[row] = power_of_two(-12, sign)
                    leading_probes.append((row, kind[1], kind[2], sign))
                else:
                    _, d[row], b[row], x0[row], second_x0[row], source = kind
                    rows[row] = [(0, base + source)]
                continue

            # Row sums from x0, with r = -v
            b[row] = NEGATIVE_ZERO
            amplified.append(row)
            if kind[0] == "spmv":
                top, larger = kind[1], kind[2]
                factor_row = FACTOR_ROWS[top % len(FACTOR_ROWS)]
                unit = -60 - top if top <= 47 else -107
                operands = cancelling_operands(factors[top % len(FACTOR_ROWS)], top, larger, unit + 23,
                                               rng.randrange(2), rng)
                if operands is None:
                    raise ValueError(f"factor with trailing zeros misses SpMV bit {top}")
                value, addend = operands
                rows[row] = [(addend, one)] + [(NEGATIVE_ZERO, one)] * 7 + [(value, base + factor_row)]
            elif kind[0] == "add":
                _, level, shift, pattern, small_first = kind
                large, small = rounding_operands(shift, pattern, shift % 2 == 1, rng)
                first, second = (small, large) if small_first else (large, small)
                fillers = [(NEGATIVE_ZERO, one)] * (2 ** (level - 1) - 1)
                rows[row] = [(first, one)] + fillers + [(second, one)]
            elif kind[0] == "cancel":
                leading = kind[1]
                large = rng.getrandbits(24) | (1 << 23)
                difference = (1 << (23 - leading)) | rng.getrandbits(23 - leading) if leading < 24 else 0
                while large - difference < (1 << 23):
                    large = rng.getrandbits(24) | (1 << 23)
                sign = rng.randrange(2)
                rows[row] = [(pack(sign, large, -43), one), (pack(1 - sign, large - difference, -43), one)]
            elif kind[0] == "zero":
                value, source = kind[1]
                rows[row] = [(value, base + source)]
            elif kind[0] == "sum":
                first, second = kind[1]
                rows[row] = [(first, one), (second, one)]
            elif kind[0] == "rounds_to_normal":
                rows[row] = [(pack(0, tiny_other, -90), base + TINY_ODD_ROW)]
            elif kind[0] == "exact_zero":
                factor_row = base + FACTOR_ROWS[0]
                rows[row] = [(fp32.neg(x0[factor_row]), one)] + [(NEGATIVE_ZERO, one)] * 7 + [(ONE, factor_row)]
            elif kind[0] == "coupling":
                # Overflow (t,t) and (t,s) on the first iteration, so omega is taken as zero
                rows[row] = [(fp32.from_float(1e25), base + UNIT_ROW)]
                b[row] = 0
                amplified.remove(row)
            else:
                entries = []
                for _ in range(rng.randrange(3, 10)):
                    column = base + rng.choice([ONE_ROW, MINUS_ONE_ROW] + FACTOR_ROWS + plain)
                    value = pack(rng.randrange(2), rng.getrandbits(24) | (1 << 23), rng.randrange(-48, -38))
                    entries.append((value, column))
                rows[row] = entries
        if probes[0] or probes[1] or passes:
            raise ValueError(f"lane {lane} has no room for every probe")

    # Drive the first solve's coupling from lane 1's unit row
    b[LANE_ROWS + UNIT_ROW] = ONE
    second_b = list(b)
    second_b[LANE_ROWS + UNIT_ROW] = 0
    system = System("special_values", rows, b, x0, d)

    # Choose d and x0 of the leading-one probes from alpha, which they do not change
    alpha = first_alpha(system)
    for row, top, larger, sign in leading_probes:
        operands = cancelling_operands(alpha, top, larger, -33, sign, rng)
        if operands is None:
            raise ValueError(f"alpha {alpha:08x} has trailing zeros that miss bit {top}")
        ph, addend = operands
        d[row] = pack(0, split(ph)[1], -21)
        if fp32.mul(d[row], b[row]) != ph:
            raise ValueError("ph of a leading-one probe is not exact")
        x0[row] = addend

    # Cancel the high part of alpha * ph on the SpMV probes
    for row in amplified:
        v = cluster.row_sum(rows[row], x0)
        ph = fp32.mul(d[row], fp32.fma(MINUS_ONE, v, b[row]))
        x0[row] = amplifier(alpha, ph)

    system = System("special_values", rows, b, x0, d)
    system.second_b = second_b
    system.second_x0 = second_x0
    system.alpha = alpha
    system.amplified = sum(1 for row in amplified if x0[row] != NEGATIVE_ZERO)
    return system


def infinite_entries(seed=14):
    """Return a system whose probe rows give infinite row sums from x0 through every unit of the SpMV pipe."""
    rng = random.Random(seed)
    special_x0 = {ONE_ROW: ONE, MINUS_ONE_ROW: MINUS_ONE, INFINITE_ROW: INFINITY, HUGE_ROW: power_of_two(100)}
    plain = list(range(15, BODY_ROWS))
    body_rows, body_b, body_x0, body_d = body(rng, special_x0, plain)
    rows = [None] * ROWS
    b = random_vector(rng, -1.0, 1.0)
    x0 = random_vector(rng, -0.5, 0.5)
    d = [ONE] * ROWS
    for row, entries in body_rows.items():
        rows[row] = entries
        b[row] = body_b[row]
        x0[row] = body_x0[row]
        d[row] = body_d[row]

    for lane in range(LANES):
        base = lane * LANE_ROWS
        one = base + ONE_ROW
        fillers = [(NEGATIVE_ZERO, one)] * 7
        probes = [
            [(INFINITY, one)],
            [(NEGATIVE_INFINITY, one)],
            [(fp32.from_float(2.0), base + INFINITE_ROW)],
            [(fp32.from_float(-3.0), base + INFINITE_ROW)],
            [(INFINITY, one), (fp32.from_float(1e30), one)],
            [(INFINITY, one), (INFINITY, one)],
            [(power_of_two(100), base + HUGE_ROW)],
            [(LARGEST_NORMAL, one), (LARGEST_NORMAL, one)],
            [(INFINITY, one)] + fillers + [(fp32.from_float(5.0), one)],
            [(fp32.from_float(5.0), one)] + fillers + [(INFINITY, one)],
            [(INFINITY, one), (NEGATIVE_ZERO, one), (INFINITY, one)],
            [(ONE, one)] + fillers[:3] + [(NEGATIVE_INFINITY, one)],
            [(NEGATIVE_INFINITY, base + MINUS_ONE_ROW)],
        ]

        # Fill the other rows with plain diagonal rows
        for index in range(BODY_ROWS, LANE_ROWS):
            row = base + index
            if index - BODY_ROWS < len(probes):
                rows[row] = probes[index - BODY_ROWS]
            else:
                diagonal = fp32.from_float(rng.uniform(2.0, 3.0))
                rows[row] = [(diagonal, row)]
                d[row] = inverse(diagonal)
    return System("infinite_entries", rows, b, x0, d)


# FP32 datapath edges

EDGE_SUM_LEVELS = (1, 2, 3)
CARRY_KINDS = ("tie_add", "over_add", "tie_sub", "over_sub", "gap25")
BOOTH_FRACTIONS = (0x088888, 0x222222)
EDGE_SUBNORMAL = 0x00000001
EDGE_NEGATIVE_SUBNORMAL = 0x80000001


def sum_row(first, second, level, column):
    """Return entries whose row sum adds first (operand a) and second (operand c) at one tree level.

    The two values go to partial sums 0 and 2**(level - 1), with -0 entries between them, so level 1
    adds them in the pair adder, level 2 in the quad adder and level 3 in the row adder.
    """
    fillers = [(NEGATIVE_ZERO, column)] * (2 ** (level - 1) - 1)
    return [(first, column)] + fillers + [(second, column)]


def carry_operands(kind, bit, power, sign):
    """Return (large, small) addends whose sum rounds at the top of the significand.

    The all-ones significand has its lowest bit at 2**power. tie_add and over_add round all ones up
    at a tie and above it, with a carry out of the significand; bit_add rounds up ones with one bit
    clear, which carries nothing. tie_sub, over_sub and gap25 subtract 2**-25, 2**-26 and 1.5 times
    2**-25 of a power of two, which rounds back up to it twice and down to all ones once, so the
    sticky bit at an exponent difference of 25 decides; bit_sub subtracts down to ones with one bit
    clear plus three quarters, which rounds up without a carry.
    """
    ones = (1 << 24) - 1
    other = 1 - sign
    top = pack(sign, 1, power + 24)
    if kind == "tie_add":
        large, small, rounded = pack(sign, ones, power), pack(sign, 1, power - 1), top
    elif kind == "over_add":
        large, small, rounded = pack(sign, ones, power), pack(sign, 3, power - 2), top
    elif kind == "bit_add":
        cleared = ones ^ (1 << bit)
        large, small, rounded = pack(sign, cleared, power), pack(sign, 3, power - 2), pack(sign, cleared + 1, power)
    elif kind == "tie_sub":
        large, small, rounded = top, pack(other, 1, power - 1), top
    elif kind == "over_sub":
        large, small, rounded = top, pack(other, 1, power - 2), top
    elif kind == "gap25":
        large, small, rounded = top, pack(other, 3, power - 2), pack(sign, ones, power)
    elif kind == "bit_sub":
        large, small = top, pack(other, (1 << (bit + 2)) + 1, power - 2)
        rounded = pack(sign, (ones ^ (1 << bit)) + 1, power)
    else:
        raise ValueError(f"unknown carry kind {kind}")
    if fp32.add(large, small) != rounded or fp32.add(small, large) != rounded:
        raise ValueError(f"{kind} at bit {bit} does not round as planned")
    return large, small


def biased_exponent(value):
    return (value >> 23) & 0xFF


def tie_operands(top, factors, sign, rng):
    """Return (addend, value, factor index) so that fma(value, factor, addend) is a tie that stays even.

    The exact sum has its leading one at bit top of the multiply-add's window (counted from the
    product's lowest bit, as window_top does), the bit below the 24 kept bits set, everything
    under it clear and the lowest kept bit clear, so that the sum rounds down and any sticky bit
    taken from the round bit or above it would round it up. factors are the values that the
    columns carry, the first being 1.0. The addend is -0 where the product alone is the tie.
    """
    for _ in range(2000):
        kept = (rng.getrandbits(23) | (1 << 23)) & ~1
        target = (2 * kept + 1) << (top - 24)
        negative_sum = rng.randrange(2)
        signed_target = -target if negative_sum else target
        unit = rng.randint(-40, 30) - top
        if top >= 48:
            # Take factor 1.0 and a value with top - 24 trailing zeros in the product
            index = 0
            shift = top - 47
            if shift > 23:
                return None
            odd = rng.randrange(1 << (23 - shift), 1 << (24 - shift)) | 1
            significand = odd << shift
            factor_significand = 1 << 23
        else:
            # Take an odd factor and the value that matches the target's low 24 bits
            index = rng.randrange(1, len(factors))
            factor_significand = split(factors[index])[1]
            inverse_factor = pow(factor_significand, -1, 1 << 24)
            significand = ((signed_target % (1 << 24)) * inverse_factor) % (1 << 24)
            if significand < (1 << 23):
                continue
        product = significand * factor_significand
        addend = signed_target - product
        factor_power = split(factors[index])[2]
        try:
            value = pack(sign, significand, unit - factor_power)
            addend_value = pack(sign ^ (1 if addend < 0 else 0), abs(addend), unit) if addend else NEGATIVE_ZERO
            expected = pack(sign ^ negative_sum, kept, unit + top - 23)
        except ValueError:
            continue
        factor = factors[index]
        if fp32.fma(value, factor, addend_value) != expected:
            continue
        if addend and window_top(value, factor, addend_value) != top:
            continue

        # Keep the addend from dominating, where the unit places it above the window
        if addend and (biased_exponent(value) + biased_exponent(factor) - biased_exponent(addend_value) - 100 < 0):
            continue
        return addend_value, value, index
    return None


def fp_edges(seed=16):
    """Return a system whose probe rows drive the FP32 datapath edges, every lane alike.

    The layout follows special_values: body rows at the start of each lane carry x0 = 1, -1 and
    odd factors, probe rows read only those columns, and lane 1's coupling row overflows (t,t) on
    the first iteration so that omega is taken as zero and x keeps x0 + alpha * ph. Each summing
    probe has b = -0, so r = -v, and its x0 cancels the high part of alpha * ph, so every bit of its
    row sum from x0 shows in the solution.

    - carry: sums that round an all-ones significand up out of its top, with the tie, above it and
      from a power of two less 2**-25 or 2**-26, at every adder level and in both operand orders,
      and sums of ones with one bit clear that round up without carrying, for every bit.
    - gap25: a power of two less 1.5 times 2**-25, where the sticky bit is the smaller operand's
      bit 22 alone.
    - cancel: exact cancellations at every level, tiny and large, and partial ones that leave 1 to
      24 leading zeros in the quad and row adders.
    - tie: multiply-adds of the SpMV pipe whose exact result is a tie that stays even, with the
      leading one at every window bit from 24 to 70, so at every leading-zero count up to 49.
    - booth: rows of one zero entry with d = +-0 or a subnormal d against a p whose fraction makes
      Booth digits of two, on both pipes, so that ph = d * p is a zero whose sign reaches x.
    - random: rows of random length and values, a quarter of the entries cancelling earlier ones.
    """
    rng = random.Random(seed)
    factors = [pack(0, rng.randrange(1 << 23, 1 << 24) | 1, -23) for _ in FACTOR_ROWS]
    special_x0 = {ONE_ROW: ONE, MINUS_ONE_ROW: MINUS_ONE, UNIT_ROW: 0}
    special_x0.update(zip(FACTOR_ROWS, factors))
    plain = list(range(15, BODY_ROWS))
    body_rows, body_b, body_x0, body_d = body(rng, special_x0, plain)
    column_factors = [ONE] + factors

    rows = [None] * ROWS
    b = [0] * ROWS
    x0 = [0] * ROWS
    d = [ONE] * ROWS
    amplified = []
    kinds = {}
    for row, entries in body_rows.items():
        rows[row] = entries
        b[row] = body_b[row]
        x0[row] = body_x0[row]
        d[row] = body_d[row]
        kinds[row] = ("body",)

    for lane in range(LANES):
        base = lane * LANE_ROWS
        one = base + ONE_ROW
        factor_columns = [one] + [base + index for index in FACTOR_ROWS]

        # Zero-product probes of each pipe: d, sign of b, fraction of b, x0
        booth = {0: [], 1: []}
        for parity in (0, 1):
            for d_value in (0, NEGATIVE_ZERO, EDGE_SUBNORMAL, EDGE_NEGATIVE_SUBNORMAL):
                for b_sign in (0, 1):
                    for fraction in BOOTH_FRACTIONS:
                        booth[parity].append((d_value, b_sign, fraction, NEGATIVE_ZERO))
                        if d_value in (0, NEGATIVE_ZERO):
                            booth[parity].append((d_value, b_sign, fraction, 0))

        # Summing probes
        sums = []
        for level in EDGE_SUM_LEVELS:
            for kind in CARRY_KINDS:
                for small_first in (False, True):
                    sums.append(("carry", level, kind, 0, small_first))
            for bit in range(23):
                sums.append(("carry", level, "bit_add", bit, bit % 2 == 1))
            for bit in range(22):
                sums.append(("carry", level, "bit_sub", bit, bit % 2 == 0))
            for exponent in (-107, -60, -20, 0, 25):
                for sign in (0, 1):
                    sums.append(("zero", level, exponent, sign))
        for level in (2, 3):
            for leading in range(1, 25):
                sums.append(("cancel", level, leading))
        for top in range(24, 71):
            sums.append(("tie", top))

        free = list(range(BODY_ROWS, LANE_ROWS))
        for index in free:
            row = base + index
            if booth[index % 2]:
                d[row], b_sign, fraction, x0[row] = booth[index % 2].pop(0)
                kinds[row] = ("booth", d[row], b_sign, fraction, x0[row])
                b[row] = pack(b_sign, (1 << 23) | fraction, rng.randrange(-30, -10))
                rows[row] = [(0, one)]
                continue
            kind = sums.pop(0) if sums else ("random",)
            kinds[row] = kind
            b[row] = NEGATIVE_ZERO
            amplified.append(row)
            if kind[0] == "carry":
                _, level, name, bit, small_first = kind
                power = rng.randrange(-60, 0)
                large, small = carry_operands(name, bit, power, rng.randrange(2))
                first, second = (small, large) if small_first else (large, small)
                rows[row] = sum_row(first, second, level, one)
            elif kind[0] == "zero":
                _, level, exponent, sign = kind
                value = pack(sign, rng.getrandbits(24) | (1 << 23), exponent - 23)
                rows[row] = sum_row(value, fp32.neg(value), level, one)
            elif kind[0] == "cancel":
                _, level, leading = kind
                large = rng.getrandbits(24) | (1 << 23)
                difference = (1 << (23 - leading)) | rng.getrandbits(23 - leading) if leading < 24 else 0
                while large - difference < (1 << 23):
                    large = rng.getrandbits(24) | (1 << 23)
                sign = rng.randrange(2)
                power = rng.randrange(-50, -20)
                rows[row] = sum_row(pack(sign, large, power), pack(1 - sign, large - difference, power), level, one)
            elif kind[0] == "tie":
                top = kind[1]
                operands = tie_operands(top, column_factors, rng.randrange(2), rng)
                if operands is None:
                    raise ValueError(f"no tie of the SpMV multiply-add at window bit {top}")
                addend, value, factor = operands
                rows[row] = [(addend, one)] + [(NEGATIVE_ZERO, one)] * 7 + [(value, factor_columns[factor])]
            else:
                entries = []
                for _ in range(rng.choice([1, 2, 3, 4, 5, 6, 7, 8, 9, 12, 17])):
                    if entries and rng.random() < 0.25:
                        value, column = rng.choice(entries)
                        entries.append((fp32.neg(value), column))
                        continue
                    column = base + rng.choice([ONE_ROW, MINUS_ONE_ROW] + FACTOR_ROWS + plain)
                    value = pack(rng.randrange(2), rng.getrandbits(24) | (1 << 23), rng.randrange(-50, -20))
                    entries.append((value, column))
                rows[row] = entries
        if booth[0] or booth[1] or sums:
            raise ValueError(f"lane {lane} has no room for every probe")

        # Overflow (t,t) from lane 1's unit row, so that omega is taken as zero
        if lane == 1:
            row = base + LANE_ROWS - 1
            rows[row] = [(fp32.from_float(1e25), base + UNIT_ROW)]
            b[row] = 0
            amplified.remove(row)
            kinds[row] = ("coupling",)
    b[LANE_ROWS + UNIT_ROW] = ONE

    # Cancel the high part of alpha * ph on the summing probes
    system = System("fp_edges", rows, b, x0, d)
    alpha = first_alpha(system)
    for row in amplified:
        v = cluster.row_sum(rows[row], x0)
        ph = fp32.mul(d[row], fp32.fma(MINUS_ONE, v, b[row]))
        x0[row] = amplifier(alpha, ph)
    system = System("fp_edges", rows, b, x0, d)
    system.alpha = alpha
    system.amplified = sum(1 for row in amplified if x0[row] != NEGATIVE_ZERO)
    system.kinds = kinds
    return system


OVERFLOW_ROW = 0
OVERFLOW_ENTRY = -20
OVERFLOW_B = 30
NAN_ROW = 1
NAN_ENTRY = 100


def divide_overflow(seed=17):
    """Return a diagonal system with b and x0 = 0 outside one row a lane, whose alpha is 1 / (A d).

    The row's entry is 2**-20, its b is 2**30, and d of that row sets alpha: d = 2**-110 gives
    alpha = 2**130, whose biased exponent (257) needs bit 8 of the divider's exponent and
    overflows, d = 2**-108 gives 2**128, which overflows on an exponent of 255, and d = 2**-107
    gives 2**127, the top binade. system.d_values lists those d. Row 1 of each lane holds
    2**100 and -2**100 in partial sums 0 and 4, which read a zero ph in those three solves.
    """
    rng = random.Random(seed)
    rows = []
    d = []
    b = [0] * ROWS
    for row in range(ROWS):
        diagonal = fp32.from_float(rng.uniform(2.0, 3.0))
        rows.append([(diagonal, row)])
        d.append(inverse(diagonal))
    for lane in range(LANES):
        row = lane * LANE_ROWS + OVERFLOW_ROW
        rows[row] = [(power_of_two(OVERFLOW_ENTRY), row)]
        b[row] = power_of_two(OVERFLOW_B)

    # Split each NaN row into +2**100 and -2**100 under the two quad adders
    for lane in range(LANES):
        row = lane * LANE_ROWS + NAN_ROW
        large = power_of_two(NAN_ENTRY)
        zeros = [(NEGATIVE_ZERO, row)] * 3
        rows[row] = [(large, row)] + zeros + [(fp32.neg(large), row)] + zeros
    system = System("divide_overflow", rows, b, [0] * ROWS, d)
    system.d_values = [power_of_two(-110), power_of_two(-108), power_of_two(-107)]
    return system


def nan_row_vectors(system, lane):
    """Return b and d of a solve in which only the lane's NaN row has a nonzero r.

    b = 1 and d = 2**100 on that row make ph = 2**100, so its two large entries give +inf and
    -inf at the quad adders and the row adder returns NaN for v.
    """
    row = lane * LANE_ROWS + NAN_ROW
    b = [0] * ROWS
    b[row] = ONE
    d = list(system.d)
    d[row] = power_of_two(NAN_ENTRY)
    return b, d


def overflow_d(system, value):
    """Return the system's d with value on the overflow rows."""
    d = list(system.d)
    for lane in range(LANES):
        d[lane * LANE_ROWS + OVERFLOW_ROW] = value
    return d


# Ties of the scalar multiplier

TIE_ROWS = 16
BOOTH_DIGITS = 13


def product_tie(a, b):
    """Return the kept lowest bit of mul(a, b) where the exact product is a tie, else None."""
    product = split(a)[1] * split(b)[1]
    round_bit = 23 if product >= 1 << 47 else 22
    if product % (1 << (round_bit + 1)) != 1 << round_bit:
        return None
    return (product >> (round_bit + 1)) & 1


def square_terms(value):
    """Return powers of two whose squares sum exactly to value, one or two for each set bit."""
    sign, significand, power = split(value)
    if sign:
        raise ValueError("a sum of squares is not negative")
    terms = []
    for bit in range(24):
        if not significand >> bit & 1:
            continue
        exponent = power + bit
        if exponent % 2 == 0:
            terms.append(power_of_two(exponent // 2))
        else:
            terms += [power_of_two((exponent - 1) // 2)] * 2
    return terms


def omega_step(rho, b, d):
    """Return (alpha, s, d * s) of the first iteration for the tie row of a scalar_ties solve."""
    v = fp32.mul(d, b)
    alpha = fp32.div(rho, fp32.mul(b, v))
    s = fp32.fma(fp32.neg(alpha), v, b)
    return alpha, s, fp32.mul(d, s)


def omega_tie(rho, rng):
    """Return (b, d, c, alpha, omega) so that rho * omega is a tie, or None for this draw.

    The tie row has A = 1 and b, and the other rows sum c = rho - b*b in (r,r), so rho is exact.
    d is chosen so that d * s is a power of two. Then (t,s) / (t,t) is s scaled exactly, omega
    * t cancels s to +0 in R, and rho_new equals c, so beta is mul(c, alpha) / mul(rho, omega).
    The tie is kept only where its other rounding changes the second alpha, which STATUS reports.
    """
    _, _, power = split(rho)
    floor = power_of_two(power + 23)
    b = fp32.from_float(rng.uniform(math.sqrt(fp32.to_float(floor)), math.sqrt(fp32.to_float(rho))))
    square = fp32.mul(b, b)
    if not fp32.less_equal(floor, square) or square == rho:
        return None
    c = fp32.fma(MINUS_ONE, square, rho)
    if fp32.add(square, c) != rho:
        return None

    # Scale d to the inverse of s, which d moves by rounding only
    d = ONE
    for _ in range(3):
        _, s, scaled = omega_step(rho, b, d)
        if split(scaled)[1] == 1 << 23:
            break
        d = fp32.from_float(1.0 / abs(fp32.to_float(s)))
    alpha, s, scaled = omega_step(rho, b, d)
    if split(scaled)[1] != 1 << 23:
        return None
    omega = fp32.div(fp32.mul(scaled, s), fp32.mul(scaled, scaled))
    kept = product_tie(rho, omega)
    if kept is None:
        return None

    # Follow beta and p into the second alpha with either rounding of the tie
    numerator = fp32.mul(c, alpha)
    denominator = fp32.mul(rho, omega)
    u = fp32.fma(fp32.neg(omega), fp32.mul(d, b), b)
    reported = []
    for value in (denominator, denominator - 1 if kept else denominator + 1):
        p = fp32.mul(fp32.div(numerator, value), u)
        reported.append(fp32.div(c, fp32.mul(b, fp32.mul(d, p))))
    if reported[0] == reported[1]:
        return None
    return b, d, c, alpha, omega


def booth_rows(a, b):
    """Return fp_fma's thirteen partial-product rows of a * b as integers, with the digits' signs."""
    significand_a = split(a)[1] or (1 << 23)
    bits = ((1 << 23) | (b & 0x7FFFFF)) << 1
    ones = (1 << 26) - 1
    rows = []
    negative = []
    for digit in range(BOOTH_DIGITS):
        window = (bits >> (2 * digit)) & 7
        one = (window ^ (window >> 1)) & 1
        two = window in (3, 4)
        magnitude = (significand_a if one else 0) | ((significand_a << 1) if two else 0)
        rows.append(magnitude ^ (ones if window >> 2 else 0))
        negative.append(window >> 2)
    return rows, negative


def placed_rows(rows, negative):
    """Return the thirteen 75-bit rows that fp_fma sums, as the RTL places them."""
    low = (1 << 25) - 1
    placed = [(rows[0] & low) | (negative[0] << 25) | (negative[0] << 26) | ((1 - negative[0]) << 27) | (1 << 28)]
    for k in range(1, 12):
        row = (negative[k - 1] << (2 * k - 2)) | ((rows[k] & low) << (2 * k)) | ((1 - negative[k]) << (2 * k + 25))
        if 1 < k < 11:
            row |= 1 << (2 * k + 26)
        elif k == 11:
            row |= ((1 << 27) - 1) << 48
        placed.append(row)
    placed.append((negative[11] << 22) | ((rows[12] & ((1 << 24) - 1)) << 24))
    return placed


def rounded_product(total):
    """Return the 24-bit significand and position of total rounded to nearest even."""
    total %= 1 << 75
    shift = max(total.bit_length() - 24, 0)
    kept = total >> shift
    if shift:
        half = 1 << (shift - 1)
        rest = total & ((1 << shift) - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
    return kept, shift


def booth_faults(a, b):
    """Return the partial-product bits that, stuck at 0 or 1 on their way into the first carry-save level,
    change the rounded mul(a, b).

    A fault is (digit, bit, value, use), where use 0 is the sum and uses 1 and 2 are the two carry
    terms that read the bit. Row 12 enters the second level, beside the sums and carries of rows 9 to 11.
    """
    rows, negative = booth_rows(a, b)
    placed = placed_rows(rows, negative)
    expected = rounded_product(sum(placed))
    groups = [(0, 1, 2), (3, 4, 5), (6, 7, 8), (9, 10, 11)]
    level1 = {}
    for number, (x, z, w) in enumerate(groups):
        level1[number] = (placed[x] ^ placed[z] ^ placed[w],
                          ((placed[x] & placed[z]) | (placed[x] & placed[w]) | (placed[z] & placed[w])) << 1)
    inputs = {}
    for number, group in enumerate(groups):
        for member in group:
            inputs[member] = [placed[other] for other in group if other != member]
    inputs[12] = list(level1[3])
    found = set()
    width = {12: 24}
    for digit in range(BOOTH_DIGITS):
        offset = 24 if digit == 12 else 2 * digit
        for bit in range(width.get(digit, 25)):
            position = offset + bit
            original = (placed[digit] >> position) & 1
            first, second = ((value >> position) & 1 for value in inputs[digit])
            for value in (0, 1):
                if value == original:
                    continue
                changes = [(first ^ second ^ value) - (first ^ second ^ original)]
                changes.append(2 * ((first & value) - (first & original)))
                changes.append(2 * ((second & value) - (second & original)))
                for use, change in enumerate(changes):
                    if change and rounded_product(sum(placed) + change * (1 << position)) != expected:
                        found.add((digit, bit, value, use))
    return found


def scalar_ties(seed=18, solves=6, pool=120):
    """Return a system whose solves make mul(rho, omega) of their first beta an exact tie.

    Lane 0's first TIE_ROWS rows have A = 1, and solve n gives b only to its tie row n and to
    the rows whose squares make up c. Every other row has one zero entry. The draws are chosen
    from a pool so that together they expose the most partial-product bits of the scalar
    multiplier, each stuck at either value on its way into the carry-save tree.
    """
    rng = random.Random(seed)
    candidates = []
    while len(candidates) < pool:
        rho = pack(0, rng.choice([3, 5, 7, 9, 11, 13, 15]), rng.randrange(-6, 6))
        found = omega_tie(rho, rng)
        if found is not None:
            candidates.append((rho,) + found + (booth_faults(rho, found[4]),))

    # Pick the draws that add the most exposed faults
    exposed = set()
    chosen = []
    for _ in range(solves):
        best = max(candidates, key=lambda candidate: len(candidate[6] - exposed))
        chosen.append(best)
        candidates.remove(best)
        exposed |= best[6]

    rows = [[(0, row)] for row in range(ROWS)]
    d = [ONE] * ROWS
    for index in range(TIE_ROWS):
        rows[index] = [(ONE, index)]
    vectors = []
    for number, (_, b_value, d_value, c, _, _, _) in enumerate(chosen):
        row = number % TIE_ROWS
        d[row] = d_value
        b = [0] * ROWS
        b[row] = b_value
        for offset, term in enumerate(square_terms(c)):
            b[LANE_ROWS + 7 * offset] = term
        vectors.append(b)
    system = System("scalar_ties", rows, [0] * ROWS, [0] * ROWS, d)
    system.solve_b = vectors
    system.draws = [(rho, c, alpha, omega) for rho, _, _, c, alpha, omega, _ in chosen]
    system.exposed = exposed
    system.faults = 2 * 3 * (12 * 25 + 24)
    return system


# Sticky bits of the SpMV multiply-add

def sticky_operands(top, sticky, factors, rng):
    """Return (addend, value, factor index, rounded) so that fma(value, factor, addend) rounds up on one sticky bit.

    The exact sum has its leading one at window bit top (counted from the product's lowest bit, as
    window_top does), the round bit set, the lowest kept bit clear and, below the round bit, only
    bit sticky set. Without that bit the sum is a tie that stays even, so a lost sticky bit rounds
    it down. Return None where no draw fits the columns' factors.
    """
    low = top - 23
    for _ in range(400):
        kept = (rng.getrandbits(23) | (1 << 23)) & ~1
        if kept > (1 << 24) - 4:
            continue
        target = (kept << low) | (1 << (low - 1)) | (1 << sticky)
        negative_sum = rng.randrange(2)
        index = rng.randrange(len(factors))
        factor_significand = split(factors[index])[1]
        product_sign = rng.randrange(2)

        # Match the product to the low bits of the sum, which the addend cannot reach
        width = max(low, 24)
        signed = target if product_sign == negative_sum else -target
        zeros = (factor_significand & -factor_significand).bit_length() - 1
        if signed % (1 << min(zeros, width)):
            continue
        step = width - zeros
        if step <= 0:
            significand = rng.randrange(1 << 23, 1 << 24)
        else:
            odd = factor_significand >> zeros
            residue = ((signed >> zeros) * pow(odd, -1, 1 << step)) % (1 << step)
            if step < 24:
                first = -(-((1 << 23) - residue) // (1 << step))
                last = ((1 << 24) - 1 - residue) // (1 << step)
                if first > last:
                    continue
                significand = residue + (1 << step) * rng.randint(first, last)
            else:
                significand = residue
        if not (1 << 23) <= significand < (1 << 24):
            continue
        product = significand * factor_significand
        addend = target - (product if product_sign == negative_sum else -product)
        if addend == 0 or addend.bit_length() - ((addend & -addend).bit_length() - 1) > 24:
            continue

        # Place the sum near 1 so that every operand is normal
        unit = rng.randint(-30, 10) - top
        factor = factors[index]
        sign = product_sign ^ split(factor)[0]
        addend_sign = negative_sum if addend > 0 else 1 - negative_sum
        try:
            value = pack(sign, significand, unit - split(factor)[2])
            addend_value = pack(addend_sign, abs(addend), unit)
            rounded = pack(negative_sum, kept + 1, unit + low)
        except ValueError:
            continue
        if fp32.fma(value, factor, addend_value) != rounded or window_top(value, factor, addend_value) != top:
            continue
        if biased_exponent(value) + biased_exponent(factor) - biased_exponent(addend_value) - 100 < 0:
            continue
        return addend_value, value, index, rounded
    return None


STICKY_EXTRA = 2


def sticky_sweep(seed=19):
    """Return a system whose SpMV multiply-adds round up on a single sticky bit, every lane alike.

    The layout follows fp_edges: body rows carry x0 = 1, -1 and odd factors, lane 1's coupling row
    makes omega zero, so x keeps x0 + alpha * ph, and each probe row's x0 cancels the high part of
    alpha * ph, so every bit of its row sum shows in the solution. Each probe row holds one
    multiply-add in partial sum 0 whose addend comes from the row's first entry. For every
    leading-zero count from 0 to 48, the only bit below the round bit is the one just under it,
    the lowest bit that a draw reaches, and STICKY_EXTRA random bits. Leading-zero counts whose
    bit just under the round bit no draw reaches are listed in system.missing.
    """
    rng = random.Random(seed)
    factors = [pack(0, rng.randrange(1 << 23, 1 << 24) | 1, -23) for _ in FACTOR_ROWS]

    # Give the other body rows factors with 1 to 21 trailing zeros, for sticky bits far below the sum
    spaced_rows = [TINY_ROW, TINY_ODD_ROW, INFINITE_ROW, HUGE_ROW] + list(range(15, BODY_ROWS))
    spaced = [pack(0, (rng.randrange(1 << (22 - zeros), 1 << (23 - zeros)) * 2 + 1) << zeros, -23)
              for zeros in range(1, len(spaced_rows) + 1)]
    special_x0 = {ONE_ROW: ONE, MINUS_ONE_ROW: MINUS_ONE, UNIT_ROW: 0}
    special_x0.update(zip(FACTOR_ROWS, factors))
    special_x0.update(zip(spaced_rows, spaced))
    plain = list(range(15, BODY_ROWS))
    body_rows, body_b, body_x0, body_d = body(rng, special_x0, plain)
    column_factors = [ONE] + factors + spaced

    rows = [None] * ROWS
    b = [0] * ROWS
    x0 = [0] * ROWS
    d = [ONE] * ROWS
    amplified = []
    for row, entries in body_rows.items():
        rows[row] = entries
        b[row] = body_b[row]
        x0[row] = body_x0[row]
        d[row] = body_d[row]

    missing = set()
    probes = set()
    for lane in range(LANES):
        base = lane * LANE_ROWS
        one = base + ONE_ROW
        factor_columns = [one] + [base + index for index in FACTOR_ROWS + spaced_rows]
        free = iter(range(BODY_ROWS, LANE_ROWS))
        for leading in range(49):
            top = 73 - leading
            highest = top - 25

            # Take the bit just below the round bit, the lowest bit that a draw reaches and two others
            found = {}
            operands = sticky_operands(top, highest, column_factors, rng)
            if operands is None:
                missing.add(leading)
            else:
                found[highest] = operands
            for sticky in range(highest):
                operands = sticky_operands(top, sticky, column_factors, rng)
                if operands is not None:
                    found[sticky] = operands
                    break
            others = [sticky for sticky in range(highest) if sticky not in found]
            for sticky in rng.sample(others, min(STICKY_EXTRA, len(others))):
                operands = sticky_operands(top, sticky, column_factors, rng)
                if operands is not None:
                    found[sticky] = operands
            for sticky, (addend, value, index, _) in sorted(found.items()):
                row = base + next(free)
                rows[row] = [(addend, one)] + [(NEGATIVE_ZERO, one)] * 7 + [(value, factor_columns[index])]
                b[row] = NEGATIVE_ZERO
                amplified.append(row)
                probes.add((leading, sticky))

        # Fill the rest with diagonal rows, lane 1's last row overflowing (t,t)
        for index in free:
            row = base + index
            diagonal = fp32.from_float(rng.uniform(2.0, 3.0))
            rows[row] = [(diagonal, row)]
            d[row] = inverse(diagonal)
            b[row] = fp32.from_float(rng.uniform(-1.0, 1.0))
        if lane == 1:
            row = base + LANE_ROWS - 1
            rows[row] = [(fp32.from_float(1e25), base + UNIT_ROW)]
            d[row] = ONE
            b[row] = 0
    b[LANE_ROWS + UNIT_ROW] = ONE

    # Cancel the high part of alpha * ph on the probe rows
    system = System("sticky_sweep", rows, b, x0, d)
    alpha = first_alpha(system)
    for row in amplified:
        v = cluster.row_sum(rows[row], x0)
        ph = fp32.mul(d[row], fp32.fma(MINUS_ONE, v, b[row]))
        x0[row] = amplifier(alpha, ph)
    system = System("sticky_sweep", rows, b, x0, d)
    system.alpha = alpha
    system.probes = sorted(probes)
    system.missing = sorted(missing)
    return system


# Addends next to the top of the exponent range

def top_binade(seed=20):
    """Return a system of one SpMV pass whose multiply-adds take addends with exponents one bit off 255.

    Every lane's source row has x0 zero, b = 1 and d = 1, so its p^ is 1, and one zero entry. In
    the SpMV probes, partial sum 0 takes an addend whose biased exponent differs from 255 in one
    bit (254 is the top binade), either fraction and sign, then a product that keeps it, moves it
    or cancels it exactly, and partial sum 1 takes the negated result, so the row sum is zero.
    In the accumulator probes, rows e and e + 16 of one parity carry X and -X, so the
    accumulator of (r^,v) on that row's pipe takes X as its addend and returns to zero. Every
    term of (r^,v) is then zero and the solve stops on a zero (r^,v), while an addend read as
    infinite or NaN makes (r^,v), and with it the reported alpha, infinite or NaN.
    """
    rng = random.Random(seed)
    exponents = [0xFF ^ (1 << bit) for bit in range(8)]
    rows = [[(0, row)] for row in range(ROWS)]
    b = [0] * ROWS
    d = [ONE] * ROWS

    for lane in range(LANES):
        base = lane * LANE_ROWS
        source = base + ONE_ROW
        b[source] = ONE
        free = iter(range(1, LANE_ROWS))

        # Multiply-adds of the SpMV pipe
        for exponent in exponents:
            for fraction in (0, rng.getrandbits(23) | 1):
                for sign in (0, 1):
                    addend = (sign << 31) | (exponent << 23) | fraction
                    for kind in ("small", "near", "cancel"):
                        if kind == "small":
                            product = pack(rng.randrange(2), rng.getrandbits(24) | (1 << 23), exponent - 180)
                        elif kind == "near":
                            product = (addend ^ fp32.SIGN_BIT) - rng.randrange(1, 1 << 20)
                        else:
                            product = addend ^ fp32.SIGN_BIT
                        result = fp32.fma(product, ONE, addend)
                        if not fp32.is_finite(result):
                            raise ValueError(f"top binade probe {addend:08x} + {product:08x} overflows")
                        row = base + next(free)
                        rows[row] = ([(addend, source), (fp32.neg(result), source)]
                                     + [(NEGATIVE_ZERO, source)] * 6 + [(product, source)])
                        b[row] = ONE

        # Accumulators of (r^,v) on both pipes
        first = next(free)
        while first % 32:
            first = next(free)
        for parity in (0, 1):
            for step, exponent in enumerate(exponents):
                value = pack(step % 2, rng.getrandbits(24) | (1 << 23), exponent - 150)
                row = base + first + parity + 32 * step
                rows[row] = [(value, source)]
                rows[row + 16] = [(fp32.neg(value), source)]
                b[row] = ONE
                b[row + 16] = ONE
    return System("top_binade", rows, b, [0] * ROWS, d)


def infinite_addends():
    """Return a system whose row 1 of each lane takes +inf as the SpMV addend against a -inf product.

    Row 0 of every lane is the source, with b = 1 and an entry that reads the zero p^ of row 2.
    Row 1 gathers the source twice, 1 * p^ into partial sum 0 and -1 * p^ onto it eight entries
    later, its fillers reading row 2. With d = +inf on one lane's source, that lane's p^ is +inf,
    its row 1 sums +inf and -inf in the multiply-add to a NaN, and (r^,v) with it, while the
    other lanes stay finite. system.d_values gives the d of each solve, one lane at a time.
    """
    rows = [[(0, row)] for row in range(ROWS)]
    b = [0] * ROWS
    for lane in range(LANES):
        base = lane * LANE_ROWS
        source = base + ONE_ROW
        zero = base + 2
        rows[source] = [(0, zero)]
        b[source] = ONE
        rows[base + 1] = [(ONE, source)] + [(NEGATIVE_ZERO, zero)] * 7 + [(MINUS_ONE, source)]
        b[base + 1] = ONE
    system = System("infinite_addends", rows, b, [0] * ROWS, [ONE] * ROWS)
    system.d_values = []
    for lane in range(LANES):
        d = [ONE] * ROWS
        d[lane * LANE_ROWS + ONE_ROW] = INFINITY
        system.d_values.append(d)
    return system
