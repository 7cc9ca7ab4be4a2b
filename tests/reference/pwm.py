# Gate stimulus for the reference tests

import numpy as np

TICK = 1.0 / 150e6


def carrier(ticks, frequency):
    phase = (ticks * TICK * frequency) % 1.0
    return 1.0 - 2.0 * np.abs(2.0 * phase - 1.0)


def halfbridge(ticks, reference, frequency, dead_ticks, hi, lo):
    upper = reference > carrier(ticks, frequency)
    levels = np.zeros(len(ticks), dtype=np.int64)
    on_hi = upper.copy()
    on_lo = ~upper
    if dead_ticks:
        # delay every turn-on by the dead time
        for signal in (on_hi, on_lo):
            rising = np.flatnonzero(signal[1:] & ~signal[:-1]) + 1
            for start in rising:
                signal[start: start + dead_ticks] = False
    levels |= on_hi.astype(np.int64) << hi
    levels |= on_lo.astype(np.int64) << lo
    return levels


def edges(levels, first_tick=0):
    changes = np.flatnonzero(levels[1:] != levels[:-1]) + 1
    result = [(first_tick, int(levels[0]))]
    result += [(first_tick + int(index), int(levels[index])) for index in changes]
    return result


def write(path, edge_list):
    with open(path, "w") as handle:
        handle.write("# aventurine stimulus 1\n")
        for tick, level in edge_list:
            handle.write(f"{tick} {level:08x}\n")
