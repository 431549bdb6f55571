#!/usr/bin/env python3
"""Write the bit-exact cross-check vectors for two beams."""

import argparse
from pathlib import Path

import numpy as np

from sfb_model import (M, GAIN_SHIFT, DCT_SHIFT, TAP_SHIFT, MergeMap, SynthesisBank, dct, dct_acc,
                       load_coefficients, merge_gain, merge_map_words, polyphase_acc, rnd, tap_index,
                       to_unsigned, write_hex)

SOURCE = "model/gen_golden.py"
GOLDEN_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases" / "golden"
BEAMS_USED = (1, 6)
FRAMES = 20
AIMED_FRAMES = range(8, 16)
AIMED_SAMPLE = {1: (0, 1), 6: (17, -1)}


def merge_maps():
    rng = np.random.default_rng(7)

    # beam 1: every subband its own carrier
    gain = rng.integers(4096, 24576, M)
    gain[3] = -16384
    gain[12] = 32767
    gain[20] = -32768
    gain[31] = 0
    separate = MergeMap(np.arange(M), np.ones(M, dtype=bool), gain)

    # beam 6: merged carriers with unused runs, carrier numbers unrelated to subbands
    carrier = np.zeros(M, dtype=np.int64)
    used = np.ones(M, dtype=bool)
    used[0:4] = False
    carrier[4:10] = 2
    carrier[10] = 7
    carrier[11:21] = 0
    used[21:24] = False
    carrier[24:32] = 31
    gain = rng.integers(-32768, 32768, M)
    gain[2] = 12288
    gain[7] = -16384
    gain[0] = 20480
    gain[31] = 8192
    merged = MergeMap(carrier, used, gain)
    return {BEAMS_USED[0]: separate, BEAMS_USED[1]: merged}


def aimed_block(age, sample, sign, C, T, merge_map):
    """Full-scale block that pushes one output sample of a later block towards saturation.

    The block's history row that output sample meets at this age is driven to
    full scale with the sign of its tap, so that eight such blocks in a row
    saturate the frame buffer, the history and the output.
    """
    row, _ = tap_index()
    r = row[age][sample]
    direction = sign * np.sign(T[age][sample]) * np.sign(C[r]) * np.sign(merge_map.gain[merge_map.carrier])
    return np.where(direction >= 0, 32767, -32768).astype(np.int64)


def subband_blocks(C, T, maps):
    rng = np.random.default_rng(11)
    blocks = {}
    for frame in range(FRAMES):
        for beam in BEAMS_USED:
            if frame in AIMED_FRAMES:
                sample, sign = AIMED_SAMPLE[beam]
                age = AIMED_FRAMES[-1] - frame
                x = aimed_block(age, sample, sign, C, T, maps[beam])
            else:
                x = np.clip(np.round(3000 * rng.standard_normal(M)), -32768, 32767).astype(np.int64)
            blocks[frame, beam] = x
    return blocks


def generate():
    C, T, _ = load_coefficients()
    maps = merge_maps()
    blocks = subband_blocks(C, T, maps)
    bank = SynthesisBank(C, T)
    files = {"input": [], "frame_buffer": [], "history": [], "output": []}
    saturated = {"frame_buffer": 0, "history": 0, "output high": 0, "output low": 0}

    for frame in range(FRAMES):
        for beam in BEAMS_USED:
            x = blocks[frame, beam]
            merge_map = maps[beam]
            fb = merge_gain(x, merge_map)
            v = dct(fb, C)
            y = bank.run_block(beam, x, merge_map)

            raw_fb = np.where(merge_map.used, rnd(x * merge_map.gain[merge_map.carrier], GAIN_SHIFT), 0)
            saturated["frame_buffer"] += int(np.count_nonzero(raw_fb != fb))
            saturated["history"] += int(np.count_nonzero(rnd(dct_acc(fb, C), DCT_SHIFT) != v))
            raw_y = rnd(polyphase_acc(bank.history[beam], T), TAP_SHIFT)
            saturated["output high"] += int(np.count_nonzero(raw_y > 32767))
            saturated["output low"] += int(np.count_nonzero(raw_y < -32768))

            for k in range(M):
                frame_start = int(k == 0 and beam == BEAMS_USED[0])
                files["input"].append(frame_start << 24 | beam << 21 | k << 16 | to_unsigned(x[k], 16))
            for name, words in (("frame_buffer", fb), ("history", v), ("output", y)):
                files[name].extend(beam << 16 | to_unsigned(word, 16) for word in words)

    return maps, files, saturated


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=GOLDEN_DIR)
    args = parser.parse_args()

    maps, files, saturated = generate()
    write_hex(args.out / "merge_map.hex", merge_map_words(maps), 8, SOURCE)
    write_hex(args.out / "input.hex", files["input"], 7, SOURCE)
    for name in ("frame_buffer", "history", "output"):
        write_hex(args.out / f"{name}.hex", files[name], 5, SOURCE)
    for name, count in saturated.items():
        print(f"saturated {name} words: {count}")


if __name__ == "__main__":
    main()
