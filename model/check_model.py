#!/usr/bin/env python3
"""Self-check of the reference model: error bounds, ranges and integration rules."""

import argparse
import sys

import numpy as np

import xeng_model as model

ROW_ERROR_LIMIT = 1.0
COLUMN_ERROR_LIMIT = 2.0
ROW_RANGE = 92
COLUMN_RANGE = 1044
POWER_LIMIT = 1 << 22

ROW_LOW, ROW_HIGH = -8, 7
COLUMN_LOW, COLUMN_HIGH = -ROW_RANGE, ROW_RANGE

# Wrong T[1] for --bad-constant, to see the check fail
BAD_TWIDDLE_INDEX = 1
BAD_TWIDDLE = (227, -98)


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, condition):
        if condition:
            self.passed += 1
            print(f"  ok    {name}")
        else:
            self.failed += 1
            print(f"  FAIL  {name}")


def exact_transform(real, imag):
    padded = np.zeros(np.shape(real)[:-1] + (16,), dtype=complex)
    padded[..., :8] = np.asarray(real) + 1j * np.asarray(imag)
    return np.fft.fft(padded, axis=-1)


def measure(label, real, imag, fraction, twiddle):
    out_real, out_imag = model.dft16z(real, imag, fraction, twiddle)
    reference = exact_transform(real, imag)
    error = np.concatenate([(out_real - reference.real).ravel(), (out_imag - reference.imag).ravel()])
    figures = {
        "max_error": float(np.abs(error).max()),
        "rms_error": float(np.sqrt(np.mean(error * error))),
        "max_magnitude": int(max(np.abs(out_real).max(), np.abs(out_imag).max())),
        "count": int(np.prod(np.shape(real)[:-1])),
    }
    print(
        f"{label:<34} {figures['count']:>8} transforms  max error {figures['max_error']:.4f}"
        f"  rms {figures['rms_error']:.4f}  max |component| {figures['max_magnitude']}"
    )
    return figures, (out_real, out_imag)


# Extreme inputs

def matched_inputs(low, high):
    """For every bin, component and sign, the inputs that drive that output furthest."""
    real = []
    imag = []
    n = np.arange(8)
    for k in range(16):
        twiddle = np.exp(-2j * np.pi * n * k / 16)
        # Re(a W) = ar Wr - ai Wi, Im(a W) = ar Wi + ai Wr
        for weight_real, weight_imag in ((twiddle.real, -twiddle.imag), (twiddle.imag, twiddle.real)):
            for sign in (1, -1):
                real.append(np.where(sign * weight_real > 0, high, low))
                imag.append(np.where(sign * weight_imag > 0, high, low))
    return np.array(real), np.array(imag)


def extreme_inputs(low, high):
    real = []
    imag = []

    # constant inputs
    for value_real, value_imag in ((low, low), (high, high), (low, high), (high, low)):
        real.append(np.full(8, value_real))
        imag.append(np.full(8, value_imag))

    # alternating signs
    alternate = np.array([low, high] * 4)
    for pattern_real, pattern_imag in ((alternate, alternate), (alternate, alternate[::-1]), (alternate[::-1], alternate)):
        real.append(pattern_real)
        imag.append(pattern_imag)

    # single impulse at each position
    for position in range(8):
        for value_real, value_imag in ((low, low), (high, low), (low, high)):
            impulse_real = np.zeros(8, dtype=np.int64)
            impulse_imag = np.zeros(8, dtype=np.int64)
            impulse_real[position] = value_real
            impulse_imag[position] = value_imag
            real.append(impulse_real)
            imag.append(impulse_imag)

    matched_real, matched_imag = matched_inputs(low, high)
    return np.vstack([np.array(real), matched_real]), np.vstack([np.array(imag), matched_imag])


# Worst-case error analysis

def inexact_roundings(fraction, twiddle, rng):
    """Flag each rounding call that discards bits for some input."""
    discards = []

    def record(value, shift):
        discards.append(bool(np.any(value & ((1 << shift) - 1))))
        return model.rnd(value, shift)

    real = rng.integers(-64, 64, (1000, 8))
    imag = rng.integers(-64, 64, (1000, 8))
    model.dft16z(real, imag, fraction, twiddle, record)
    return np.array(discards)


def rounding_gains(fraction, twiddle, calls):
    """Output change per LSB of error added at each rounding call."""
    injection = np.eye(calls)
    index = [0]

    def inject(value, shift):
        value = value / (1 << shift) + injection[index[0]]
        index[0] += 1
        return value

    zeros = np.zeros((calls, 8))
    gain_real, gain_imag = model.dft16z(zeros, zeros, fraction, twiddle, inject)
    return np.concatenate([gain_real, gain_imag], axis=1)


def coefficient_error(fraction, twiddle):
    """Error of the fixed-point constants, one row per input component."""

    def divide(value, shift):
        return value / (1 << shift)

    basis_real = np.vstack([np.eye(8), np.zeros((8, 8))])
    basis_imag = np.vstack([np.zeros((8, 8)), np.eye(8)])
    out_real, out_imag = model.dft16z(basis_real, basis_imag, fraction, twiddle, divide)
    reference = exact_transform(basis_real, basis_imag)
    return np.concatenate([out_real - reference.real, out_imag - reference.imag], axis=1)


def error_bound(fraction, twiddle, rng, low=None, high=None, radius=None):
    """Largest possible error of any output component.

    Every rounding adds at most half an LSB, which reaches each output with
    a fixed gain, and the rest of the error is linear in the inputs. The
    inputs are taken from a box (low, high) per component, or from a disc
    of the given radius.
    """
    discards = inexact_roundings(fraction, twiddle, rng)
    gains = rounding_gains(fraction, twiddle, len(discards))
    rounding = 0.5 * np.abs(gains[discards]).sum(axis=0)

    coefficients = coefficient_error(fraction, twiddle)
    if radius is None:
        linear = np.maximum(
            np.maximum(coefficients * low, coefficients * high).sum(axis=0),
            -np.minimum(coefficients * low, coefficients * high).sum(axis=0),
        )
    else:
        linear = radius * np.hypot(coefficients[:8], coefficients[8:]).sum(axis=0)
    return float((linear + rounding).max())


# Engines

def check_engines(tally, twiddle, count, rng):
    print("Engines against the exact transform of the same inputs")

    # random snapshots through both engines
    real = rng.integers(ROW_LOW, ROW_HIGH + 1, (count, 2, 8, 8))
    imag = rng.integers(ROW_LOW, ROW_HIGH + 1, (count, 2, 8, 8))
    row, (row_real, row_imag) = measure("row, random snapshots", real, imag, model.ROW_FRACTION, twiddle)
    column_in_real = np.swapaxes(row_real, -1, -2)
    column_in_imag = np.swapaxes(row_imag, -1, -2)
    column, (beam_real, beam_imag) = measure(
        "column, on those row outputs", column_in_real, column_in_imag, model.COLUMN_FRACTION, twiddle
    )
    power = (beam_real * beam_real + beam_imag * beam_imag).sum(axis=1)

    # beam transform against the 2-D transform of the grid, [ky, kx] there
    padded = np.zeros((count, 2, 16, 16), dtype=complex)
    padded[..., :8, :8] = real + 1j * imag
    grid = np.swapaxes(np.fft.fft2(padded), -1, -2)
    beam_error = max(np.abs(beam_real - grid.real).max(), np.abs(beam_imag - grid.imag).max())
    print(f"{'beam transform against 2-D FFT':<34} {count * 2:>8} grids       max error {beam_error:.4f}")

    # column over its whole stated input range
    box_real = rng.integers(COLUMN_LOW, COLUMN_HIGH + 1, (count * 16, 8))
    box_imag = rng.integers(COLUMN_LOW, COLUMN_HIGH + 1, (count * 16, 8))
    column_box, _ = measure("column, random within +-92", box_real, box_imag, model.COLUMN_FRACTION, twiddle)

    # extremes
    extreme_real, extreme_imag = extreme_inputs(ROW_LOW, ROW_HIGH)
    row_extreme, _ = measure("row, extreme inputs", extreme_real, extreme_imag, model.ROW_FRACTION, twiddle)
    extreme_real, extreme_imag = extreme_inputs(COLUMN_LOW, COLUMN_HIGH)
    column_extreme, _ = measure("column, extreme inputs", extreme_real, extreme_imag, model.COLUMN_FRACTION, twiddle)

    # every sample -8-8j in both polarizations
    full_scale = [0x8888888888888888] * model.BEATS
    full_scale_power = model.beam_power(full_scale, twiddle)
    power_max = int(max(power.max(), full_scale_power.max()))
    print(f"{'beam power':<34} {count + 1:>8} snapshots   max {power_max} (2^22 = {POWER_LIMIT})")

    # worst case over all inputs
    row_bound = error_bound(model.ROW_FRACTION, twiddle, rng, low=ROW_LOW, high=ROW_HIGH)
    row_output_radius = 8 * 8 * np.sqrt(2) + np.sqrt(2) * row_bound
    column_bound = error_bound(model.COLUMN_FRACTION, twiddle, rng, radius=row_output_radius)
    column_box_bound = error_bound(model.COLUMN_FRACTION, twiddle, rng, low=COLUMN_LOW, high=COLUMN_HIGH)
    print(f"{'row error bound, 4-bit inputs':<34} {row_bound:.4f}")
    print(f"{'column error bound, row outputs':<34} {column_bound:.4f}  (|input| <= {row_output_radius:.2f})")
    print(f"{'column error bound, +-92 box':<34} {column_box_bound:.4f}  (not reachable from the row engine)")

    # row errors pass through the exact column transform with gain up to 8 sqrt(2)
    beam_tolerance = column_bound + 8 * np.sqrt(2) * row_bound
    tally.check(f"beam transform error {beam_error:.4f} below {beam_tolerance:.2f}", beam_error < beam_tolerance)

    row_error = max(row["max_error"], row_extreme["max_error"])
    column_error = max(column["max_error"], column_box["max_error"], column_extreme["max_error"])
    row_magnitude = max(row["max_magnitude"], row_extreme["max_magnitude"])
    column_magnitude = max(column["max_magnitude"], column_box["max_magnitude"], column_extreme["max_magnitude"])
    tally.check(f"row error {row_error:.4f} below {ROW_ERROR_LIMIT}", row_error < ROW_ERROR_LIMIT)
    tally.check(f"column error {column_error:.4f} below {COLUMN_ERROR_LIMIT}", column_error < COLUMN_ERROR_LIMIT)
    tally.check(f"row bound {row_bound:.4f} below {ROW_ERROR_LIMIT}", row_bound < ROW_ERROR_LIMIT)
    tally.check(f"column bound {column_bound:.4f} below {COLUMN_ERROR_LIMIT}", column_bound < COLUMN_ERROR_LIMIT)
    tally.check(f"row outputs within +-{ROW_RANGE} (max {row_magnitude})", row_magnitude <= ROW_RANGE)
    tally.check(
        f"column outputs within +-{COLUMN_RANGE} (max {column_magnitude})", column_magnitude <= COLUMN_RANGE
    )
    tally.check(f"beam power below 2^22 (max {power_max})", power_max < POWER_LIMIT)
    tally.check("full-scale snapshot gives 2^20 at beam (0, 0)", int(full_scale_power[0]) == 1 << 20)


# Frames

def random_snapshot(rng):
    real = rng.integers(ROW_LOW, ROW_HIGH + 1, (2, 8, 8))
    imag = rng.integers(ROW_LOW, ROW_HIGH + 1, (2, 8, 8))
    return model.pack_snapshot(real, imag)


def frames_equal(frames, expected):
    if len(frames) != len(expected):
        return False
    for frame, (channel, words) in zip(frames, expected):
        if frame.channel != channel or not np.array_equal(np.array(frame.words), np.array(words)):
            return False
    return True


def check_int_len_reached(tally, data, power):
    s = model.Slice()
    s.write_int_len(3)
    s.write_enable(1)
    s.snapshot(model.Snapshot(data[0], channel=0))
    s.snapshot(model.Snapshot(data[1], channel=0, marker=True))
    s.snapshot(model.Snapshot(data[2], channel=1))
    s.snapshot(model.Snapshot(data[3], channel=0))
    zero = np.zeros(model.BEAMS, dtype=np.int64)
    first = [(0, power[1] + power[3]), (1, power[2]), (2, zero), (3, zero)]
    tally.check("INT_LEN reached: four frames after the third snapshot", frames_equal(s.frames, first))

    # the next integration needs no marker, and a marker here is not early
    s.snapshot(model.Snapshot(data[4], channel=2, marker=True))
    s.snapshot(model.Snapshot(data[5], channel=3))
    tally.check("INT_LEN reached: nothing until the next count or ENABLE", len(s.frames) == 4)
    s.write_enable(0)
    second = [(0, zero), (1, zero), (2, power[4]), (3, power[5])]
    tally.check("ENABLE cleared: open integration read out", frames_equal(s.frames[4:], second))
    tally.check("INT_LEN reached: EARLY_MARK stays clear", not s.early_mark)

    # after ENABLE rises again the slice waits for a marker
    s.write_enable(1)
    s.snapshot(model.Snapshot(data[0], channel=0))
    s.write_enable(0)
    tally.check("ENABLE rise: unmarked snapshot discarded", len(s.frames) == 8)


def check_early_marker(tally, data, power):
    s = model.Slice()
    s.write_int_len(10)
    s.write_enable(1)
    s.snapshot(model.Snapshot(data[0], channel=0, marker=True))
    s.snapshot(model.Snapshot(data[1], channel=1))
    s.snapshot(model.Snapshot(data[2], channel=1, marker=True))
    zero = np.zeros(model.BEAMS, dtype=np.int64)
    first = [(0, power[0]), (1, power[1]), (2, zero), (3, zero)]
    tally.check("early marker: open integration closed", frames_equal(s.frames, first))
    tally.check("early marker: EARLY_MARK set", s.early_mark)

    s.snapshot(model.Snapshot(data[3], channel=1))
    s.write_enable(0)
    second = [(0, zero), (1, power[2] + power[3]), (2, zero), (3, zero)]
    tally.check("early marker: marked snapshot starts the next", frames_equal(s.frames[4:], second))


def check_disabled_channel(tally, data, power):
    s = model.Slice()
    s.write_int_len(2)
    s.write_ch_en(0b0101)
    s.write_enable(1)
    s.snapshot(model.Snapshot(data[0], channel=1, marker=True))

    # written inside an integration, so they apply to the next one
    s.write_ch_en(0xF)
    s.write_int_len(3)
    s.snapshot(model.Snapshot(data[1], channel=0))
    zero = np.zeros(model.BEAMS, dtype=np.int64)
    first = [(0, power[1]), (2, zero)]
    tally.check("disabled channel: counted, not written, no frame", frames_equal(s.frames, first))

    s.snapshot(model.Snapshot(data[2], channel=1))
    s.snapshot(model.Snapshot(data[3], channel=1))
    s.snapshot(model.Snapshot(data[4], channel=3))
    second = [(0, zero), (1, power[2] + power[3]), (2, zero), (3, power[4])]
    tally.check("CH_EN and INT_LEN apply at the next integration", frames_equal(s.frames[2:], second))

    s.write_ch_en(0)
    s.snapshot(model.Snapshot(data[0], channel=0))
    s.snapshot(model.Snapshot(data[1], channel=0))
    s.snapshot(model.Snapshot(data[2], channel=0))
    tally.check("CH_EN zero: integration gives no frame", len(s.frames) == 6)


def check_framing_error(tally, data, power):
    s = model.Slice()
    s.snapshot(model.Snapshot(data[0], channel=0, framing_error=True))
    s.write_int_len(2)
    s.write_enable(1)
    s.snapshot(model.Snapshot(data[1], channel=0, marker=True, framing_error=True))
    s.snapshot(model.Snapshot(data[2], channel=0))
    zero = np.zeros(model.BEAMS, dtype=np.int64)
    expected = [(0, power[2]), (1, zero), (2, zero), (3, zero)]
    tally.check("framing error: counted, writes suppressed, marker acts", frames_equal(s.frames, expected))
    tally.check("framing error: FRAME_ERRORS counts discarded ones too", s.frame_errors == 2 and s.frame_err)


def check_saturation(tally):
    full_scale = [0x8888888888888888] * model.BEATS
    power = model.beam_power(full_scale)
    s = model.Slice()
    s.write_ch_en(0b0001)
    s.write_enable(1)

    # 4095 x 2^20 stays below the limit, 4096 x 2^20 reaches 2^32
    for length in (4095, 4097):
        s.write_int_len(length)
        for index in range(length):
            s.snapshot(model.Snapshot(full_scale, channel=0, marker=(index == 0)))
    below = s.frames[0].words
    saturated = s.frames[1].words
    tally.check("saturation: 4095 full-scale snapshots exact", below[0] == 4095 << 20)
    tally.check("saturation: 4097 full-scale snapshots give 2^32 - 1", saturated[0] == model.ACCUMULATOR_MAX)
    others = np.minimum(4097 * power, model.ACCUMULATOR_MAX)
    tally.check("saturation: other beams saturate word by word", np.array_equal(np.array(saturated), others))


def check_frames(tally, rng):
    print("Snapshot format, integrations and frames")
    data = [random_snapshot(rng) for _ in range(6)]

    real = rng.integers(ROW_LOW, ROW_HIGH + 1, (2, 8, 8))
    imag = rng.integers(ROW_LOW, ROW_HIGH + 1, (2, 8, 8))
    unpacked_real, unpacked_imag = model.unpack_snapshot(model.pack_snapshot(real, imag))
    tally.check("snapshot packing round trip", np.array_equal(unpacked_real, real) and np.array_equal(unpacked_imag, imag))
    unpacked_real, unpacked_imag = model.unpack_snapshot([0x0000000000000087] + [0] * 15)
    first_sample = (unpacked_real[0, 0, 0], unpacked_imag[0, 0, 0], unpacked_real[1, 0, 0])
    tally.check("beat 0 bits [7:0] = 0x87 is row 0 X element 0, 7-8j", first_sample == (7, -8, 0))
    power = [model.beam_power(beats) for beats in data]
    check_int_len_reached(tally, data, power)
    check_early_marker(tally, data, power)
    check_disabled_channel(tally, data, power)
    check_framing_error(tally, data, power)
    check_saturation(tally)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--count", type=int, default=20000, help="random snapshots (default 20000)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bad-constant", action="store_true", help=f"use T[{BAD_TWIDDLE_INDEX}] = {BAD_TWIDDLE}")
    arguments = parser.parse_args()

    twiddle = list(model.TWIDDLE)
    if arguments.bad_constant:
        twiddle[BAD_TWIDDLE_INDEX] = BAD_TWIDDLE
        print(f"T[{BAD_TWIDDLE_INDEX}] replaced by {BAD_TWIDDLE}")

    rng = np.random.default_rng(arguments.seed)
    tally = Tally()
    check_engines(tally, twiddle, arguments.count, rng)
    check_frames(tally, rng)

    verdict = "PASS" if tally.failed == 0 else "FAIL"
    print(f"{verdict}: {tally.passed} passed, {tally.failed} failed")
    return 0 if tally.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
