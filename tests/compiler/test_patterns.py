# Pattern table tests

import pytest

from hilc.legs import N, O, P, SHOOT, pattern_table, shoot_mask

ST = (SHOOT, SHOOT)

# Typed from the destination tables of the netlist chapter
EXPECTED = {
    "halfbridge": {0b01: (P, P), 0b10: (N, N), 0b00: (N, P), 0b11: ST},
    "boost": {0b1: (N, N), 0b0: (N, P)},
    "diode": {0: (N, P)},
    "npc": {
        0b0000: (N, P), 0b0001: (N, P), 0b0010: (O, P), 0b0011: (P, P),
        0b0100: (N, O), 0b0101: (N, O), 0b0110: (O, O), 0b0111: ST,
        0b1000: (N, P), 0b1001: (N, P), 0b1010: (O, P), 0b1011: (P, P),
        0b1100: (N, N), 0b1101: (N, N), 0b1110: ST, 0b1111: ST,
    },
}
NPC_SHORTS = {0b0111, 0b1110, 0b1111}


def check_table(kind, table):
    if len(table) != 16:
        raise AssertionError(f"{kind}: {len(table)} patterns")
    for pattern, entry in EXPECTED[kind].items():
        if table[pattern] != entry:
            raise AssertionError(f"{kind} pattern {pattern:04b}: {table[pattern]} against {entry}")


def check_npc_pattern(table, pattern):
    gates = " ".join(f"s{bit + 1}" for bit in range(4) if pattern >> bit & 1) or "none"
    shorted = table[pattern] == ST
    if shorted != (pattern in NPC_SHORTS):
        raise AssertionError(f"NPC pattern {pattern:04b} ({gates}): shoot-through {shorted}, "
                             f"the netlist chapter says {pattern in NPC_SHORTS}")
    if table[pattern] != EXPECTED["npc"][pattern]:
        raise AssertionError(f"NPC pattern {pattern:04b} ({gates}): {table[pattern]} against {EXPECTED['npc'][pattern]}")


def broad_rule():
    """The earlier rule: every NPC pattern outside the six switching states shorts."""
    known = {0b0000: (N, P), 0b0010: (O, P), 0b0011: (P, P), 0b0100: (N, O), 0b0110: (O, O), 0b1100: (N, N)}
    return [known.get(pattern, ST) for pattern in range(16)]


def no_s4_rule():
    """A rule that misses the short from o through s2, s3 and s4."""
    table = pattern_table("npc")
    table[0b1110] = (O, N)
    return table


def test_tables_follow_the_netlist_chapter():
    for kind in EXPECTED:
        print(f"pattern table of {kind}")
        check_table(kind, pattern_table(kind))


@pytest.mark.parametrize("pattern", range(16))
def test_npc_pattern(pattern):
    table = pattern_table("npc")
    print(f"NPC pattern {pattern:04b}: {table[pattern]}, shoot-through mask bit {shoot_mask('npc') >> pattern & 1}")
    check_npc_pattern(table, pattern)
    assert (shoot_mask("npc") >> pattern & 1) == (pattern in NPC_SHORTS)


def test_npc_mask_holds_only_the_rail_shorts():
    print(f"NPC shoot-through mask {shoot_mask('npc'):#06x}")
    assert shoot_mask("npc") == 0xC080


@pytest.mark.parametrize("rule, caught", [(broad_rule, {0b0001, 0b0101, 0b1000, 0b1001, 0b1010, 0b1011, 0b1101}),
                                          (no_s4_rule, {0b1110})])
def test_check_catches_a_bad_rule(rule, caught):
    print(f"negative: the pattern checks reject {rule.__doc__.strip()}")
    table = rule()
    failed = set()
    for pattern in range(16):
        try:
            check_npc_pattern(table, pattern)
        except AssertionError as error:
            print(f"  caught: {error}")
            failed.add(pattern)
    assert failed == caught


def test_unused_gate_bits_are_ignored():
    table = pattern_table("halfbridge")
    for pattern in range(16):
        assert table[pattern] == table[pattern & 0b11]
    assert shoot_mask("halfbridge") == sum(1 << p for p in range(16) if p & 0b11 == 0b11)
    assert shoot_mask("boost") == 0 and shoot_mask("diode") == 0


def test_check_catches_a_swapped_entry():
    print("negative: an NPC table that ignores the current direction in dead time fails")
    table = pattern_table("npc")
    table[0b0010] = (O, O)
    with pytest.raises(AssertionError, match="0010"):
        check_table("npc", table)


def test_image_pattern_words(compiled_cases):
    import stepper
    writes = stepper.read_image(compiled_cases["pv_npc"][0])
    first = stepper.Partition(writes, 0x100000)
    second = stepper.Partition(writes, 0x200000)
    assert first.pattern[1] == pattern_table("npc")
    assert second.pattern[2] == pattern_table("npc") and second.pattern[3] == pattern_table("npc")
    assert second.pattern[0] == [(0, 0)] * 16
