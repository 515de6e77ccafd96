#!/usr/bin/env python3
"""Reference model check"""

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import cluster  # noqa: E402
from model import fp32  # noqa: E402
from model import systems  # noqa: E402

F = fp32.from_float
NEGATIVE_ZERO = 0x80000000


def direct_row_sum(entries, vector):
    # Sum each partial over entries n = j, j + 8, ... and combine in the stated tree
    partials = []
    for j in range(8):
        partial = NEGATIVE_ZERO
        for n in range(j, len(entries), 8):
            value, column = entries[n]
            partial = fp32.fma(value, vector[column], partial)
        partials.append(partial)
    left = fp32.add(fp32.add(partials[0], partials[1]), fp32.add(partials[2], partials[3]))
    right = fp32.add(fp32.add(partials[4], partials[5]), fp32.add(partials[6], partials[7]))
    return fp32.add(left, right)


def sequential_row_sum(entries, vector):
    # Accumulate in one sum, which the specification does not do
    total = NEGATIVE_ZERO
    for value, column in entries:
        total = fp32.fma(value, vector[column], total)
    return total


def direct_dot(u, w):
    # Sum each lane's 16 accumulators in pairs, then the lanes as (L0 + L1) + (L2 + L3)
    lanes = []
    for lane in range(4):
        accumulators = []
        for k in range(16):
            accumulator = NEGATIVE_ZERO
            for e in range(k, 512, 16):
                row = 512 * lane + e
                accumulator = fp32.fma(u[row], w[row], accumulator)
            accumulators.append(accumulator)
        eights = [fp32.add(accumulators[2 * k], accumulators[2 * k + 1]) for k in range(8)]
        fours = [fp32.add(eights[2 * k], eights[2 * k + 1]) for k in range(4)]
        twos = [fp32.add(fours[0], fours[1]), fp32.add(fours[2], fours[3])]
        lanes.append(fp32.add(twos[0], twos[1]))
    return fp32.add(fp32.add(lanes[0], lanes[1]), fp32.add(lanes[2], lanes[3]))


def eleven_entry_row():
    # Mix magnitudes so that the order of the additions shows in the result
    values = [1.0e8, 3.0, -1.0e8, 1.5, 7.0e-3, -2.5, 1.0e8, 0.3, -1.0e8, 9.0, 1.0e-4]
    entries = [(F(value), column) for column, value in enumerate(values)]
    vector = [F(1.0 + column / 7.0) for column in range(len(values))]
    return entries, vector


def check_row_sum(reference):
    entries, vector = eleven_entry_row()
    expected = reference(entries, vector)
    found = cluster.row_sum(entries, vector)
    if found != expected:
        raise AssertionError(f"row sum {found:08x}, reference {expected:08x}")


def stream_for(system, x0_zero, limit, tolerance, rho_threshold=0, omega_threshold=0):
    lines = [(cluster.COMMAND_LAST, cluster.config_beat(x0_zero, limit, system.data_beats, tolerance,
                                                          rho_threshold, omega_threshold))]
    vectors = [(cluster.VECTOR_B, system.b), (cluster.VECTOR_D, system.d)]
    if not x0_zero:
        vectors.append((cluster.VECTOR_X0, system.x0))
    for select, vector in vectors:
        for data, last in cluster.load_packet(select, vector):
            lines.append((cluster.COMMAND_LAST if last else cluster.COMMAND_BEAT, data))
    lines.append((cluster.COMMAND_LAST, cluster.START))
    lines.append((cluster.COMMAND_STREAM_MATRIX, 0))
    lines.append((cluster.COMMAND_END, 0))
    return lines


class SummationOrder(unittest.TestCase):

    def test_row_of_eleven(self):
        check_row_sum(direct_row_sum)

    def test_check_rejects_sequential_order(self):
        with self.assertRaises(AssertionError):
            check_row_sum(sequential_row_sum)

    def test_negative_zero_skip(self):
        for value in [0, NEGATIVE_ZERO, F(1.5), F(-2.0), 0x7F800000, 0xFF800000, 0x7FC00000, 0x7F7FFFFF]:
            self.assertEqual(cluster.add(value, NEGATIVE_ZERO), fp32.add(value, NEGATIVE_ZERO))
            self.assertEqual(cluster.add(NEGATIVE_ZERO, value), fp32.add(NEGATIVE_ZERO, value))

    def test_dot_product(self):
        rng = random.Random(11)
        u = [F(rng.uniform(-1.0, 1.0) * 10 ** rng.randrange(-3, 4)) for _ in range(2048)]
        w = [F(rng.uniform(-1.0, 1.0) * 10 ** rng.randrange(-3, 4)) for _ in range(2048)]
        self.assertEqual(cluster.dot(u, w), direct_dot(u, w))


class Layout(unittest.TestCase):

    def test_vector_beats(self):
        rng = random.Random(12)
        vector = [rng.getrandbits(32) for _ in range(2048)]
        beats = cluster.vector_to_beats(vector)
        self.assertEqual(len(beats), 256)
        self.assertEqual(cluster.beats_to_vector(beats), vector)

        # Check word 5 of beat 3 carries row 512 * 2 + 2 * 3 + 1
        self.assertEqual((beats[3] >> 160) & 0xFFFFFFFF, vector[1031])

    def test_status_fields(self):
        data = cluster.status_beat(5, 0x1234, 6, 0x11111111, 0x22222222, 0x33333333, 0x44444444, 0x2A,
                                   0x55555555)
        self.assertEqual(data & 0xFF, 0x82)
        self.assertEqual((data >> 8) & 0x7, 5)
        self.assertEqual((data >> 32) & 0xFFFF, 0x1234)
        self.assertEqual((data >> 48) & 0xF, 6)
        self.assertEqual((data >> 64) & 0xFFFFFFFF, 0x11111111)
        self.assertEqual((data >> 96) & 0xFFFFFFFF, 0x22222222)
        self.assertEqual((data >> 128) & 0xFFFFFFFF, 0x33333333)
        self.assertEqual((data >> 160) & 0xFFFFFFFF, 0x44444444)
        self.assertEqual((data >> 192) & 0x3F, 0x2A)
        self.assertEqual(data >> 224, 0x55555555)

        # Check that no other bit is set
        mask = 0xFF | (0x7 << 8) | (0xFFFFF << 32) | (((1 << 134) - 1) << 64) | (0xFFFFFFFF << 224)
        self.assertEqual(data & ~mask, 0)

    def test_matrix_slot(self):
        word = cluster.slot(F(-2.0), 1999, True)
        self.assertEqual(word & 0xFFFFFFFF, F(-2.0))
        self.assertEqual((word >> 32) & 0x7FF, 1999)
        self.assertEqual((word >> 43) & 0x7FFFF, 0)
        self.assertEqual((word >> 62) & 0x3, 0x3)


class Systems(unittest.TestCase):

    def test_workload_is_conflict_free(self):
        system = systems.workload()
        self.assertEqual(system.entries(), 16384)
        self.assertEqual(system.data_beats, 4096)
        for banks in systems.beat_banks(system.packet):
            self.assertEqual(len(set(banks)), 4)

    def test_conflict_system(self):
        system = systems.conflicts()
        lengths = [len(row) for row in system.rows]
        _, all_four, _ = systems.conflict_counts(system.packet)
        print(f"\n  conflicts: {all_four} beats with four lanes on one bank, rows of {min(lengths)} "
              f"to {max(lengths)} entries", end=" ")
        self.assertGreater(all_four, 200)
        self.assertEqual(min(lengths), 1)
        self.assertGreater(max(lengths), 8)


    def test_first_beats_conflict_free(self):
        # Keep the latency probe's first request of a pass free of conflicts
        for system in [systems.workload(), systems.conflicts(), systems.small(3), systems.blocks(),
                       systems.identity(), systems.overflow(), systems.limits()]:
            for banks in systems.beat_banks(system.packet)[:2]:
                self.assertEqual(len(set(banks)), 4, system.name)


class Solves(unittest.TestCase):

    def test_workload_residual_falls(self):
        system = systems.workload()
        model = cluster.run_stream(stream_for(system, False, 20, F(1e-16), F(1e-30), F(1e-6)), system.packet)
        record = model.solves[0]
        before = system.residual_norm(system.x0)
        after = system.residual_norm(record["x"])
        print(f"\n  workload: {cluster.CAUSE_NAMES[record['cause']]} after {record['iterations']} iterations, "
              f"true (r,r) {before:.3g} to {after:.3g}", end=" ")
        self.assertEqual(record["cause"], cluster.CONVERGED)
        self.assertLess(after, before * 1e-10)

    def test_alpha_stop(self):
        system = systems.blocks()
        model = cluster.run_stream(stream_for(system, True, 10, F(1e-6)), system.packet)
        record = model.solves[0]
        self.assertEqual(record["cause"], cluster.ALPHA_BREAKDOWN)
        self.assertEqual(record["trace"][0]["rv"], 0)
        self.assertEqual(record["x"], [0] * 2048)

    def test_half_step(self):
        system = systems.identity()
        model = cluster.run_stream(stream_for(system, True, 10, F(1e-6)), system.packet)
        record = model.solves[0]
        status = cluster.decode_status(model.outputs[-1][0])
        self.assertEqual(record["cause"], cluster.CONVERGED)
        self.assertEqual(record["x"], system.b)
        self.assertEqual((status["cause"], status["iterations"], status["passes"]), (1, 1, 2))
        self.assertEqual((status["alpha"], status["omega"], status["latency"]), (F(1.0), 0, 5))

    def test_exponent_limits(self):
        system = systems.limits()
        model = cluster.run_stream(stream_for(system, True, 10, F(1e-6)), system.packet)
        record = model.solves[0]
        self.assertEqual((record["cause"], record["alpha"]), (cluster.CONVERGED, F(0.5)))

        # Check the carried row sum, the flush and the exponent of 32 row by row
        for lane in range(4):
            base = 512 * lane
            for i in systems.CARRY_ROWS:
                self.assertEqual(cluster.row_sum(system.rows[base + i], system.b), F(2.0))
                self.assertEqual(record["x"][base + i], F(0.5))
            for i in systems.FLUSH_ROWS:
                self.assertEqual(record["x"][base + i], system.b[base + i] & NEGATIVE_ZERO)
            for i in systems.LOW_ROWS:
                self.assertEqual(record["x"][base + i], system.b[base + i] - (1 << 23))

    def test_refused_start(self):
        system = systems.identity()
        lines = [(cluster.COMMAND_BEAT, 0x77), (cluster.COMMAND_LAST, 0), (cluster.COMMAND_LAST, cluster.START),
                 (cluster.COMMAND_WAIT_STATUS, 0), (cluster.COMMAND_END, 0)]
        model = cluster.run_stream(lines, system.packet)
        self.assertEqual(len(model.outputs), 1)
        status = cluster.decode_status(model.outputs[0][0])
        self.assertEqual((status["cause"], status["flags"]), (7, 1))

    def test_stream_without_status_fails(self):
        system = systems.identity()
        lines = [(cluster.COMMAND_WAIT_STATUS, 0), (cluster.COMMAND_END, 0)]
        with self.assertRaises(cluster.StreamError):
            cluster.run_stream(lines, system.packet)


if __name__ == "__main__":
    unittest.main(verbosity=2)
