#!/usr/bin/env python3
# ---------------------------------------------------------------
# pa_model.py  transmit chain, PA and feedback path
# ---------------------------------------------------------------
"""Signals are periodic in their length: the transmit signal is built by
an inverse FFT, so every memory tap and delay below is circular and a
capture may start at any offset."""

import numpy as np

from dpd_model import HISTORY, TAPS, TERMS, pair_word, to_signed

FULL_SCALE = 32767


# ---------------------------------------------------------------
# Power amplifiers
# ---------------------------------------------------------------
# Memory polynomials in full-scale units: {(order, tap): coefficient}.
# Static compression at a -3 dBFS peak is 0.6 dB (mild), 1.4 dB
# (moderate) and 2.6 dB (strong).

PA_MILD = {
    (1, 0): 1.0,
    (1, 1): 0.05 - 0.02j,
    (1, 2): -0.01 + 0.005j,
    (3, 0): -0.10 - 0.03j,
    (3, 1): -0.02 + 0.01j,
    (5, 0): -0.02 + 0.01j,
}

PA_MODERATE = {
    (1, 0): 1.0,
    (1, 1): 0.08 - 0.04j,
    (1, 2): -0.02 + 0.01j,
    (3, 0): -0.25 - 0.08j,
    (3, 1): -0.05 + 0.03j,
    (3, 2): 0.01 - 0.01j,
    (5, 0): -0.06 + 0.03j,
    (5, 1): 0.02 - 0.01j,
}

PA_STRONG = {
    (1, 0): 1.0,
    (1, 1): 0.10 - 0.05j,
    (1, 2): -0.03 + 0.015j,
    (3, 0): -0.45 - 0.15j,
    (3, 1): -0.08 + 0.04j,
    (3, 2): 0.02 - 0.01j,
    (5, 0): -0.15 + 0.06j,
    (5, 1): 0.03 - 0.02j,
    (7, 0): 0.05 - 0.02j,
}


class PowerAmplifier:
    def __init__(self, coefficients):
        self.coefficients = dict(coefficients)

    def __call__(self, r):
        u = np.asarray(r, dtype=complex) / FULL_SCALE
        out = np.zeros_like(u)
        for (order, tap), coefficient in self.coefficients.items():
            out += coefficient * np.roll(u * np.abs(u) ** (order - 1), tap)
        return out * FULL_SCALE


# ---------------------------------------------------------------
# Transmit signal
# ---------------------------------------------------------------

def occupied_bins(length, bandwidth):
    frequency = np.fft.fftfreq(length)
    return np.abs(frequency) < bandwidth / 2


def transmit_signal(length, level_dbfs, seed, bandwidth=0.2, papr_db=8.0):
    """OFDM-like band-limited noise, clipped and refiltered to the given peak-to-average ratio."""
    rng = np.random.default_rng(seed)
    inband = occupied_bins(length, bandwidth)
    inband[0] = False

    spectrum = np.zeros(length, dtype=complex)
    symbols = (2 * rng.integers(0, 2, inband.sum()) - 1) + 1j * (2 * rng.integers(0, 2, inband.sum()) - 1)
    spectrum[inband] = symbols
    x = np.fft.ifft(spectrum)

    # clip and filter
    for _ in range(8):
        rms = np.sqrt(np.mean(np.abs(x) ** 2))
        limit = rms * 10 ** (papr_db / 20)
        magnitude = np.abs(x)
        x = np.where(magnitude > limit, x * limit / np.maximum(magnitude, 1e-30), x)
        spectrum = np.fft.fft(x)
        spectrum[~inband] = 0
        x = np.fft.ifft(spectrum)

    rms = np.sqrt(np.mean(np.abs(x) ** 2))
    return x * FULL_SCALE * 10 ** (level_dbfs / 20) / rms


def papr_db(x):
    power = np.abs(x) ** 2
    return 10 * np.log10(power.max() / power.mean())


def quantize(x):
    """complex samples to 16-bit I and Q (int64 arrays)"""
    x = np.asarray(x)
    re = np.clip(np.round(x.real), -FULL_SCALE, FULL_SCALE).astype(np.int64)
    im = np.clip(np.round(x.imag), -FULL_SCALE, FULL_SCALE).astype(np.int64)
    return re, im


# ---------------------------------------------------------------
# Actuator
# ---------------------------------------------------------------
# The actuator sits outside the adapter. It evaluates the memory
# polynomial with the adapter's own basis arithmetic, rounds the Q4.13
# sum and saturates to 16 bits.

IDENTITY = [(8192, 0)] + [(0, 0)] * (TERMS - 1)


def basis_array(re, im):
    m2 = (re * re + im * im) >> 15
    psi = [(re, im)]
    for _ in range(3):
        pr, pi = psi[-1]
        psi.append((np.clip((pr * m2) >> 15, -FULL_SCALE, FULL_SCALE),
                    np.clip((pi * m2) >> 15, -FULL_SCALE, FULL_SCALE)))
    return psi


def actuator(x_re, x_im, coefficients):
    psi = basis_array(x_re, x_im)
    sum_re = np.zeros_like(x_re)
    sum_im = np.zeros_like(x_im)
    for i, (w_re, w_im) in enumerate(coefficients):
        if (w_re, w_im) == (0, 0):
            continue
        order_index, tap = divmod(i, TAPS)
        p_re = np.roll(psi[order_index][0], tap)
        p_im = np.roll(psi[order_index][1], tap)
        sum_re += w_re * p_re - w_im * p_im
        sum_im += w_re * p_im + w_im * p_re
    r_re = np.clip((sum_re + 4096) >> 13, -FULL_SCALE, FULL_SCALE)
    r_im = np.clip((sum_im + 4096) >> 13, -FULL_SCALE, FULL_SCALE)
    return r_re, r_im


def coefficients_from_words(words):
    """16 coefficient words (index order) to Q4.13 pairs"""
    coefficients = [None] * TERMS
    for word in words:
        if word >> 59 & 1:
            continue
        index = word >> 55 & 0xF
        coefficients[index] = (to_signed(word, 18), to_signed(word >> 18, 18))
    return coefficients


# ---------------------------------------------------------------
# Feedback path
# ---------------------------------------------------------------

def fractional_delay(v, delay):
    frequency = np.fft.fftfreq(len(v))
    return np.fft.ifft(np.fft.fft(v) * np.exp(-2j * np.pi * frequency * delay))


class Chain:
    """One transmit chain: actuator, PA, and the feedback receiver as the adapter sees it.

    gain and phase are the chain's residual loop gain after the front end's
    normalization; fraction is the part of a sample that the front end's
    alignment leaves (0 when aligned)."""

    def __init__(self, number, signal, pa, gain=1.0, phase=0.0, noise_dbfs=-65.0,
                 fraction=0.0, seed=0):
        self.number = number
        self.x_re, self.x_im = quantize(signal)
        self.pa = pa
        self.gain = gain
        self.phase = phase
        self.noise_dbfs = noise_dbfs
        self.fraction = fraction
        self.rng = np.random.default_rng(seed)
        self.coefficients = list(IDENTITY)

    def apply(self, coefficients):
        self.coefficients = list(coefficients)

    def actuator_output(self):
        return actuator(self.x_re, self.x_im, self.coefficients)

    def pa_output(self):
        r_re, r_im = self.actuator_output()
        return self.pa(r_re + 1j * r_im)

    def capture(self, length, delay, offset):
        """cap_data words of one block: N + D + 3 pairs starting at offset"""
        r_re, r_im = self.actuator_output()
        v = self.pa(r_re + 1j * r_im) * self.gain * np.exp(1j * self.phase)
        v = fractional_delay(v, delay + self.fraction)
        sigma = FULL_SCALE * 10 ** (self.noise_dbfs / 20) / np.sqrt(2)
        v = v + sigma * (self.rng.standard_normal(len(v)) + 1j * self.rng.standard_normal(len(v)))
        fb_re, fb_im = quantize(v)

        count = length + delay + HISTORY
        index = (offset + np.arange(count)) % len(r_re)
        return [pair_word((int(r_re[k]), int(r_im[k])), (int(fb_re[k]), int(fb_im[k]))) for k in index]


# ---------------------------------------------------------------
# Linearization figures
# ---------------------------------------------------------------

def nmse_db(output, reference):
    """error of output against the best complex-scaled copy of reference"""
    scale = np.vdot(reference, output) / np.vdot(reference, reference)
    error = output - scale * reference
    return 10 * np.log10(np.sum(np.abs(error) ** 2) / np.sum(np.abs(scale * reference) ** 2))


def acpr_db(output, bandwidth=0.2, spacing=None):
    """worse adjacent channel against the main channel (periodic signal, no window)"""
    spacing = spacing or bandwidth
    power = np.abs(np.fft.fft(output)) ** 2
    frequency = np.fft.fftfreq(len(output))
    main = power[np.abs(frequency) < bandwidth / 2].sum()
    upper = power[np.abs(frequency - spacing) < bandwidth / 2].sum()
    lower = power[np.abs(frequency + spacing) < bandwidth / 2].sum()
    return 10 * np.log10(max(upper, lower) / main)
