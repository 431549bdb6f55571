#!/usr/bin/env python3
"""Checks of the reference model, its tables and the generated files."""

import os

os.environ.setdefault("OMP_NUM_THREADS", "4")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "4")

import sys
import traceback

import numpy as np

import gen_golden
import interrupt
import prototype
from sfb_model import (M, PHASES, TAPS, MergeMap, SynthesisBank, analysis, dct_table, direct_synthesis,
                       indexed_synthesis, load_coefficients, merge_gain, merge_map_words, modulation_words,
                       read_hex, tap_index, tap_table, tap_words, synthesize_blocks)

C, T, H = load_coefficients()


def random_blocks(seed, blocks, amplitude):
    rng = np.random.default_rng(seed)
    return np.clip(np.round(amplitude * rng.standard_normal((blocks, M))), -32768, 32767).astype(np.int64)


# Float indexing

def check_indexing(sign_table):
    X = np.random.default_rng(1).standard_normal((40, M))
    direct = direct_synthesis(X, H)
    indexed = indexed_synthesis(X, H, sign_table)
    error = np.max(np.abs(direct - indexed))
    assert error < 1e-9 * np.max(np.abs(direct)), f"indexed form differs from direct form by {error:.3g}"


def flipped(table, p=3, j=21):
    table = np.array(table)
    table[p][j] = -table[p][j]
    return table


def test_indexed_equals_direct():
    check_indexing(tap_index()[1])


def test_flipped_sign_fails_indexing():
    try:
        check_indexing(flipped(tap_index()[1]))
    except AssertionError:
        return
    raise AssertionError("a flipped tap sign passed the indexing check")


def test_row_use():
    # Even ages read rows 16 to 31 and odd ages rows 0 to 15, each row twice.
    row, _ = tap_index()
    for p in range(PHASES):
        expected = range(16, 32) if p % 2 == 0 else range(16)
        assert sorted(row[p]) == sorted(list(expected) * 2)


# Fixed point against float

def check_fixed_against_float(tap_values):
    """Every output must lie within the worst-case rounding bound of the exact result.

    The bound adds the history rounding, the DCT coefficient error, the tap
    quantization and the output rounding, sample by sample.
    """
    X = random_blocks(2, 300, 3000)
    y, saturated = synthesize_blocks(X, MergeMap(), C, tap_values)
    assert not any(saturated.values()), saturated
    exact = direct_synthesis(X, H)

    r = np.arange(M)[:, None]
    k = np.arange(M)[None, :]
    cosine = np.cos(np.pi / M * (k + 0.5) * (r + 0.5))
    v_exact = X @ (cosine / 4).T
    v_error = 0.5 + np.abs(X) @ np.abs(C - 32768 * cosine).T / (1 << 17)

    row, sign = tap_index()
    weight = sign * H.reshape(PHASES, M)
    tap_error = np.abs(tap_table(H) / (1 << 14) - weight)
    bound = np.full((len(X), M), 0.5)
    pad = np.zeros((PHASES - 1, M))
    v_abs = np.vstack([pad, np.abs(v_exact) + v_error])
    v_err = np.vstack([pad, v_error])
    for p in range(PHASES):
        older = slice(PHASES - 1 - p, PHASES - 1 - p + len(X))
        bound += tap_error[p] * v_abs[older][:, row[p]] + np.abs(weight[p]) * v_err[older][:, row[p]]

    excess = np.abs(y - exact) - bound.reshape(-1)
    assert np.all(excess <= 1e-6), f"{np.count_nonzero(excess > 1e-6)} outputs outside the bound, worst by {excess.max():.2f}"
    rms = np.sqrt(np.mean((y - exact) ** 2))
    assert rms < 1.0, f"rms error {rms:.2f} LSB"


def test_fixed_within_bound():
    check_fixed_against_float(T)


def test_flipped_tap_fails_bound():
    try:
        check_fixed_against_float(flipped(T))
    except AssertionError:
        return
    raise AssertionError("a tap table with a flipped sign passed the bound check")


def test_rounding_and_saturation():
    unity = MergeMap()
    half = MergeMap(gain=np.full(M, 8192))
    assert list(merge_gain(np.full(M, 3), half)[:1]) == [2]
    assert list(merge_gain(np.full(M, -3), half)[:1]) == [-1]
    assert list(merge_gain(np.full(M, -5), unity)[:1]) == [-5]
    most_negative = MergeMap(gain=np.full(M, -32768))
    assert list(merge_gain(np.full(M, -32768), most_negative)[:1]) == [32767]
    assert list(merge_gain(np.full(M, 32767), most_negative)[:1]) == [-32768]


def test_accumulator_widths():
    assert np.max(np.sum(32768 * np.abs(C), axis=1)) < 1 << 35
    assert np.max(np.sum(32768 * np.abs(T), axis=0)) < 1 << 35


# Tables and files

def test_tables_match_design():
    assert np.array_equal(C, dct_table())
    assert np.array_equal(T, tap_table(H))
    assert len(H) == TAPS and np.allclose(H, H[::-1], rtol=0, atol=1e-15)
    assert np.max(np.abs(H)) < 2.0


def test_memory_images():
    directory = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "coefficients")
    memories = modulation_words(C)
    for index in range(2):
        words = read_hex(os.path.join(directory, f"modulation{index}.hex"))
        assert words == memories[index] and len(words) == 256
        assert not any(words[128:])
    words = read_hex(os.path.join(directory, "taps.hex"))
    assert words == tap_words(T) and len(words) == 256
    assert words[35] & 0xFFFF == T[1][3] & 0xFFFF and words[35] >> 16 == T[5][3] & 0xFFFF
    assert words[7 * M] >> 16 == T[3][0] & 0xFFFF
    assert memory_field(memories, 0, 0, 5) == C[16][5] & 0xFFFF
    assert memory_field(memories, 2, 7, 9) == C[7][9] & 0xFFFF
    assert memory_field(memories, 1, 4, 0) == C[28][0] & 0xFFFF


def memory_field(memories, pass_number, lane, k):
    return (memories[lane // 4][pass_number * M + k] >> (16 * (lane % 4))) & 0xFFFF


def test_merge_map_word():
    merge_map = MergeMap(carrier=[9] * M, used=[1] + [0] * (M - 1), gain=[-2] * M)
    word = merge_map_words({2: merge_map})[2 * M]
    assert word == 0x0009FFFE | 1 << 21
    assert MergeMap.from_words(merge_map.words()).words() == merge_map.words()


# Model paths agree

def test_bank_matches_block_path():
    maps = gen_golden.merge_maps()
    streams = {beam: random_blocks(3 + beam, 20, 2500) for beam in maps}
    bank = SynthesisBank(C, T)
    outputs = {beam: [] for beam in maps}
    for m in range(20):
        for beam in maps:
            outputs[beam].append(bank.run_block(beam, streams[beam][m], maps[beam]))
    for beam, merge_map in maps.items():
        y, _ = synthesize_blocks(streams[beam], merge_map, C, T)
        assert np.array_equal(np.concatenate(outputs[beam]), y)


def test_golden_files_current():
    maps, files, _ = gen_golden.generate()
    assert read_hex(gen_golden.GOLDEN_DIR / "merge_map.hex") == merge_map_words(maps)
    for name, words in files.items():
        assert read_hex(gen_golden.GOLDEN_DIR / f"{name}.hex") == words, name


# Reconstruction

def test_unity_gain_reconstruction():
    rng = np.random.default_rng(4)
    x = rng.standard_normal(M * 199 + TAPS)
    y = direct_synthesis(analysis(x, H), H)
    span = slice(M * (PHASES - 1), M * 200)
    error = np.mean((y[span] - x[span]) ** 2) / np.mean(x[span] ** 2)
    assert 10 * np.log10(error) < -60
    assert abs(np.mean(y[span] * x[span]) / np.mean(x[span] ** 2) - 1) < 1e-3


def test_prototype_error_matches_simulation():
    rng = np.random.default_rng(5)
    x = rng.standard_normal(M * 999 + TAPS)
    y = direct_synthesis(analysis(x, H), H)
    span = slice(M * (PHASES - 1), M * 1000)
    simulated = np.mean((y[span] - x[span]) ** 2)
    assert abs(10 * np.log10(simulated / prototype.reconstruction_error(H))) < 0.5


# Interrupt of revision 1.1

def test_interrupt_set_and_clear():
    core = interrupt.Interrupt()
    core.step(interrupt.Cycle(write_address=0x000C, write_data=0x3F))
    assert not core.level
    assert core.step(interrupt.Cycle(err_set=0b0100))
    assert core.step(interrupt.Cycle(err_set=0b0100, write_address=0x0004, write_data=0b0100)), "a set wins over its clear"
    assert core.read(0x0004) == 0b0100
    assert not core.step(interrupt.Cycle(write_address=0x0004, write_data=0xF)), "the last enabled bit is cleared"
    assert core.step(interrupt.Cycle(lost_blocks=3))
    assert core.read(0x000B) == 0b10
    assert not core.step(interrupt.Cycle(write_address=0x000C, write_data=0x0F)), "block_lost disabled"
    assert core.step(interrupt.Cycle(swap_done=True, write_address=0x000C, write_data=0x10)), "new enable, new bit"
    assert core.read(0x000C) == 0x10
    core.reset()
    assert (core.read(0x0004), core.read(0x000B), core.read(0x000C), core.level) == (0, 0, 0, False)


def test_interrupt_crossing():
    core = interrupt.Interrupt()
    sync = interrupt.Synchronizer()
    core.step(interrupt.Cycle(write_address=0x000C, write_data=0x01))
    core.step(interrupt.Cycle(err_set=0b0001))
    outputs = [sync.clock(core.level) for _ in range(interrupt.RISE_REG_CLK_CYCLES)]
    assert outputs == [False, True, True], outputs
    sync.reset()
    assert not sync.output


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_") and callable(value)]
    failures = 0
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except Exception:
            failures += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{len(tests) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
