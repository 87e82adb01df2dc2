# ---------------------------------------------------------------
# test_model.py  checks of the reference model
# ---------------------------------------------------------------

import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dpd_model as model
from pa_model import basis_array

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
CASE_NAMES = ("workload", "gain_phase", "overflow", "low_level", "misalign", "orders", "scale", "fit_clamp",
              "defaults", "disabled_taps")


# ---------------------------------------------------------------
# Independent float and numpy references
# ---------------------------------------------------------------

def random_samples(count, level, seed):
    rng = np.random.default_rng(seed)
    values = rng.standard_normal((count, 2)) * level
    return [(int(model.sat(round(i), 16)), int(model.sat(round(q), 16))) for i, q in values]


def float_gram(phi, y, shift):
    """Gram and correlations in float64 (exact while the sums stay below 2^53)"""
    matrix = np.array([[complex(*v) for v in column] for column in phi]).T
    target = np.array([complex(*v) for v in y])
    return matrix.conj().T @ matrix / 2 ** shift, matrix.conj().T @ target / 2 ** shift


def assert_gram_matches(gram, phi, y, shift):
    gram_float, correlation_float = float_gram(phi, y, shift)
    tolerance = 0 if shift == 0 else len(y)
    for address, (kind, i, j) in enumerate(model.ENTRY_ORDER[:model.GRAM_ENTRIES]):
        expected = gram_float[i, j] if kind == "G" else correlation_float[i]
        assert abs(gram[address][0] - expected.real) <= tolerance, (address, kind, i, j)
        assert abs(gram[address][1] - expected.imag) <= tolerance, (address, kind, i, j)


def block_from_samples(ref, fb, length, delay=0, chain=0):
    return model.Block(chain, length, delay, ref, fb)


def terms_of(result, length):
    buffers = result.detail["buffers"]
    orders = [buffers["bas1"], buffers["bas3"], buffers["bas5"], buffers["bas7"]]
    phi = []
    for i in range(model.TERMS):
        order_index, tap = divmod(i, model.TAPS)
        phi.append([orders[order_index][n + 3 - tap] for n in range(length)])
    return phi


# ---------------------------------------------------------------
# Basis
# ---------------------------------------------------------------

def test_basis_matches_float():
    for x in random_samples(500, 9000, seed=1):
        u = complex(*x) / 2 ** 15
        if abs(u) >= 1:
            continue
        for order_index, p in enumerate(model.ORDERS):
            expected = u * abs(u) ** (p - 1) * 2 ** 15
            got = model.basis(x)[order_index]
            assert abs(got[0] - expected.real) <= 3 and abs(got[1] - expected.imag) <= 3, (x, p)


def test_basis_array_equals_model():
    samples = random_samples(300, 20000, seed=2) + [(32767, 32767), (-32767, -32767), (0, 0)]
    re = np.array([s[0] for s in samples], dtype=np.int64)
    im = np.array([s[1] for s in samples], dtype=np.int64)
    vectorized = basis_array(re, im)
    for k, x in enumerate(samples):
        for order_index in range(4):
            assert model.basis(x)[order_index] == (vectorized[order_index][0][k], vectorized[order_index][1][k])


def test_corner_sample_saturates_on_entry():
    ref, fb = model.split_pair(model.pair_word((-32768, -32768), (-32768, 32767)))
    assert ref == (-32767, -32767) and fb == (-32767, 32767)


def test_buffer_word_packing():
    buffer = model.SampleBuffer()
    buffer[9] = (-2, 3)
    buffer[11] = (0x1234, -0x1234)
    word = buffer.word(2)
    assert word >> 32 & 0xFFFFFFFF == 0x0003FFFE
    assert word >> 96 == 0xEDCC1234
    assert word & 0xFFFFFFFF == 0 and buffer.word(3) == 0
    assert model.gram_word((-1, 5)) == 5 << 40 | (1 << 40) - 1


# ---------------------------------------------------------------
# Gram pass
# ---------------------------------------------------------------

def gram_case(length, seed):
    count = length + 3
    ref = random_samples(count, 8000, seed)
    fb = random_samples(count, 8000, seed + 1)
    result = model.adapt_block(block_from_samples(ref, fb, length), model.Config())
    y = fb[3:3 + length]
    return result, terms_of(result, length), y


def test_gram_matches_float():
    result, phi, y = gram_case(64, seed=3)
    assert result.detail["sh"] == 0
    assert_gram_matches(result.detail["gram"], phi, y, 0)


def test_gram_with_product_shift():
    result, phi, y = gram_case(300, seed=5)
    assert result.detail["sh"] == 1
    assert_gram_matches(result.detail["gram"], phi, y, 1)


def test_gram_check_fails_on_wrong_sum():
    result, phi, y = gram_case(64, seed=3)
    gram = dict(result.detail["gram"])
    re, im = gram[20]
    gram[20] = (re + 1, im)
    with pytest.raises(AssertionError):
        assert_gram_matches(gram, phi, y, 0)


def test_gram_shift_by_length():
    assert [model.gram_shift(n) for n in (64, 256, 257, 512, 513, 1021)] == [0, 0, 1, 1, 2, 2]


# ---------------------------------------------------------------
# Solve, normalization and scaling
# ---------------------------------------------------------------

def test_gauss_seidel_matches_numpy_solve():
    rng = np.random.default_rng(7)
    base = rng.standard_normal((16, 16)) + 1j * rng.standard_normal((16, 16))
    matrix = base.conj().T @ base
    matrix = matrix + np.diag(np.full(16, 3 * np.abs(matrix).sum(axis=1).max()))
    matrix = matrix * (100000 / np.abs(matrix).max())
    gn = [[(int(round(matrix[i, j].real)), int(round(matrix[i, j].imag))) for j in range(16)] for i in range(16)]
    for i in range(16):
        for j in range(i):
            gn[i][j] = model.conj(gn[j][i])
    cn = [(int(v), int(w)) for v, w in rng.integers(-200000, 200000, (16, 2))]
    rows = [model.reciprocal(gn[i][i][0]) for i in range(16)]

    x = model.gauss_seidel(gn, cn, rows, 20)

    exact = np.linalg.solve(np.array([[complex(*v) for v in row] for row in gn]),
                            np.array([complex(*v) for v in cn])) * 2 ** 13
    for i in range(16):
        assert abs(x[i][0] - exact[i].real) <= 2 and abs(x[i][1] - exact[i].imag) <= 2


def test_reciprocal_range():
    for d in (64, 65, 100, 1000, 65535, 65536, 131071):
        rcp, q = model.reciprocal(d)
        assert 2 ** 17 < rcp <= 2 ** 18
        assert abs(rcp / 2 ** (q + 18) - 1 / d) < 2 ** -(q + 18)


def test_normalization_by_first_coefficient():
    flags = model.Flags()
    a = [(5000, -3000), (700, 250), (-120, 90)] + [(40 * k, -30 * k) for k in range(13)]
    b = model.normalize_model(a, flags)
    a0 = complex(*a[0])
    assert b[0] == (8192, 0)
    for i in range(1, 16):
        expected = complex(*a[i]) / a0 * 8192
        assert abs(b[i][0] - expected.real) <= 1 and abs(b[i][1] - expected.imag) <= 1


def test_fit_check():
    rows = [(1, 0)] * 16
    aligned = [(8000, 500), (600, -300), (-100, 50), (20, 0)] + [(0, 0)] * 12
    half_sample = [(5000, 0), (5000, 0), (-1700, 0), (800, 0)] + [(0, 0)] * 12
    assert not model.fit_rejected(aligned, rows)
    assert model.fit_rejected(half_sample, rows)
    assert model.fit_rejected(aligned, [None] + rows[1:])


def test_order_gains_follow_inverse_scale():
    for scale in (0x4000, 0x5555, 0x6000, 0x8000):
        gains = model.order_gains(scale)
        for gain, p in zip(gains, model.ORDERS):
            expected = (0x8000 / scale) ** p * 2 ** 15
            assert abs(gain - expected) <= 2 + expected * p * 2 ** -15


def test_linear_loop_gives_identity_set():
    ref = random_samples(67, 6000, seed=9)
    for scale in (0x8000, 0x6000, 0x4000):
        config = model.Config(orders=1, taps=1, scale=scale)
        result = model.adapt_block(block_from_samples(ref, ref, 64), config)
        coefficients = result.detail["coefficients"]
        assert result.flags.valid
        assert abs(coefficients[0][0] - 8192) <= 1 and abs(coefficients[0][1]) <= 1, scale
        assert all(value == (0, 0) for value in coefficients[1:])


# ---------------------------------------------------------------
# Schedule
# ---------------------------------------------------------------

def test_cycle_count_at_plan_values():
    assert model.adapt_cycles(256, 4, 8, 4) == 33097
    assert model.adapt_cycles(256, 4, 13, 4) == 35817
    assert model.adapt_cycles(256, 4, 14, 4) > 36000


def test_cycle_count_rules():
    lengths = dict(model.phase_lengths(256, 4, 8, 4))
    assert lengths["Gram pass"] == 38 * 260 + 8 and lengths["target pass"] == 4 * 260 + 8
    assert model.adapt_cycles(256, 4, 9, 4) - model.adapt_cycles(256, 4, 8, 4) == 544
    assert model.adapt_cycles(256, 4, 8, 4, "fit_rejected") == 16 + 272 + 9888 + 2192 + 48 + 1
    assert model.adapt_cycles(256, 4, 8, 4, "no_block") == 17
    assert model.schedule(256, 4, 8, 4)[-1] == ("output", 33081, 33097)
    assert model.adapt_cycles(256, 4, 8, 6) == 33097 - 9888 + 26 * 260 + 8 - 1048 + 3 * 260 + 8


# ---------------------------------------------------------------
# Commands
# ---------------------------------------------------------------

def test_rejected_words_leave_staging_and_flag_once():
    adapter = model.Adapter()
    for word in (model.set_model(4, 4, 0, 8), model.set_model(4, 4, 4, 0), model.set_step(0),
                 model.set_step(0x8001), model.set_block(63, 0), model.set_block(1000, 22),
                 model.set_scale(0x3FFF), model.set_scale(0x8001), 0x5000_0000):
        adapter.config_error = False
        adapter.command(word)
        assert adapter.config_error and adapter.staging == model.Config(), hex(word)

    words, cycles = adapter.adapt()
    assert words == [1 << 59 | 0b100010] and cycles == 17
    words, cycles = adapter.adapt()
    assert words == [1 << 59 | 0b000010]


def test_accepted_limits():
    staging = model.Config()
    for word, field, value in ((model.set_block(1021, 0), "length", 1021),
                               (model.set_block(64, 957), "delay", 957),
                               (model.set_step(0x8000), "step", 0x8000),
                               (model.set_scale(0x4000), "scale", 0x4000),
                               (model.set_model(1, 1, 15, 63), "sweeps", 63)):
        assert getattr(model.decode_configuration(word, staging), field) == value


# ---------------------------------------------------------------
# Test vector files
# ---------------------------------------------------------------

def read_case(path, lanes=4):
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    assert all(not line.startswith("//") for line in lines[next(k for k, l in enumerate(lines) if not l.startswith("//")):])
    words = [int(line, 16) for line in lines if not line.startswith("//")]
    adaptations = []
    position = 1
    for _ in range(words[0]):
        header = words[position]
        commands = header >> 48 & 0xFFFF
        samples = header >> 32 & 0xFFFF
        outputs = header >> 16 & 0xFFFF
        assert header & 0xFFFF == lanes
        cycles = words[position + 1]
        position += 2
        adaptations.append(dict(
            commands=words[position:position + commands],
            samples=words[position + commands:position + commands + samples],
            outputs=words[position + commands + samples:position + commands + samples + outputs],
            cycles=cycles))
        position += commands + samples + outputs
    assert position == len(words)
    return adaptations


def replay(adaptations, lanes=4):
    adapter = model.Adapter(lanes)
    for adaptation in adaptations:
        for word in adaptation["commands"]:
            adapter.command(word)
        for word in adaptation["samples"]:
            adapter.receive(word)
        words, cycles = adapter.adapt()
        assert words == adaptation["outputs"] and cycles == adaptation["cycles"]


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_file_replays(name):
    replay(read_case(os.path.join(CASES, f"{name}.hex")))


# The case sets for five and six lanes hold the same words as the planned
# set, with each adaptation's count for their lane count.
@pytest.mark.parametrize("lanes", (5, 6))
@pytest.mark.parametrize("name", CASE_NAMES)
def test_lane_case_file_replays(name, lanes):
    planned = read_case(os.path.join(CASES, f"{name}.hex"))
    other = read_case(os.path.join(CASES, f"lanes{lanes}", f"{name}.hex"), lanes)
    replay(other, lanes)
    assert [{**a, "cycles": 0} for a in other] == [{**a, "cycles": 0} for a in planned]
    assert any(a["cycles"] != b["cycles"] for a, b in zip(other, planned))


def test_replay_fails_on_changed_expectation():
    adaptations = read_case(os.path.join(CASES, "orders.hex"))
    adaptations[1]["outputs"][3] ^= 1 << 18
    with pytest.raises(AssertionError):
        replay(adaptations)
