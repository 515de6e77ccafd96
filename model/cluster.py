"""Cluster reference model"""

from model import fp32

ROWS = 2048
LANES = 4
LANE_ROWS = 512
VECTOR_BEATS = 256
PARTIAL_SUMS = 8
ACCUMULATORS = 16
GATHER_LATENCY = 5

NEGATIVE_ZERO = 0x80000000
POSITIVE_ZERO = 0x00000000
ONE = 0x3F800000
MINUS_ONE = 0xBF800000

# Packet types
CONFIG = 0x01
LOAD = 0x02
START = 0x03
MATRIX = 0x04
SOLUTION = 0x81
STATUS = 0x82

# Vector selects of LOAD
VECTOR_B = 0
VECTOR_X0 = 1
VECTOR_D = 2

# Stop causes
CONVERGED = 1
RHO_BREAKDOWN = 2
OMEGA_BREAKDOWN = 3
ALPHA_BREAKDOWN = 4
ITERATION_LIMIT = 5
MALFORMED_PASS = 6
START_REFUSED = 7

CAUSE_NAMES = {
    CONVERGED: "converged",
    RHO_BREAKDOWN: "rho breakdown",
    OMEGA_BREAKDOWN: "omega breakdown",
    ALPHA_BREAKDOWN: "alpha breakdown",
    ITERATION_LIMIT: "iteration limit",
    MALFORMED_PASS: "malformed pass",
    START_REFUSED: "start refused",
}

# Error flag bits
FLAG_UNKNOWN_TYPE = 0
FLAG_WRONG_LENGTH = 1
FLAG_DURING_SOLVE = 2
FLAG_MATRIX_LENGTH = 3
FLAG_ROW_ENDS = 4
FLAG_OUT_OF_RANGE = 5

# Stream commands of the case files
COMMAND_BEAT = 0x00
COMMAND_LAST = 0x01
COMMAND_STREAM_MATRIX = 0x02
COMMAND_SEND_MATRIX = 0x03
COMMAND_WAIT_STATUS = 0x04
COMMAND_END = 0x0F


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def add(a, c):
    # Skip a -0 operand, because adding -0 returns the other operand exactly
    if a == NEGATIVE_ZERO:
        return c
    if c == NEGATIVE_ZERO:
        return a
    return fp32.add(a, c)


def pairwise_sum(values):
    # Combine neighbours level by level down to one value
    level = list(values)
    while len(level) > 1:
        level = [add(level[k], level[k + 1]) for k in range(0, len(level), 2)]
    return level[0]


def row_sum(entries, vector):
    """Return the row sum of (value, column) entries in arrival order."""
    partials = [NEGATIVE_ZERO] * PARTIAL_SUMS
    for n, (value, column) in enumerate(entries):
        j = n % PARTIAL_SUMS
        partials[j] = fp32.fma(value, vector[column], partials[j])
    return pairwise_sum(partials)


def lane_dot(u, w, lane):
    """Return one lane's partial of (u, w) over its 512 rows."""
    accumulators = [NEGATIVE_ZERO] * ACCUMULATORS
    base = lane * LANE_ROWS
    for e in range(LANE_ROWS):
        k = e % ACCUMULATORS
        accumulators[k] = fp32.fma(u[base + e], w[base + e], accumulators[k])
    return pairwise_sum(accumulators)


def dot(u, w):
    """Return the cluster's (u, w) from the four lane partials."""
    partials = [lane_dot(u, w, lane) for lane in range(LANES)]
    return add(add(partials[0], partials[1]), add(partials[2], partials[3]))


# Vector beats

def vector_to_beats(vector):
    """Return the 256 beats that carry a 2,048-element vector."""
    beats = []
    for k in range(VECTOR_BEATS):
        data = 0
        for j in range(8):
            row = LANE_ROWS * (j // 2) + 2 * k + (j % 2)
            data |= (vector[row] & 0xFFFFFFFF) << (32 * j)
        beats.append(data)
    return beats


def beats_to_vector(beats):
    """Return the vector carried by 256 beats."""
    vector = [0] * ROWS
    for k, data in enumerate(beats):
        for j in range(8):
            row = LANE_ROWS * (j // 2) + 2 * k + (j % 2)
            vector[row] = field(data, 32 * j, 32)
    return vector


# Packet builders

def config_beat(x0_zero, iteration_limit, matrix_beats, tolerance, rho_threshold, omega_threshold, rows=ROWS):
    data = CONFIG
    data |= (1 if x0_zero else 0) << 8
    data |= (rows & 0xFFFF) << 32
    data |= (iteration_limit & 0xFFFF) << 48
    data |= (matrix_beats & 0xFFFF) << 64
    data |= (tolerance & 0xFFFFFFFF) << 96
    data |= (rho_threshold & 0xFFFFFFFF) << 128
    data |= (omega_threshold & 0xFFFFFFFF) << 160
    return data


def load_packet(select, vector):
    """Return the LOAD beats as (data, last) pairs."""
    beats = [(LOAD | (select << 8), False)]
    data = vector_to_beats(vector)
    for k, word in enumerate(data):
        beats.append((word, k == VECTOR_BEATS - 1))
    return beats


def slot(value, column, row_end):
    return (1 << 63) | ((1 if row_end else 0) << 62) | ((column & 0x7FF) << 32) | (value & 0xFFFFFFFF)


def matrix_packet(rows):
    """Return (beats, data beat count) for rows given as lists of (value, column)."""
    streams = []
    for lane in range(LANES):
        stream = []
        for row in range(lane * LANE_ROWS, (lane + 1) * LANE_ROWS):
            entries = rows[row]
            for n, (value, column) in enumerate(entries):
                stream.append(slot(value, column, n == len(entries) - 1))
        streams.append(stream)
    return pack_streams(streams)


def pack_streams(streams):
    """Pack four lane slot streams (0 for an empty slot) into a MATRIX packet."""
    length = max(len(stream) for stream in streams)
    beats = [(MATRIX, False)]
    for k in range(length):
        data = 0
        for lane, stream in enumerate(streams):
            if k < len(stream):
                data |= stream[k] << (64 * lane)
        beats.append((data, k == length - 1))
    return beats, length


# STATUS

def status_beat(cause, iterations, latency, residual, rho, alpha, omega, flags, passes):
    data = STATUS
    data |= (cause & 0x7) << 8
    data |= (iterations & 0xFFFF) << 32
    data |= (latency & 0xF) << 48
    data |= (residual & 0xFFFFFFFF) << 64
    data |= (rho & 0xFFFFFFFF) << 96
    data |= (alpha & 0xFFFFFFFF) << 128
    data |= (omega & 0xFFFFFFFF) << 160
    data |= (flags & 0x3F) << 192
    data |= (passes & 0xFFFFFFFF) << 224
    return data


def decode_status(data):
    return {
        "type": field(data, 0, 8),
        "cause": field(data, 8, 3),
        "iterations": field(data, 32, 16),
        "latency": field(data, 48, 4),
        "residual": field(data, 64, 32),
        "rho": field(data, 96, 32),
        "alpha": field(data, 128, 32),
        "omega": field(data, 160, 32),
        "flags": field(data, 192, 6),
        "passes": field(data, 224, 32),
    }


class StreamError(Exception):
    """The host stream cannot be run as written."""


# Gather latency probe

class ProbeError(Exception):
    """A pass whose probe reading the specification leaves open."""


class ProbeBranch(Exception):
    """Two requests meet on a bank whose round-robin pointer is not known yet."""

    def __init__(self, bank):
        super().__init__(bank)
        self.bank = bank


PROBE_GAPS = LANES + 1
PROBE_CYCLES = 64


def slot_bank(word):
    column = field(word, 32, 11)
    return 2 * (column // LANE_ROWS) + (column % 2)


def probe_requests(data_beats):
    """Return, per lane, the (beat, bank) of its valid slots over the beats that can meet its first."""
    firsts = []
    for lane in range(LANES):
        beats = [k for k, (data, _) in enumerate(data_beats) if field(data, 64 * lane + 63, 1)]
        firsts.append(beats[0] if beats else None)
    known = [k for k in firsts if k is not None]
    if not known:
        return [[] for _ in range(LANES)]

    # A first request waits at most three grants, so later beats past that cannot reach it
    span = max(known) + LANES + 1
    if max(known) >= LANES:
        raise ProbeError(f"a lane's first request is in beat {max(known)}, later than the model follows")
    requests = []
    for lane in range(LANES):
        own = []
        for k, (data, _) in enumerate(data_beats[:span]):
            word = field(data, 64 * lane, 64)
            if field(word, 63, 1):
                own.append((k, slot_bank(word)))
        requests.append(own)
    return requests


def probe_run(requests, gaps, pointers):
    """Return each lane's probe reading for one arrival pattern and known bank pointers."""
    arrival = [0]
    for gap in gaps:
        arrival.append(arrival[-1] + 1 + gap)
    queues = [[(arrival[k], bank, n == 0) for n, (k, bank) in enumerate(own)] for own in requests]
    readings = [None] * LANES
    pointers = dict(pointers)
    for cycle in range(PROBE_CYCLES):
        if all(reading is not None or not requests[lane] for lane, reading in enumerate(readings)):
            return tuple(readings)

        # Grant each bank's oldest requests round-robin after the lane granted last
        heads = {}
        for lane, queue in enumerate(queues):
            if queue and queue[0][0] <= cycle:
                heads.setdefault(queue[0][1], []).append(lane)
        for bank, lanes in heads.items():
            pointer = pointers.get(bank)
            if pointer is None and len(lanes) > 1:
                raise ProbeBranch(bank)
            start = lanes[0] if pointer is None else (pointer + 1) % LANES
            granted = next(lane for lane in ((start + i) % LANES for i in range(LANES)) if lane in lanes)
            pointers[bank] = granted
            came, _, first = queues[granted].pop(0)
            if first:
                readings[granted] = GATHER_LATENCY + cycle - came
    raise ProbeError("first requests not granted within the model's window")


def probe_readings(data_beats):
    """Return each lane's gather latency probe for a pass, None for a lane with no request.

    The specification fixes one grant per bank and cycle, round-robin in lane order, but not a
    bank's pointer before its first grant of the pass nor the gaps between beats. The reading
    is taken over every such pointer and every gap up to the longest wait, and is open unless
    all of them agree.
    """
    requests = probe_requests(data_beats)
    if not any(requests):
        return [None] * LANES
    boundaries = max(k for own in requests for k, _ in own)
    found = set()
    for pattern in range(PROBE_GAPS ** boundaries):
        gaps = [(pattern // PROBE_GAPS ** i) % PROBE_GAPS for i in range(boundaries)]
        pending = [{}]
        while pending:
            pointers = pending.pop()
            try:
                found.add(probe_run(requests, gaps, pointers))
            except ProbeBranch as branch:
                pending.extend({**pointers, branch.bank: lane} for lane in range(LANES))
        if len(found) > 1:
            raise ProbeError(f"the probe reading is open: {sorted(found, key=str)[:2]}")
    return list(found.pop())


class Pass:
    """One MATRIX packet read as a pass of the solve."""

    def __init__(self, beats, configured_beats):
        self.flags = 0
        data_beats = beats[1:]

        # Check the length against the configuration
        if len(data_beats) != configured_beats:
            self.flags |= 1 << FLAG_MATRIX_LENGTH
        data_beats = data_beats[:configured_beats]
        self.latencies = probe_readings(data_beats)

        # Split slots into lane rows
        self.rows = [[] for _ in range(ROWS)]
        for lane in range(LANES):
            row_ends = 0
            current = []
            for data, _ in data_beats:
                word = field(data, 64 * lane, 64)
                if not field(word, 63, 1):
                    continue
                if row_ends == LANE_ROWS:
                    self.flags |= 1 << FLAG_ROW_ENDS
                    continue
                current.append((field(word, 0, 32), field(word, 32, 11)))
                if field(word, 62, 1):
                    self.rows[lane * LANE_ROWS + row_ends] = current
                    current = []
                    row_ends += 1
            if row_ends < LANE_ROWS:
                self.flags |= 1 << FLAG_ROW_ENDS

    @property
    def malformed(self):
        return self.flags != 0

    def multiply(self, vector):
        return [row_sum(entries, vector) for entries in self.rows]


class Cluster:
    """Packet-level model of one cluster from reset."""

    def __init__(self):
        self.outputs = []
        self.status_count = 0
        self.flags = 0
        self.solves = []

        # Configuration
        self.config_valid = False
        self.x0_zero = False
        self.iteration_limit = 0
        self.matrix_beats = 0
        self.tolerance = 0
        self.rho_threshold = 0
        self.omega_threshold = 0

        # Loaded vectors and their flags
        self.memory = {VECTOR_B: [0] * ROWS, VECTOR_X0: [0] * ROWS, VECTOR_D: [0] * ROWS}
        self.loaded = {VECTOR_B: False, VECTOR_X0: False, VECTOR_D: False}

        self.solve = None
        self.pass_cache = {}

        # Latency probes of the four lanes, held from pass to pass
        self.probes = [0] * LANES

    # Packet entry

    def receive(self, beats, cached=False):
        """Take one input packet, a list of (data, last) pairs."""
        kind = field(beats[0][0], 0, 8)

        # Feed a pass to a waiting solve
        if self.solve is not None:
            if kind == MATRIX:
                self._run_pass(beats, cached)
            elif kind in (CONFIG, LOAD, START):
                self.flags |= 1 << FLAG_DURING_SOLVE
            else:
                self.flags |= 1 << FLAG_UNKNOWN_TYPE
            return

        # Act on a packet outside a solve
        if kind == CONFIG:
            self._config(beats)
        elif kind == LOAD:
            self._load(beats)
        elif kind == START:
            self._start(beats)
        elif kind == MATRIX:
            pass
        else:
            self.flags |= 1 << FLAG_UNKNOWN_TYPE

    def _config(self, beats):
        if len(beats) != 1:
            self.flags |= 1 << FLAG_WRONG_LENGTH
            return
        data = beats[0][0]
        rows = field(data, 32, 16)
        limit = field(data, 48, 16)
        matrix_beats = field(data, 64, 16)
        if rows != ROWS or limit == 0 or matrix_beats < 512:
            self.flags |= 1 << FLAG_OUT_OF_RANGE
            self.config_valid = False
            return
        self.config_valid = True
        self.x0_zero = bool(field(data, 8, 1))
        self.iteration_limit = limit
        self.matrix_beats = matrix_beats
        self.tolerance = field(data, 96, 32)
        self.rho_threshold = field(data, 128, 32)
        self.omega_threshold = field(data, 160, 32)

    def _load(self, beats):
        select = field(beats[0][0], 8, 2)
        if select == 3:
            self.flags |= 1 << FLAG_OUT_OF_RANGE
            return

        # Write words as they arrive, up to the 256th beat
        data_beats = beats[1:VECTOR_BEATS + 1]
        vector = self.memory[select]
        for k, (data, _) in enumerate(data_beats):
            for j in range(8):
                row = LANE_ROWS * (j // 2) + 2 * k + (j % 2)
                vector[row] = field(data, 32 * j, 32)

        if len(beats) != VECTOR_BEATS + 1:
            self.flags |= 1 << FLAG_WRONG_LENGTH
            self.loaded[select] = False
            return
        self.loaded[select] = True

    def _start(self, beats):
        if len(beats) != 1:
            self.flags |= 1 << FLAG_WRONG_LENGTH
            return

        # Refuse a START without its configuration and loads
        ready = self.config_valid and self.loaded[VECTOR_B] and self.loaded[VECTOR_D]
        ready = ready and (self.x0_zero or self.loaded[VECTOR_X0])
        if not ready:
            record = {"cause": START_REFUSED, "iterations": 0, "residual": 0, "rho": 0,
                      "alpha": 0, "omega": 0, "passes": 0, "latency": 0, "x0_zero": self.x0_zero,
                      "trace": []}
            self._send_status(record)
            return

        # Consume b and x0
        self.loaded[VECTOR_B] = False
        self.loaded[VECTOR_X0] = False
        self.solve = Solve(self)
        self.solve.begin()

    def _run_pass(self, beats, cached):
        key = id(beats)
        if cached and key in self.pass_cache:
            matrix = self.pass_cache[key]
        else:
            matrix = Pass(beats, self.matrix_beats)
            if cached:
                self.pass_cache[key] = matrix
        self.solve.take_pass(matrix)

    # Output

    def _send_status(self, record):
        data = status_beat(record["cause"], record["iterations"], record["latency"], record["residual"],
                           record["rho"], record["alpha"], record["omega"], self.flags, record["passes"])
        record["flags"] = self.flags
        self.flags = 0
        self.outputs.append((data, True))
        self.status_count += 1
        self.solves.append(record)

    def finish_solve(self, record, x):
        self.outputs.append((SOLUTION, False))
        for k, data in enumerate(vector_to_beats(x)):
            self.outputs.append((data, k == VECTOR_BEATS - 1))
        self._send_status(record)
        record["x"] = list(x)
        self.solve = None


class Solve:
    """One solve from START to STATUS, driven by its matrix passes."""

    def __init__(self, cluster):
        self.cluster = cluster
        self.x0_zero = cluster.x0_zero
        self.limit = cluster.iteration_limit
        self.tolerance = cluster.tolerance
        self.rho_threshold = cluster.rho_threshold
        self.omega_threshold = cluster.omega_threshold
        self.d = list(cluster.memory[VECTOR_D])
        self.b = list(cluster.memory[VECTOR_B])
        self.x = list(cluster.memory[VECTOR_X0])

        # Status values, +0 until formed
        self.iterations = 0
        self.passes = 0
        self.residual = POSITIVE_ZERO
        self.rho = POSITIVE_ZERO
        self.alpha = POSITIVE_ZERO
        self.omega = POSITIVE_ZERO
        self.latest_rho = POSITIVE_ZERO
        self.trace = []

        self.phase = None
        self.omega_due = False
        self.banks = None
        self.r = self.r_hat = self.p = self.v = self.s = self.t = None

    def begin(self):
        if self.x0_zero:
            self._init(None)
            self.phase = "SPMV1"
            return

        # Run XBANK
        self.banks = list(self.x)
        self.phase = "RESID"

    def take_pass(self, matrix):
        self.passes += 1
        for lane, reading in enumerate(matrix.latencies):
            if reading is not None:
                self.cluster.probes[lane] = reading
        phase = self.phase
        if matrix.malformed:
            self.cluster.flags |= matrix.flags
            self._malformed_updates(phase)
            self._stop(MALFORMED_PASS)
            return
        if phase == "RESID":
            v = matrix.multiply(self.banks)
            self._init(v)
            self.phase = "SPMV1"
        elif phase == "SPMV1":
            self._spmv1(matrix)
        else:
            self._spmv2(matrix)

    # Phases

    def _init(self, v):
        if v is None:
            self.r = [fp32.fma(ONE, b, NEGATIVE_ZERO) for b in self.b]
            self.x = [POSITIVE_ZERO] * ROWS
        else:
            self.r = [fp32.fma(MINUS_ONE, vi, bi) for vi, bi in zip(v, self.b)]
        self.r_hat = list(self.r)
        self.p = list(self.r)
        self.s = self.b
        self.banks = [fp32.mul(di, ri) for di, ri in zip(self.d, self.r)]
        self.rho = dot(self.r, self.r)
        self.latest_rho = self.rho

    def _spmv1(self, matrix):
        self.v = matrix.multiply(self.banks)
        residual = dot(self.r, self.r)
        rv = dot(self.r_hat, self.v)
        self.residual = residual
        if self.omega_due:
            self._omega_update()
        entry = {"iteration": self.iterations + 1, "rr": residual, "rv": rv}
        self.trace.append(entry)

        # Test convergence
        if fp32.less_equal(residual, self.tolerance):
            self._stop(CONVERGED)
            return

        # Form alpha
        self.alpha = fp32.div(self.rho, rv)
        entry["alpha"] = self.alpha
        if fp32.is_zero(rv) or not fp32.is_finite(self.alpha):
            self._stop(ALPHA_BREAKDOWN)
            return

        # Run S
        negative_alpha = fp32.neg(self.alpha)
        self.s = [fp32.fma(negative_alpha, vi, ri) for vi, ri in zip(self.v, self.r)]
        self.banks = [fp32.mul(di, si) for di, si in zip(self.d, self.s)]
        self.phase = "SPMV2"

    def _spmv2(self, matrix):
        self.t = matrix.multiply(self.banks)
        ts = dot(self.t, self.s)
        tt = dot(self.t, self.t)
        self._alpha_update()
        self.iterations += 1
        entry = self.trace[-1]
        entry["ts"] = ts
        entry["tt"] = tt

        # Form omega
        pending = None
        omega_zero = False
        quotient = fp32.div(ts, tt)
        if fp32.is_zero(tt) or not fp32.is_finite(quotient):
            omega_zero = True
            pending = OMEGA_BREAKDOWN
            self.omega = POSITIVE_ZERO
        else:
            self.omega = quotient
            if fp32.abs_less(self.omega, self.omega_threshold):
                pending = OMEGA_BREAKDOWN
        entry["omega"] = self.omega

        # Run R
        if omega_zero:
            self.r = [fp32.fma(ONE, si, NEGATIVE_ZERO) for si in self.s]
        else:
            negative_omega = fp32.neg(self.omega)
            self.r = [fp32.fma(negative_omega, ti, si) for ti, si in zip(self.t, self.s)]
        rho_new = dot(self.r_hat, self.r)
        self.latest_rho = rho_new
        entry["rho"] = rho_new

        # Test rho, the limit and beta
        beta = None
        if pending is None:
            if fp32.abs_less(rho_new, self.rho_threshold) or not fp32.is_finite(rho_new):
                pending = RHO_BREAKDOWN
            elif self.iterations == self.limit:
                pending = ITERATION_LIMIT
            else:
                beta = fp32.div(fp32.mul(rho_new, self.alpha), fp32.mul(self.rho, self.omega))
                entry["beta"] = beta
                if not fp32.is_finite(beta):
                    pending = RHO_BREAKDOWN

        # Close a stopped solve
        if pending is not None:
            if not omega_zero:
                self._omega_update()
            self.residual = dot(self.r, self.r)
            entry["close_rr"] = self.residual
            if fp32.less_equal(self.residual, self.tolerance):
                pending = CONVERGED
            self._stop(pending)
            return

        # Run P
        self.rho = rho_new
        negative_omega = fp32.neg(self.omega)
        for i in range(ROWS):
            u = fp32.fma(negative_omega, self.v[i], self.p[i])
            self.p[i] = fp32.fma(beta, u, self.r[i])
        self.banks = [fp32.mul(di, pi) for di, pi in zip(self.d, self.p)]
        self.omega_due = True
        self.phase = "SPMV1"

    def _omega_update(self):
        for i in range(ROWS):
            sh = fp32.mul(self.d[i], self.s[i])
            self.x[i] = fp32.fma(self.omega, sh, self.x[i])

    def _alpha_update(self):
        for i in range(ROWS):
            ph = fp32.mul(self.d[i], self.p[i])
            self.x[i] = fp32.fma(self.alpha, ph, self.x[i])

    def _malformed_updates(self, phase):
        # Finish the x update that runs in the gaps of the pass
        if phase == "SPMV1" and self.omega_due:
            self._omega_update()
        elif phase == "SPMV2":
            self._alpha_update()

    def _stop(self, cause):
        record = {
            "cause": cause,
            "iterations": self.iterations,
            "residual": self.residual,
            "rho": self.latest_rho,
            "alpha": self.alpha,
            "omega": self.omega,
            "passes": self.passes,
            "latency": max(self.cluster.probes),
            "x0_zero": self.x0_zero,
            "trace": self.trace,
        }
        self.cluster.finish_solve(record, self.x)


# Host stream

def run_stream(lines, matrix):
    """Run case lines of (command, data) against a cluster and return it.

    The matrix is the case's MATRIX packet as (data, last) pairs.
    """
    cluster = Cluster()
    claimed = 0
    packet = []
    for number, (command, data) in enumerate(lines):
        if command in (COMMAND_BEAT, COMMAND_LAST):
            packet.append((data, command == COMMAND_LAST))
            if command == COMMAND_LAST:
                cluster.receive(packet)
                packet = []
            continue
        if packet:
            raise StreamError(f"line {number}: command {command:02X} inside a packet")
        if command == COMMAND_END:
            break

        if command == COMMAND_SEND_MATRIX:
            cluster.receive(matrix, cached=True)
        elif command == COMMAND_STREAM_MATRIX:
            claimed += 1
            if cluster.solve is None and cluster.status_count < claimed:
                raise StreamError(f"line {number}: matrix stream with no solve running")
            while cluster.status_count < claimed:
                cluster.receive(matrix, cached=True)
        elif command == COMMAND_WAIT_STATUS:
            claimed += 1
            if cluster.status_count < claimed:
                raise StreamError(f"line {number}: waits for a STATUS that never comes")
        else:
            raise StreamError(f"line {number}: unknown command {command:02X}")
    else:
        raise StreamError("stream has no end line")

    # Check the stream leaves nothing open
    if packet:
        raise StreamError("stream ends inside a packet")
    if cluster.solve is not None:
        raise StreamError("stream ends during a solve")
    return cluster
