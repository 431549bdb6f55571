#!/usr/bin/env python3
"""Quality figures of float analysis followed by the fixed-point synthesis."""

import os

os.environ.setdefault("OMP_NUM_THREADS", "4")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "4")

import numpy as np

from sfb_model import M, PHASES, MergeMap, analysis, direct_synthesis, load_coefficients, synthesize_blocks

BLOCKS = 2048
SAMPLES = M * (BLOCKS - 1) + M * PHASES
FIRST = M * (PHASES - 1)
LAST = M * BLOCKS
NOISE_RMS = 4096
CARRIER_RMS = 2048
TONE_AMPLITUDE = 2048
FFT_LENGTH = 1 << 15
SEGMENT = 4096


def db(ratio):
    return 10 * np.log10(ratio)


def power(signal):
    return np.mean(np.square(signal))


def quantize(X):
    clipped = int(np.count_nonzero(np.abs(X) > 32767))
    if clipped:
        raise RuntimeError(f"{clipped} subband samples clip at the analysis output")
    return np.floor(X + 0.5).astype(np.int64)


def run(x, merge_map, C, T, h):
    """Analysis in float, synthesis in fixed point; returns the valid output span."""
    X = quantize(analysis(x, h))
    y, saturated = synthesize_blocks(X, merge_map, C, T)
    if any(saturated.values()):
        raise RuntimeError(f"saturation in a quality run: {saturated}")
    return X, y[FIRST:LAST]


def band_noise(rng, low, high, rms):
    """White noise limited to low..high, in units of pi/M."""
    spectrum = np.fft.rfft(rng.standard_normal(SAMPLES))
    frequency = np.arange(len(spectrum)) * 2 * M / SAMPLES
    spectrum[(frequency < low) | (frequency > high)] = 0
    x = np.fft.irfft(spectrum, SAMPLES)
    return x * rms / np.sqrt(power(x))


def carrier_map(first, last, gain, split=None, split_gain=None):
    carrier = np.zeros(M, dtype=np.int64)
    used = np.zeros(M, dtype=bool)
    gains = np.zeros(M, dtype=np.int64)
    carrier[first:last + 1] = 3
    used[first:last + 1] = True
    gains[3] = gain
    if split is not None:
        carrier[split:last + 1] = 4
        gains[4] = split_gain
    return MergeMap(carrier, used, gains)


def band_powers(y):
    """Power in each subband's frequency range, Welch estimate with a Blackman-Harris window."""
    n = np.arange(SEGMENT)
    window = (0.35875 - 0.48829 * np.cos(2 * np.pi * n / SEGMENT)
              + 0.14128 * np.cos(4 * np.pi * n / SEGMENT)
              - 0.01168 * np.cos(6 * np.pi * n / SEGMENT))
    starts = range(0, len(y) - SEGMENT + 1, SEGMENT // 2)
    psd = np.mean([np.abs(np.fft.rfft(window * y[s:s + SEGMENT])) ** 2 for s in starts], axis=0)
    bins = SEGMENT // (2 * M)
    return np.array([psd[k * bins:(k + 1) * bins].sum() for k in range(M)])


def worst_spur_dbc(y, tone_bin):
    """Largest line other than the tone, in an FFT with the tone on a bin."""
    spectrum = np.abs(np.fft.rfft(y[:FFT_LENGTH])) ** 2
    tone = spectrum[tone_bin]
    spectrum[tone_bin] = 0
    return db(spectrum.max() / tone)


def tone(bin_number):
    n = np.arange(SAMPLES)
    return TONE_AMPLITUDE * np.cos(2 * np.pi * bin_number * (n - FIRST) / FFT_LENGTH)


def figures(C, T, h, seed=1):
    rng = np.random.default_rng(seed)
    result = {}

    # all subbands used at unity gain
    x = NOISE_RMS * rng.standard_normal(SAMPLES)
    X, y = run(x, MergeMap(), C, T, h)
    reference = x[FIRST:LAST]
    float_y = direct_synthesis(X, h)[FIRST:LAST]
    result["reconstruction_snr_db"] = db(power(reference) / power(y - reference))
    result["fixed_vs_float_snr_db"] = db(power(float_y) / power(y - float_y))

    # one carrier over subbands 5 to 9 at gain 0.5
    merged = carrier_map(5, 9, 8192)
    for guard in (0.25, 0.5, 0.75):
        x = band_noise(rng, 5 + guard, 10 - guard, CARRIER_RMS)
        _, y = run(x, merged, C, T, h)
        ideal = 0.5 * x[FIRST:LAST]
        name = f"merged_error_guard_{guard:.2f}_db".replace(".", "p")
        result[name] = db(power(y - ideal) / power(ideal))

    # tone near the subband 7 and 8 boundary, then the same with 8 and 9 at another gain
    tone_bin = int(round(7.9 * FFT_LENGTH / (2 * M)))
    _, y = run(tone(tone_bin), merged, C, T, h)
    result["merged_alias_dbc"] = worst_spur_dbc(y, tone_bin)
    _, y = run(tone(tone_bin), carrier_map(5, 9, 8192, split=8, split_gain=4096), C, T, h)
    result["split_gain_alias_dbc"] = worst_spur_dbc(y, tone_bin)

    # only subbands 5 to 9 used
    x = NOISE_RMS * rng.standard_normal(SAMPLES)
    _, y = run(x, carrier_map(5, 9, 16384), C, T, h)
    powers = band_powers(y)
    inside = powers[5:10].mean()
    result["leakage_adjacent_db"] = db(max(powers[4], powers[10]) / inside)
    result["leakage_far_db"] = db(max(powers[:4].max(), powers[11:].max()) / inside)
    return result


def main():
    C, T, h = load_coefficients()
    for name, value in figures(C, T, h).items():
        print(f"FIGURE {name} {value:.2f}")


if __name__ == "__main__":
    main()
