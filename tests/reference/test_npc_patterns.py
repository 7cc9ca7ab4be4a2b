# NPC pattern rule of the reference

import numpy as np
import pytest

from hilref import topology

# Typed from the destination table of the netlist chapter
EXPECTED = {
    0b0000: ("n", "p"), 0b0001: ("n", "p"), 0b0010: ("o", "p"), 0b0011: ("p", "p"),
    0b0100: ("n", "o"), 0b0101: ("n", "o"), 0b0110: ("o", "o"), 0b0111: ("shoot", "shoot"),
    0b1000: ("n", "p"), 0b1001: ("n", "p"), 0b1010: ("o", "p"), 0b1011: ("p", "p"),
    0b1100: ("n", "n"), 0b1101: ("n", "n"), 0b1110: ("shoot", "shoot"), 0b1111: ("shoot", "shoot"),
}

LINK = """npc leg on a charged split link
C1 p 0 50u ic=350
C2 0 n 50u ic=350
X1 npc out p 0 n gates=0,1,2,3
L1 out mid 5m
R1 mid 0 10
.end
"""

S1, S2, S3, S4 = 1, 2, 4, 8


def mismatches(table):
    return {pattern for pattern in range(16) if table[pattern] != EXPECTED[pattern]}


@pytest.mark.parametrize("pattern", range(16))
def test_reference_npc_pattern(pattern):
    print(f"pattern {pattern:04b}: {topology.NPC[pattern]}")
    assert topology.NPC[pattern] == EXPECTED[pattern]


def test_check_sees_a_missing_clamp_diode(monkeypatch):
    print("negative: without the clamp diode from o, s2 alone no longer reaches o")
    devices = [device for device in topology.NPC_DEVICES if device[:2] != ("o", "a")]
    monkeypatch.setattr(topology, "NPC_DEVICES", devices)
    wrong = mismatches({pattern: topology.npc_destinations(pattern) for pattern in range(16)})
    print(f"  patterns that differ: {sorted(wrong)}")
    assert wrong == {0b0010, 0b0110, 0b1010, 0b1110}


def link_run(run, pattern):
    # 20 us at s1 s2 for a positive current, then the pattern under test
    return run(LINK, [(0, S1 | S2), (3000, pattern)], 60)


def test_s1_alone_freewheels_like_all_off(run):
    alone = link_run(run, S1)
    off = link_run(run, 0)
    link = alone["C1"] + alone["C2"]
    print(f"s1 alone: link {link[-1]:.3f} V, current {alone['L1'][-1]:.4f} A, "
          f"largest difference to all off {np.max(np.abs(alone.data - off.data)):.2e}")
    assert np.array_equal(alone.data, off.data)
    assert link.min() > 699.0


def shorted(run, pattern):
    result = link_run(run, pattern)
    link = result["C1"] + result["C2"]
    print(f"pattern {pattern:04b}: link {link[19]:.1f} V at the short, {link[22]:.3f} V 3 us later")
    return link[19] > 699.0 and link[22] < 7.0


@pytest.mark.parametrize("pattern", [S1 | S2 | S3, S2 | S3 | S4, S1 | S2 | S3 | S4])
def test_rail_short_collapses_the_link(run, pattern):
    assert shorted(run, pattern)


def test_check_sees_the_broad_rule(run, monkeypatch):
    print("negative: with every pattern outside the six switching states a short, s1 alone collapses the link")
    broad = {pattern: EXPECTED[pattern] if pattern in (0, 2, 3, 4, 6, 12) else ("shoot", "shoot")
             for pattern in range(16)}
    monkeypatch.setitem(topology.DESTINATIONS, "npc", broad)
    assert shorted(run, S1)
