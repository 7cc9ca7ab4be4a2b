# Gate stimulus

import numpy as np

from . import GATE_CLOCK, TICKS

CHUNK = 1_500_000


def carrier(ticks, frequency):
    phase = np.mod(ticks * (frequency / GATE_CLOCK), 1.0)
    return 1.0 - np.abs(2.0 * phase - 1.0)


def reference(ticks, pwm):
    if pwm.duty is not None:
        return np.full(ticks.shape, pwm.duty)
    index, frequency, phase = pwm.sine
    wave = index * np.sin(2 * np.pi * frequency * ticks / GATE_CLOCK + np.radians(phase))
    return wave if pwm.npc else 0.5 + 0.5 * wave


def command_edges(pwm, total, offset):
    """Ticks where a comparator output changes, and its level at tick 0."""
    edges, first = [], None
    previous = None
    for start in range(0, total, CHUNK):
        ticks = np.arange(start, min(total, start + CHUNK), dtype=np.float64)
        level = reference(ticks, pwm) > carrier(ticks, pwm.carrier) + offset
        if first is None:
            first = bool(level[0])
        else:
            if level[0] != previous:
                edges.append(start)
        changes = np.flatnonzero(level[1:] != level[:-1]) + 1 + start
        edges.extend(changes.tolist())
        previous = bool(level[-1])
    return first, edges


def delayed(first, edges, total, invert, dead):
    """On-delay of dead ticks; the gate is off before tick 0."""
    level = first != invert
    rises, falls = [], []
    on_since = 0 if level else None
    points = edges + [total]
    for k, tick in enumerate(points):
        if level:
            start = on_since + dead
            if start < tick:
                rises.append(start)
                if tick < total:
                    falls.append(tick)
        level = not level
        on_since = tick if level else None
    return rises, falls


def gate_waves(pwms, total):
    """Per gate, the sorted ticks at which it turns on and off."""
    waves = {}
    for pwm in pwms:
        dead = int(round(pwm.dead * GATE_CLOCK))
        if pwm.npc:
            s1, s2, s3, s4 = pwm.gates
            upper = command_edges(pwm, total, 0.0)
            lower = command_edges(pwm, total, -1.0)
            pairs = ((s1, upper, False), (s3, upper, True), (s2, lower, False), (s4, lower, True))
        elif len(pwm.gates) == 2:
            command = command_edges(pwm, total, 0.0)
            pairs = ((pwm.gates[0], command, False), (pwm.gates[1], command, True))
        else:
            command = command_edges(pwm, total, 0.0)
            pairs = ((pwm.gates[0], command, False),)
            dead = 0
        for gate, (first, edges), invert in pairs:
            waves[gate] = delayed(first, edges, total, invert, dead)
    return waves


def levels(pwms, total):
    """Change ticks and the 32-bit gate word from each of them on."""
    waves = gate_waves(pwms, total)
    changes = sorted({0}.union(*(set(rises) | set(falls) for rises, falls in waves.values())))
    position = {tick: i for i, tick in enumerate(changes)}
    words = np.zeros(len(changes), dtype=np.uint64)
    for gate, (rises, falls) in waves.items():
        toggles = np.zeros(len(changes), dtype=np.int64)
        for tick in rises:
            toggles[position[tick]] += 1
        for tick in falls:
            toggles[position[tick]] -= 1
        on = np.cumsum(toggles) > 0
        words |= on.astype(np.uint64) << np.uint64(gate)
    keep = np.concatenate([[True], words[1:] != words[:-1]])
    return np.asarray(changes, dtype=np.int64)[keep], words[keep].astype(np.uint32)


def write(path, ticks, words, title):
    with open(path, "w", encoding="ascii") as handle:
        handle.write("# aventurine stimulus 1\n")
        handle.write(f"# {title}\n")
        for tick, word in zip(ticks.tolist(), words.tolist()):
            handle.write(f"{tick} {word:08x}\n")


def frame_counts(ticks, words, steps, groups):
    """Ticks per pattern for every step and group, shape (steps, 16, 16)."""
    counts = np.zeros((steps, 16, 16), dtype=np.int32)
    total = steps * TICKS
    bounds = np.append(ticks, total)
    for start in range(0, total, CHUNK):
        stop = min(total, start + CHUNK)
        first = np.searchsorted(ticks, start, side="right") - 1
        last = np.searchsorted(ticks, stop, side="left")
        segment_start = np.maximum(bounds[first:last], start)
        segment_stop = np.minimum(bounds[first + 1:last + 1], stop)
        word = np.repeat(words[first:last], segment_stop - segment_start)
        window = np.arange(start, stop) // TICKS
        for g, group in enumerate(groups):
            pattern = np.zeros(word.shape, dtype=np.int64)
            for bit, gate in enumerate(group["gates"]):
                pattern |= ((word >> np.uint32(gate)) & 1).astype(np.int64) << bit
            flat = np.bincount((window - start // TICKS) * 16 + pattern, minlength=(stop - start) // TICKS * 16)
            counts[start // TICKS:stop // TICKS, g, :] += flat.reshape(-1, 16).astype(np.int32)
    for g in range(len(groups), 16):
        counts[:, g, 0] = TICKS
    return counts
