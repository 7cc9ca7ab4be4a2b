# Fixed-point coefficients

import math

import numpy as np

from .errors import CompileError

MANTISSA_MAX = 131071
MANTISSA_MIN = -131072
SHIFT_MAX = 15
TICK_FACTOR = 512 / 150


def round_half_up(values):
    return np.floor(np.asarray(values, dtype=float) + 0.5).astype(np.int64)


def choose_shift(row):
    """Largest shift whose rounded mantissas all fit 18 bits, or None."""
    peak = np.abs(row).max(initial=0.0)
    if peak == 0.0:
        return 0
    for shift in range(SHIFT_MAX, -1, -1):
        mantissas = round_half_up(row * 2.0 ** (14 + shift))
        if mantissas.max() <= MANTISSA_MAX and mantissas.min() >= MANTISSA_MIN:
            return shift
    return None


ORDINARY_BITS = 12


def quantize_row(row, clippable=None):
    ordinary = row if clippable is None else np.where(clippable, 0.0, row)
    shift = choose_shift(ordinary)
    if shift is None:
        return None

    # Shoot-through columns may lower the shift while the largest ordinary
    # mantissa keeps 12 bits; beyond that they clip.
    if clippable is not None and clippable.any():
        full = choose_shift(row)
        peak = np.abs(ordinary).max(initial=0.0) * 2.0 ** (14 + shift)
        spare = int(math.floor(math.log2(peak / 2 ** ORDINARY_BITS))) if peak > 2 ** ORDINARY_BITS else 0
        floor = max(0, shift - spare)
        shift = max(floor, full if full is not None else floor)
    mantissas = round_half_up(row * 2.0 ** (14 + shift))
    clipped = int(np.count_nonzero((mantissas > MANTISSA_MAX) | (mantissas < MANTISSA_MIN)))
    mantissas = np.clip(mantissas, MANTISSA_MIN, MANTISSA_MAX)
    error = mantissas * 2.0 ** -(14 + shift) - row
    nonzero = (row != 0) & (np.abs(error) <= np.abs(row))
    if clippable is not None:
        nonzero &= ~clippable
    relative = np.abs(error[nonzero]) / np.abs(row[nonzero])
    return {
        "shift": shift,
        "mantissas": mantissas,
        "mantissa_error_max": float(relative.max(initial=0.0)),
        "flushed": int(np.count_nonzero(nonzero & (mantissas == 0))),
        "row_error_lsb": float(np.abs(np.where(clippable, 0.0, error) if clippable is not None else error).sum() * 2.0 ** 17),
        "clipped": clipped,
    }


def normalize(matrix, row_scales, column_scales):
    return matrix * np.asarray(column_scales)[None, :] / np.asarray(row_scales)[:, None]


def quantize_rows(matrix, row_scales, column_scales, names, path, kind, clippable=None):
    normalized = normalize(matrix, row_scales, column_scales)
    results = []
    for i, row in enumerate(normalized):
        result = quantize_row(row, clippable)
        if result is None:
            worst = int(np.argmax(np.abs(row)))
            raise CompileError(
                f"{kind} row {names[i]}: coefficient {row[worst]:.4g} of full scale does not fit an 18-bit mantissa at shift 0; "
                f"raise the row's full scale ({row_scales[i]:.4g}) or lower that column's", path)
        results.append(result)
    return normalized, results


def signal_value(value, fullscale):
    return int(max(MANTISSA_MIN, min(MANTISSA_MAX, math.floor(value / fullscale * 131072 + 0.5))))


def hysteresis(test_row, slots, group, patterns):
    """Twice the test change for one step of f, plus two LSB.

    test_row holds the normalized source-column coefficients of one test row.
    A source moves by at most 150 ticks times a full-scale signal, 38400 LSB.
    """
    worst = 0.0
    for dpos, dneg in patterns:
        if dpos == dneg:
            continue
        by_signal = {}
        for j, slot in enumerate(slots):
            if slot.group != group:
                continue
            moved = (slot.destination == dneg) - (slot.destination == dpos)
            if moved:
                by_signal[slot.signal] = by_signal.get(slot.signal, 0.0) + test_row[j] * moved
        change = sum(abs(value) for value in by_signal.values()) * 150 * 131072 / 512
        worst = max(worst, change)
    return int(math.ceil(worst / 128)) + 2, worst
