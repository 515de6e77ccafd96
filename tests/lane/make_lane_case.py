#!/usr/bin/env python3
"""Lane bench stimulus"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import cluster  # noqa: E402
from model import fp32  # noqa: E402

ROWS = 2048
LANE_ROWS = 512
WORDS = 256
NEGATIVE_ZERO = 0x80000000
ONE = 0x3F800000
MINUS_ONE = 0xBF800000

# Phase codes
INIT, XBANK, RESID, SPMV1, S, SPMV2, R, P, CLOSE, UNLOAD = range(1, 11)
PHASE_NAMES = {INIT: "INIT", XBANK: "XBANK", RESID: "RESID", SPMV1: "SPMV1", S: "S", SPMV2: "SPMV2",
               R: "R", P: "P", CLOSE: "CLOSE", UNLOAD: "UNLOAD"}

# Record kinds of the script file
RECORD_LOAD = 1
RECORD_DATA = 2
RECORD_SCALAR = 3
RECORD_BANK = 4
RECORD_COMMAND = 5
RECORD_SLOT = 6
RECORD_BANK_WRITE = 7
RECORD_PARTIAL = 8
RECORD_SOLUTION = 9
RECORD_ERROR = 10
RECORD_RUN = 11
RECORD_END = 15


def record(kind, a=0, b=0, c=0, d=0):
    value = (kind << 120) | ((a & 0xFF) << 112) | ((b & 0xFFFF) << 96) | ((c & 0xFFFFFFFF) << 64) | (d & (2 ** 64 - 1))
    return f"{value:032x}"


def word(vector, k):
    return vector[2 * k] | (vector[2 * k + 1] << 32)


class LaneCase:
    """Plays the plan's element operations for one lane and writes the bench records."""

    def __init__(self, rng, lane, row_entries, empty_slots):
        self.rng = rng
        self.lane = lane
        self.row_entries = row_entries
        self.empty_slots = empty_slots
        self.base = LANE_ROWS * lane
        self.lines = []
        self.banks = [0] * ROWS
        self.alpha = self.omega = self.beta = 0
        self.x = self.r = self.rh = self.p = self.v = self.s = self.t = self.d = None
        self.summary = []

    # Values

    def value(self, low, high):
        return fp32.from_float(self.rng.uniform(low, high) * self.rng.choice((1.0, -1.0)))

    def vector(self, low, high):
        return [self.value(low, high) for _ in range(LANE_ROWS)]

    def dot(self, u, w):
        # Embed the lane's rows so that the model's own lane sum applies
        full_u = [0] * ROWS
        full_w = [0] * ROWS
        full_u[self.base:self.base + LANE_ROWS] = u
        full_w[self.base:self.base + LANE_ROWS] = w
        return cluster.lane_dot(full_u, full_w, self.lane)

    def matrix(self, row_count=LANE_ROWS):
        rows = []
        for _ in range(row_count):
            entries = []
            for _ in range(self.rng.randint(*self.row_entries)):
                entries.append((self.value(0.1, 1.0), self.rng.randrange(ROWS)))
            rows.append(entries)
        return rows

    def multiply(self, rows):
        return [cluster.row_sum(entries, self.banks) for entries in rows]

    # Records

    def load(self, select, vector):
        self.lines.append(record(RECORD_LOAD, a=select))
        for k in range(WORDS):
            self.lines.append(record(RECORD_DATA, d=word(vector, k)))

    def scalar(self, select, value):
        self.lines.append(record(RECORD_SCALAR, a=select, c=value))

    def other_banks(self):
        # Give the other lanes' columns fresh values
        for column in range(ROWS):
            if column // LANE_ROWS != self.lane:
                self.banks[column] = self.value(0.1, 1.0)
                self.lines.append(record(RECORD_BANK, b=column, c=self.banks[column]))

    def command(self, op, flags=0):
        self.lines.append(record(RECORD_COMMAND, a=op, b=flags))
        self.summary.append(f"{PHASE_NAMES[op]}({flags})")

    def slots(self, rows):
        stream = []
        for entries in rows:
            for n, (value, column) in enumerate(entries):
                stream.append(cluster.slot(value, column, n == len(entries) - 1))
                if self.rng.random() < self.empty_slots:
                    stream.append(0)
        for k, slot in enumerate(stream):
            self.lines.append(record(RECORD_SLOT, a=1 if k == len(stream) - 1 else 0, d=slot))

    def bank_writes(self, vector):
        for k in range(WORDS):
            self.lines.append(record(RECORD_BANK_WRITE, b=k, d=word(vector, k)))
        self.banks[self.base:self.base + LANE_ROWS] = vector

    def partial(self, select, value, checked=True):
        self.lines.append(record(RECORD_PARTIAL, a=select, b=0 if checked else 1, c=value))

    def run(self):
        self.lines.append(record(RECORD_RUN))

    # Phases of the plan's element table

    def xbank(self):
        self.command(XBANK)
        self.bank_writes(self.x)
        self.run()

    def resid(self):
        self.other_banks()
        rows = self.matrix()
        self.command(RESID)
        self.slots(rows)
        self.v = self.multiply(rows)
        self.run()

    def init(self, x0_zero):
        self.command(INIT, 1 if x0_zero else 0)
        if x0_zero:
            self.r = [fp32.fma(ONE, bi, NEGATIVE_ZERO) for bi in self.b]
            self.x = [0] * LANE_ROWS
        else:
            self.r = [fp32.fma(MINUS_ONE, vi, bi) for vi, bi in zip(self.v, self.b)]
        self.rh = list(self.r)
        self.p = list(self.r)
        self.s = list(self.b)
        self.bank_writes([fp32.mul(di, ri) for di, ri in zip(self.d, self.r)])
        self.rho = self.dot(self.r, self.r)
        self.partial(4, self.rho)
        self.run()

    def spmv1(self, omega_due):
        self.other_banks()
        rows = self.matrix()
        self.command(SPMV1, 1 if omega_due else 0)
        self.slots(rows)
        self.v = self.multiply(rows)
        self.partial(0, self.dot(self.r, self.r))
        self.rv = self.dot(self.rh, self.v)
        self.partial(1, self.rv)
        if omega_due:
            self.omega_update()
        self.run()

    def omega_update(self):
        for i in range(LANE_ROWS):
            sh = fp32.fma(self.d[i], self.s[i], NEGATIVE_ZERO)
            self.x[i] = fp32.fma(self.omega, sh, self.x[i])

    def s_phase(self):
        self.alpha = fp32.div(self.rho, self.rv)
        self.scalar(0, self.alpha)
        self.command(S)
        negative_alpha = fp32.neg(self.alpha)
        self.s = [fp32.fma(negative_alpha, vi, ri) for vi, ri in zip(self.v, self.r)]
        self.bank_writes([fp32.mul(di, si) for di, si in zip(self.d, self.s)])
        self.run()

    def spmv2(self, row_count=LANE_ROWS):
        self.other_banks()
        rows = self.matrix(row_count)
        self.command(SPMV2)
        self.slots(rows)
        if row_count == LANE_ROWS:
            self.t = self.multiply(rows)
            self.ts = self.dot(self.t, self.s)
            self.tt = self.dot(self.t, self.t)
            self.partial(2, self.ts)
            self.partial(3, self.tt)
        else:
            # A short pass is malformed, its sums are not used
            self.lines.append(record(RECORD_ERROR))
            self.partial(2, 0, checked=False)
            self.partial(3, 0, checked=False)
        for i in range(LANE_ROWS):
            ph = fp32.fma(self.d[i], self.p[i], NEGATIVE_ZERO)
            self.x[i] = fp32.fma(self.alpha, ph, self.x[i])
        self.run()

    def r_phase(self, omega_zero):
        if not omega_zero:
            self.omega = fp32.div(self.ts, self.tt)
            self.scalar(1, self.omega)
        self.command(R, 1 if omega_zero else 0)
        if omega_zero:
            self.r = [fp32.fma(ONE, si, NEGATIVE_ZERO) for si in self.s]
        else:
            negative_omega = fp32.neg(self.omega)
            self.r = [fp32.fma(negative_omega, ti, si) for ti, si in zip(self.t, self.s)]
        self.rho_new = self.dot(self.rh, self.r)
        self.partial(4, self.rho_new)
        self.run()

    def p_phase(self):
        self.beta = fp32.div(fp32.mul(self.rho_new, self.alpha), fp32.mul(self.rho, self.omega))
        self.rho = self.rho_new
        self.scalar(2, self.beta)
        self.command(P)
        negative_omega = fp32.neg(self.omega)
        for i in range(LANE_ROWS):
            u = fp32.fma(negative_omega, self.v[i], self.p[i])
            self.p[i] = fp32.fma(self.beta, u, self.r[i])
        self.bank_writes([fp32.mul(di, pi) for di, pi in zip(self.d, self.p)])
        self.run()

    def close(self, omega_zero):
        self.command(CLOSE, 1 if omega_zero else 0)
        if not omega_zero:
            self.omega_update()
        self.partial(0, self.dot(self.r, self.r))
        self.run()

    def unload(self):
        self.command(UNLOAD)
        for k in range(WORDS):
            self.lines.append(record(RECORD_SOLUTION, d=word(self.x, k)))
        self.run()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lane", type=int, default=2)
    parser.add_argument("--row-entries", type=int, nargs=2, default=(1, 3), metavar=("LOW", "HIGH"))
    parser.add_argument("--empty-slots", type=float, default=0.05, help="fraction of empty slots in a pass")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    case = LaneCase(rng, arguments.lane, arguments.row_entries, arguments.empty_slots)

    # Solve with a zero initial guess, stopped after the first pass
    case.d = case.vector(0.5, 2.0)
    case.b = case.vector(0.1, 1.0)
    case.load(0, case.b)
    case.load(2, case.d)
    case.init(x0_zero=True)
    case.spmv1(omega_due=False)
    case.unload()

    # Solve from a loaded x0 with signed zeros and a subnormal, through two iterations
    case.b = case.vector(0.1, 1.0)
    case.x = case.vector(0.1, 1.0)
    case.x[3] = 0x80000000
    case.x[4] = 0x00000000
    case.x[7] = 0x00000005
    case.load(0, case.b)
    case.load(1, case.x)
    case.xbank()
    case.resid()
    case.init(x0_zero=False)
    case.spmv1(omega_due=False)
    case.s_phase()
    case.spmv2()
    case.r_phase(omega_zero=False)
    case.p_phase()
    case.spmv1(omega_due=True)
    case.s_phase()
    case.spmv2()
    case.r_phase(omega_zero=False)
    case.close(omega_zero=False)
    case.unload()

    # Take omega as zero, then run a malformed pass
    case.r_phase(omega_zero=True)
    case.close(omega_zero=True)
    case.spmv2(row_count=100)
    case.unload()

    case.lines.append(record(RECORD_END))
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(case.lines) + "\n")
    print(f"make_lane_case: {len(case.lines)} records, lane {arguments.lane}, seed {arguments.seed}")
    print("make_lane_case: " + " ".join(case.summary))


if __name__ == "__main__":
    main()
