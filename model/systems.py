"""Test systems"""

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
