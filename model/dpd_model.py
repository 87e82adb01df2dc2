#!/usr/bin/env python3
# ---------------------------------------------------------------
# dpd_model.py  bit-exact and cycle-exact adapter model
# ---------------------------------------------------------------
"""Reference model of dpd_adapter.

Complex values are (re, im) tuples of Python integers. Nothing in the
datapath uses floating point.
"""

from dataclasses import dataclass, field, replace

TERMS = 16
ORDERS = (1, 3, 5, 7)
TAPS = 4
HISTORY = 3
GRAM_ENTRIES = 152
CYCLES_PER_ROW = 17
CYCLES_PER_STEP = 17


# ---------------------------------------------------------------
# Integer helpers
# ---------------------------------------------------------------

def round_shift(value, bits):
    return (value + (1 << (bits - 1))) >> bits


def saturation_limit(width):
    return (1 << (width - 1)) - 1


def sat(value, width):
    limit = saturation_limit(width)
    return max(-limit, min(limit, value))


def sat_flagged(value, width, flags):
    clamped = sat(value, width)
    if clamped != value:
        flags.saturation = True
    return clamped


def floor_log2(value):
    return value.bit_length() - 1


def ceil_div(numerator, denominator):
    return -(-numerator // denominator)


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    """conj(a) * b"""
    return (a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# ---------------------------------------------------------------
# Command words
# ---------------------------------------------------------------

OP_SET_MODEL = 0x1
OP_SET_STEP = 0x2
OP_SET_BLOCK = 0x3
OP_SET_SCALE = 0x4
OP_CAPTURE = 0x8
OP_ADAPT = 0x9


@dataclass(frozen=True)
class Config:
    orders: int = 4          # P
    taps: int = 4            # M
    iterations: int = 4      # K
    sweeps: int = 13         # S
    step: int = 0x8000       # mu, Q1.15
    length: int = 256        # N
    delay: int = 0           # D
    scale: int = 0x8000      # s, Q1.15


def set_model(orders, taps, iterations, sweeps):
    return (OP_SET_MODEL << 28 | (sweeps & 0x3F) << 8 | (iterations & 0xF) << 4
            | ((taps - 1) & 0x3) << 2 | ((orders - 1) & 0x3))


def set_step(step):
    return OP_SET_STEP << 28 | (step & 0xFFFF)


def set_block(length, delay):
    return OP_SET_BLOCK << 28 | (delay & 0x3FF) << 10 | (length & 0x3FF)


def set_scale(scale):
    return OP_SET_SCALE << 28 | (scale & 0xFFFF)


def capture(chain):
    return OP_CAPTURE << 28 | (chain & 0xF)


def adapt():
    return OP_ADAPT << 28


def decode_configuration(word, staging):
    """Staging copy after one configuration word, or None when the word is rejected."""
    opcode = word >> 28 & 0xF

    if opcode == OP_SET_MODEL:
        orders = (word & 0x3) + 1
        taps = (word >> 2 & 0x3) + 1
        iterations = word >> 4 & 0xF
        sweeps = word >> 8 & 0x3F
        if iterations == 0 or sweeps == 0:
            return None
        return replace(staging, orders=orders, taps=taps, iterations=iterations, sweeps=sweeps)

    if opcode == OP_SET_STEP:
        step = word & 0xFFFF
        if step == 0 or step > 0x8000:
            return None
        return replace(staging, step=step)

    if opcode == OP_SET_BLOCK:
        length = word & 0x3FF
        delay = word >> 10 & 0x3FF
        if length < 64 or length + delay + HISTORY > 1024:
            return None
        return replace(staging, length=length, delay=delay)

    if opcode == OP_SET_SCALE:
        scale = word & 0xFFFF
        if scale < 0x4000 or scale > 0x8000:
            return None
        return replace(staging, scale=scale)

    return None


# ---------------------------------------------------------------
# Status flags and output words
# ---------------------------------------------------------------

@dataclass
class Flags:
    config_error: bool = False
    saturation: bool = False
    fit_rejected: bool = False
    diag_floor: bool = False
    no_block: bool = False
    valid: bool = False

    def bits(self):
        return (self.config_error << 5 | self.saturation << 4 | self.fit_rejected << 3
                | self.diag_floor << 2 | self.no_block << 1 | self.valid)

    def names(self):
        order = ("config_error", "saturation", "fit_rejected", "diag_floor", "no_block", "valid")
        return [name for name in order if getattr(self, name)]


def coefficient_word(chain, index, value):
    return (chain << 60 | index << 55 | (value[1] & 0x3FFFF) << 18 | (value[0] & 0x3FFFF))


def status_word(chain, residual_peak, flags):
    return chain << 60 | 1 << 59 | residual_peak << 16 | flags.bits()


# ---------------------------------------------------------------
# Buffers
# ---------------------------------------------------------------
# The model keeps the nine logical 256x128 buffers of the original
# banking (each now a pair of 256x64 macros); word packing follows
# the memory map so that a bench can compare buffer contents.

class SampleBuffer:
    def __init__(self):
        self.samples = [(0, 0)] * 1024

    def __getitem__(self, index):
        return self.samples[index]

    def __setitem__(self, index, value):
        self.samples[index] = value

    def word(self, address):
        packed = 0
        for lane in range(4):
            re, im = self.samples[4 * address + lane]
            packed |= ((im & 0xFFFF) << 16 | (re & 0xFFFF)) << (32 * lane)
        return packed


def gram_word(entry):
    return (entry[1] & (1 << 40) - 1) << 40 | (entry[0] & (1 << 40) - 1)


# ---------------------------------------------------------------
# Basis
# ---------------------------------------------------------------

def basis(x):
    """psi_1, psi_3, psi_5, psi_7 of one sat16 sample"""
    xi, xq = x
    m2 = (xi * xi + xq * xq) >> 15
    psi = [x]
    for _ in range(3):
        pi, pq = psi[-1]
        psi.append((sat(pi * m2 >> 15, 16), sat(pq * m2 >> 15, 16)))
    return psi


def term_index(order_index, tap):
    return TAPS * order_index + tap


def term_enabled(index, orders, taps):
    return index // TAPS < orders and index % TAPS < taps


# ---------------------------------------------------------------
# Gram pass and correlations
# ---------------------------------------------------------------

ENTRY_ORDER = (
    [("G", i, i) for i in range(TERMS)]
    + [("G", i, j) for i in range(TERMS) for j in range(i + 1, TERMS)]
    + [("cy", i, None) for i in range(TERMS)]
    + [("ct", i, None) for i in range(TERMS)]
)


def gram_shift(length):
    return max(0, (length - 1).bit_length() - 8)


def check_accumulator(value):
    # The product shift keeps every legal sum inside 40 bits.
    assert -(1 << 39) <= value < (1 << 39), "40-bit accumulator overflow"
    return value


def correlate(u, v, shift):
    """sum of conj(u) v, each part shifted before summing"""
    total_re = 0
    total_im = 0
    for a, b in zip(u, v):
        product = cmul_conj(a, b)
        total_re += product[0] >> shift
        total_im += product[1] >> shift
    return (check_accumulator(total_re), check_accumulator(total_im))


# ---------------------------------------------------------------
# Normalization, floor and reciprocals
# ---------------------------------------------------------------

FLOOR = 64


def normalization_shift(diagonal):
    ored = 0
    for value in diagonal:
        ored |= value
    leading = floor_log2(ored) if ored else -1
    return max(0, leading - 16)


def normalize(value, shift, width, flags):
    return (sat_flagged(value[0] >> shift, width, flags), sat_flagged(value[1] >> shift, width, flags))


def reciprocal(divisor):
    q = floor_log2(divisor)
    return (1 << (q + 18)) // divisor, q


# ---------------------------------------------------------------
# Gauss-Seidel solve
# ---------------------------------------------------------------

def gauss_seidel(gn, cn, rows, sweeps):
    """rows[i] is (rcp, q) for a kept row, None for a skipped one; x is Q4.13"""
    x = [(0, 0)] * TERMS
    for _ in range(sweeps):
        for i in range(TERMS):
            if rows[i] is None:
                x[i] = (0, 0)
                continue

            acc_re = cn[i][0] << 13
            acc_im = cn[i][1] << 13
            for j in range(TERMS):
                if j != i:
                    product = cmul(gn[i][j], x[j])
                    acc_re -= product[0]
                    acc_im -= product[1]
            acc_re = sat(acc_re, 36)
            acc_im = sat(acc_im, 36)

            rcp, q = rows[i]
            x[i] = (sat(round_shift(acc_re * rcp, q + 18), 18),
                    sat(round_shift(acc_im * rcp, q + 18), 18))
    return x


# ---------------------------------------------------------------
# Fit check and normalization by 1/a0
# ---------------------------------------------------------------

def magnitude_low(z):
    return max(abs(z[0]), abs(z[1]))


def magnitude_high(z):
    big = max(abs(z[0]), abs(z[1]))
    small = min(abs(z[0]), abs(z[1]))
    return big + (small >> 1)


def fit_rejected(a, rows):
    if rows[0] is None:
        return True
    others = sum(magnitude_high(a[term_index(0, m)]) for m in range(1, TAPS))
    return magnitude_low(a[0]) <= others


def normalize_model(a, flags):
    power = a[0][0] ** 2 + a[0][1] ** 2
    q = floor_log2(power)
    rcp = (1 << (q + 18)) // power
    b = [(8192, 0)]
    for i in range(1, TERMS):
        n = cmul(a[i], conj(a[0]))
        b.append((sat_flagged(round_shift(n[0] * rcp, q + 5), 18, flags),
                  sat_flagged(round_shift(n[1] * rcp, q + 5), 18, flags)))
    return b


# ---------------------------------------------------------------
# Output scaling
# ---------------------------------------------------------------

def order_gains(scale):
    u = (1 << 30) // scale
    g2 = round_shift(u * u, 15)
    g3 = round_shift(g2 * u, 15)
    g5 = round_shift(g3 * g2, 15)
    g7 = round_shift(g5 * g2, 15)
    return (u, g3, g5, g7)


# ---------------------------------------------------------------
# Schedule
# ---------------------------------------------------------------
# Phase lengths were set for nine 256x128 buffers. Each buffer is now
# a pair of 256x64 macros read together, which keeps one word a cycle
# and the same read latency, so the schedule does not change.

def phase_lengths(length, iterations, sweeps, lanes):
    solve = sweeps * TERMS * CYCLES_PER_ROW + 16
    return [
        ("set-up", 16),
        ("basis pass", length + 16),
        ("Gram pass", ceil_div(GRAM_ENTRIES, lanes) * (length + 4) + 8),
        ("model solve", solve),
        ("normalization and fit check", 48),
        ("inversion", length * iterations * CYCLES_PER_STEP + 16),
        ("target pass", ceil_div(TERMS, lanes) * (length + 4) + 8),
        ("DPD solve", solve),
        ("output", 17),
    ]


def schedule(length, iterations, sweeps, lanes):
    """(phase, first cycle, last cycle); the ADAPT handshake is cycle 0"""
    rows = []
    first = 1
    for name, cycles in phase_lengths(length, iterations, sweeps, lanes):
        rows.append((name, first, first + cycles - 1))
        first += cycles
    return rows


def adapt_cycles(length, iterations, sweeps, lanes, outcome="valid"):
    """Cycle of the status handshake, counted from the ADAPT handshake (cycle 0)."""
    if outcome == "no_block":
        return 16 + 1
    phases = phase_lengths(length, iterations, sweeps, lanes)
    if outcome == "fit_rejected":
        return sum(cycles for _, cycles in phases[:5]) + 1
    return sum(cycles for _, cycles in phases)


# ---------------------------------------------------------------
# Adaptation of one complete block
# ---------------------------------------------------------------

@dataclass
class Block:
    chain: int
    length: int
    delay: int
    ref: list
    fb: list


@dataclass
class Result:
    words: list
    cycles: int
    flags: Flags
    residual_peak: int = 0
    detail: dict = field(default_factory=dict)


def adapt_block(block, config, lanes=4, config_error=False, solve=gauss_seidel):
    """One adaptation. config supplies P, M, K, S, mu and s; the block its own N and D."""
    flags = Flags(config_error=config_error)
    chain = block.chain
    N = block.length
    D = block.delay
    P = config.orders
    M = config.taps
    K = config.iterations
    S = config.sweeps
    mu = config.step
    s = config.scale
    detail = {}

    # buffers
    ref = SampleBuffer()
    fb = SampleBuffer()
    for k in range(N + D + HISTORY):
        ref[k] = block.ref[k]
        fb[k] = block.fb[k]
    bas = [SampleBuffer() for _ in ORDERS]
    tgt = SampleBuffer()
    mdl = SampleBuffer()

    def r(n):
        return ref[n + HISTORY]

    def y(n):
        return fb[n + HISTORY + D]

    # basis pass
    for k in range(N + HISTORY):
        for order_index, value in enumerate(basis(ref[k])):
            bas[order_index][k] = value

    detail["buffers"] = dict(ref=ref, fb=fb, bas1=bas[0], bas3=bas[1], bas5=bas[2], bas7=bas[3],
                             tgt=tgt, mdl=mdl)
    enabled = [term_enabled(i, P, M) for i in range(TERMS)]

    def phi(i):
        order_index, tap = divmod(i, TAPS)
        if not enabled[i]:
            return [(0, 0)] * N
        return [bas[order_index][n + HISTORY - tap] for n in range(N)]

    terms = [phi(i) for i in range(TERMS)]

    # Gram pass
    sh = gram_shift(N)
    gram = {}
    for address, (kind, i, j) in enumerate(ENTRY_ORDER[:GRAM_ENTRIES]):
        if kind == "G":
            gram[address] = correlate(terms[i], terms[j], sh)
        else:
            gram[address] = correlate(terms[i], [y(n) for n in range(N)], sh)
    address_of = {entry: address for address, entry in enumerate(ENTRY_ORDER)}

    # normalization
    sG = normalization_shift([gram[i][0] for i in range(TERMS)])
    gn = [[(0, 0)] * TERMS for _ in range(TERMS)]
    for i in range(TERMS):
        for j in range(i, TERMS):
            gn[i][j] = normalize(gram[address_of[("G", i, j)]], sG, 18, flags)
            gn[j][i] = conj(gn[i][j])
    cn_y = [normalize(gram[address_of[("cy", i, None)]], sG, 22, flags) for i in range(TERMS)]

    # diagonal floor and reciprocals
    rows = []
    for i in range(TERMS):
        diagonal = gn[i][i][0]
        if not enabled[i] or diagonal < FLOOR:
            rows.append(None)
            if enabled[i]:
                flags.diag_floor = True
        else:
            rows.append(reciprocal(diagonal))

    # model solve
    a = solve(gn, cn_y, rows, S)
    detail.update(sh=sh, sG=sG, gram=gram, gn=gn, cn_y=cn_y, rows=rows, a=a)

    # fit check
    if fit_rejected(a, rows):
        flags.fit_rejected = True
        cycles = adapt_cycles(N, K, S, lanes, "fit_rejected")
        return Result([status_word(chain, 0, flags)], cycles, flags, 0, detail)

    b = normalize_model(a, flags)
    detail["b"] = b

    # inversion
    final_psi = {}
    for k in range(HISTORY):
        final_psi[k] = [bas[order_index][k] for order_index in range(len(ORDERS))]
    used = [i for i in range(TERMS) if b[i] != (0, 0)]

    for n in range(N):
        z = (round_shift(s * r(n)[0], 15), round_shift(s * r(n)[1], 15))
        t = r(n)
        psi_t = [bas[order_index][n + HISTORY] for order_index in range(len(ORDERS))]
        for _ in range(K):
            sy_re = 0
            sy_im = 0
            for i in used:
                order_index, tap = divmod(i, TAPS)
                psi = psi_t[order_index] if tap == 0 else final_psi[n + HISTORY - tap][order_index]
                product = cmul(b[i], psi)
                sy_re += product[0]
                sy_im += product[1]
            yh = (round_shift(sy_re, 13), round_shift(sy_im, 13))
            e = (sat(z[0] - yh[0], 18), sat(z[1] - yh[1], 18))
            model_output = (sat(yh[0], 16), sat(yh[1], 16))
            t = (sat_flagged(t[0] + round_shift(mu * e[0], 15), 16, flags),
                 sat_flagged(t[1] + round_shift(mu * e[1], 15), 16, flags))
            psi_t = basis(t)
        final_psi[n + HISTORY] = psi_t
        tgt[n + HISTORY] = t
        mdl[n + HISTORY] = model_output

    # target pass
    targets = [tgt[n + HISTORY] for n in range(N)]
    for i in range(TERMS):
        gram[address_of[("ct", i, None)]] = correlate(terms[i], targets, sh)

    residual_peak = 0
    for n in range(N):
        z = (round_shift(s * r(n)[0], 15), round_shift(s * r(n)[1], 15))
        m = mdl[n + HISTORY]
        residual_peak = max(residual_peak, abs(z[0] - m[0]), abs(z[1] - m[1]))
    residual_peak = min(residual_peak, 65535)

    # DPD solve
    cn_t = [normalize(gram[address_of[("ct", i, None)]], sG, 22, flags) for i in range(TERMS)]
    w = solve(gn, cn_t, rows, S)

    # output scaling
    gains = order_gains(s)
    coefficients = []
    for i in range(TERMS):
        if not enabled[i]:
            coefficients.append((0, 0))
            continue
        gain = gains[i // TAPS]
        coefficients.append((sat_flagged(round_shift(w[i][0] * gain, 15), 18, flags),
                             sat_flagged(round_shift(w[i][1] * gain, 15), 18, flags)))

    flags.valid = True
    detail.update(targets=targets, model_outputs=[mdl[n + HISTORY] for n in range(N)],
                  cn_t=cn_t, w=w, coefficients=coefficients)
    words = [coefficient_word(chain, i, coefficients[i]) for i in range(TERMS)]
    words.append(status_word(chain, residual_peak, flags))
    cycles = adapt_cycles(N, K, S, lanes)
    return Result(words, cycles, flags, residual_peak, detail)


# ---------------------------------------------------------------
# Adapter: command stream, capture and adaptation
# ---------------------------------------------------------------

def split_pair(word):
    """cap_data word to (ref, fb), each sat16 on entry"""
    fields = [sat(to_signed(word >> (16 * k), 16), 16) for k in range(4)]
    return (fields[0], fields[1]), (fields[2], fields[3])


def pair_word(ref, fb):
    fields = (ref[0], ref[1], fb[0], fb[1])
    return sum((value & 0xFFFF) << (16 * k) for k, value in enumerate(fields))


class Adapter:
    def __init__(self, lanes=4):
        self.lanes = lanes
        self.reset_core()

    def reset_core(self):
        self.staging = Config()
        self.config_error = False
        self.record = None           # (chain, N, D) of the last CAPTURE
        self.expected = 0            # pairs still to store
        self.ref = []
        self.fb = []
        self.complete = False

    def reset_sample(self):
        if self.expected:
            self.expected = 0
            self.complete = False

    def command(self, word):
        """One command word; an ADAPT returns (words, cycles)."""
        opcode = word >> 28 & 0xF

        if opcode == OP_CAPTURE:
            self.record = (word & 0xF, self.staging.length, self.staging.delay)
            self.expected = self.staging.length + self.staging.delay + HISTORY
            self.ref = []
            self.fb = []
            self.complete = False
            return None

        if opcode == OP_ADAPT:
            return self.adapt()

        staging = decode_configuration(word, self.staging)
        if staging is None:
            self.config_error = True
        else:
            self.staging = staging
        return None

    def receive(self, word):
        """One cap_data word leaving the FIFO; stored only while a capture is armed."""
        if not self.expected:
            return
        ref, fb = split_pair(word)
        self.ref.append(ref)
        self.fb.append(fb)
        self.expected -= 1
        if not self.expected:
            self.complete = True

    def adapt(self):
        result = self.adapt_result()
        return result.words, result.cycles

    def adapt_result(self):
        config_error = self.config_error
        self.config_error = False

        if not self.complete:
            flags = Flags(config_error=config_error, no_block=True)
            chain = self.record[0] if self.record else 0
            return Result([status_word(chain, 0, flags)], adapt_cycles(0, 0, 0, self.lanes, "no_block"), flags)

        chain, length, delay = self.record
        block = Block(chain, length, delay, self.ref, self.fb)
        return adapt_block(block, self.staging, self.lanes, config_error)
