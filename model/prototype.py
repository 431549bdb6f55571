"""Kaiser-window prototype for the near-perfect-reconstruction bank."""

import numpy as np

from sfb_model import M, TAPS, PHASES, TAP_SHIFT, synthesis_filters, tap_index, tap_table

GRID = 1 << 14


def kaiser_sinc(cutoff, beta):
    n = np.arange(TAPS) - (TAPS - 1) / 2
    return np.kaiser(TAPS, beta) * np.sin(cutoff * n) / (np.pi * n)


def power_response(h):
    """|H(w)|^2 on GRID / 2 + 1 points from 0 to pi."""
    return np.abs(np.fft.rfft(h, GRID)) ** 2


def flatness(h):
    """Peak-to-peak of |H(w)|^2 + |H(w - pi/M)|^2 over 0..pi/M, relative to its mean."""
    power = power_response(h)[:GRID // (2 * M) + 1]
    total = power + power[::-1]
    return (total.max() - total.min()) / total.mean()


def golden_section(function, low, high, steps=60):
    ratio = (np.sqrt(5) - 1) / 2
    for _ in range(steps):
        left = high - ratio * (high - low)
        right = low + ratio * (high - low)
        if function(left) < function(right):
            high = right
        else:
            low = left
    return (low + high) / 2


def best_cutoff(beta):
    nominal = np.pi / (2 * M)
    grid = np.linspace(0.7, 1.4, 141) * nominal
    scores = [flatness(kaiser_sinc(cutoff, beta)) for cutoff in grid]
    i = int(np.argmin(scores))
    low, high = grid[max(i - 1, 0)], grid[min(i + 1, len(grid) - 1)]
    return golden_section(lambda cutoff: flatness(kaiser_sinc(cutoff, beta)), low, high)


def unity_scale(h):
    """Scale h so that analysis followed by synthesis has unity mean gain.

    The time-invariant part of analysis plus synthesis has its centre tap at
    sum_k ||f_k||^2 / M, so that sum is set to M.
    """
    return h * np.sqrt(M / np.sum(synthesis_filters(h) ** 2))


def reconstruction_error(h):
    """Mean squared error of float analysis plus synthesis for unit white noise.

    Column n0 of the frame operator is summed from the eight blocks that
    cover sample n0, and the identity is subtracted.
    """
    F = synthesis_filters(h)
    gram = F.T @ F
    span = M * (2 * PHASES)
    origin = M * (PHASES - 1)
    error = 0.0
    for n0 in range(M):
        column = np.zeros(span)
        for m in range(-(PHASES - 1), 1):
            start = origin + M * m
            column[start:start + TAPS] += gram[n0 - M * m]
        column[origin + n0] -= 1.0
        error += np.sum(column ** 2)
    return error / M


def quantized(h):
    _, sign = tap_index()
    return (sign * tap_table(h)).reshape(-1) / (1 << TAP_SHIFT)


def design(beta=None):
    """Prototype with its beta and cutoff; beta is searched for the least error with Q2.14 taps."""

    def candidate(b):
        cutoff = best_cutoff(b)
        h = unity_scale(kaiser_sinc(cutoff, b))
        return h, cutoff

    def error_for(b):
        h, _ = candidate(b)
        return reconstruction_error(quantized(h))

    if beta is None:
        betas = np.arange(4.0, 12.01, 0.5)
        errors = [error_for(b) for b in betas]
        i = int(np.argmin(errors))
        beta = golden_section(error_for, betas[max(i - 1, 0)], betas[min(i + 1, len(betas) - 1)], 30)

    h, cutoff = candidate(beta)
    h = 0.5 * (h + h[::-1])
    return h, {"beta": beta, "cutoff": cutoff}


def stopband_db(h, start):
    """Highest |H| from start (in units of pi/M) to pi, relative to |H(0)|."""
    power = power_response(h)
    first = int(round(start * GRID / (2 * M)))
    return 10 * np.log10(power[first:].max() / power[0])


def figures(h, info):
    exact_error = reconstruction_error(h)
    tap_error = reconstruction_error(quantized(h))
    return {
        "prototype_beta": info["beta"],
        "prototype_cutoff_pi_over_2m": info["cutoff"] / (np.pi / (2 * M)),
        "prototype_flatness_db": 20 * np.log10(flatness(h)),
        "prototype_peak_tap": float(np.max(np.abs(h))),
        "prototype_response_at_pi_over_m_db": stopband_db(h, 1.0),
        "prototype_stopband_from_1p5_pi_over_m_db": stopband_db(h, 1.5),
        "prototype_float_snr_db": -10 * np.log10(exact_error),
        "prototype_q214_snr_db": -10 * np.log10(tap_error),
    }
