# Stimulus tests

import numpy as np
import pytest

from hilc import netlist, stimulus
from hilc.legs import pattern_table, SHOOT


def pwm(line):
    return netlist.parse(f"t\nR1 a 0 1\n{line}\n.end\n").pwms


def expand(ticks, words, total):
    lengths = np.diff(np.append(ticks, total))
    return np.repeat(words, lengths)


def check_complementary(level, hi, lo, dead):
    """Never both on, and each turn-on follows the other gate's turn-off by the dead time."""
    high = (level >> hi) & 1
    low = (level >> lo) & 1
    if np.any(high & low):
        raise AssertionError("both gates on")
    for on, other in ((high, low), (low, high)):
        rises = np.flatnonzero(np.diff(on.astype(int)) == 1) + 1
        falls = np.flatnonzero(np.diff(other.astype(int)) == -1) + 1
        for rise in rises:
            before = falls[falls <= rise]
            if len(before) and rise - before[-1] != dead:
                raise AssertionError(f"gap {rise - before[-1]} ticks before the turn-on at {rise}, not {dead}")


def test_half_bridge_duty_and_dead_time():
    print("duty 0.6 with 1 us dead time: 150 ticks between the edges of the pair")
    total = 3 * 15000
    ticks, words = stimulus.levels(pwm(".pwm gate=3,4 carrier=10k duty=0.6 dead=1u"), total)
    level = expand(ticks, words, total)
    check_complementary(level, 3, 4, 150)
    period = level[15000:30000]
    assert abs(int(((period >> 3) & 1).sum()) - (9000 - 150)) <= 2
    assert abs(int(((period >> 4) & 1).sum()) - (6000 - 150)) <= 2


def test_dead_time_check_fails_without_dead_time():
    print("negative: a pair without dead time fails the check")
    total = 30000
    ticks, words = stimulus.levels(pwm(".pwm gate=3,4 carrier=10k duty=0.6"), total)
    with pytest.raises(AssertionError, match="gap"):
        check_complementary(expand(ticks, words, total), 3, 4, 150)


def test_single_gate_has_no_dead_time():
    total = 15000
    ticks, words = stimulus.levels(pwm(".pwm gate=7 carrier=10k duty=0.25"), total)
    level = expand(ticks, words, total)
    assert abs(int(((level >> 7) & 1).sum()) - 3750) <= 1


def test_sine_reference_averages_to_the_sine():
    print("sine-triangle: the duty of each carrier period follows 0.5 + 0.5 m sin")
    total = 20 * 15000
    ticks, words = stimulus.levels(pwm(".pwm gate=0,1 carrier=10k sine=0.8,50,0 dead=0"), total)
    high = ((expand(ticks, words, total) >> 0) & 1).reshape(20, 15000).mean(axis=1)
    centres = (np.arange(20) + 0.5) * 1e-4
    assert np.abs(high - (0.5 + 0.4 * np.sin(2 * np.pi * 50 * centres))).max() < 0.01


def test_npc_never_shorts_and_uses_the_dead_time_patterns():
    print("NPC: two level-shifted carriers, no shoot-through pattern, s2-only and s3-only in dead time")
    total = 200 * 15000 // 10
    ticks, words = stimulus.levels(pwm(".pwm npc gates=4,5,6,7 carrier=10k sine=0.9,50,0 dead=1u"), total)
    level = expand(ticks, words, total)
    pattern = (level >> 4) & 15
    table = pattern_table("npc")
    seen = set(np.unique(pattern).tolist())
    assert all(table[p][0] != SHOOT for p in seen)
    assert {0b0011, 0b0110, 0b0010} <= seen
