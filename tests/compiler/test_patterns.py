# Pattern table tests

import pytest

from hilc.legs import N, O, P, SHOOT, pattern_table, shoot_mask

# Typed from the destination table of the netlist chapter
EXPECTED = {
    "halfbridge": {0b01: (P, P), 0b10: (N, N), 0b00: (N, P), 0b11: (SHOOT, SHOOT)},
    "boost": {0b1: (N, N), 0b0: (N, P)},
    "diode": {0: (N, P)},
    "npc": {0b0011: (P, P), 0b0110: (O, O), 0b1100: (N, N), 0b0010: (O, P), 0b0100: (N, O), 0b0000: (N, P)},
}


def check_table(kind, table):
    if len(table) != 16:
        raise AssertionError(f"{kind}: {len(table)} patterns")
    for pattern, entry in EXPECTED[kind].items():
        if table[pattern] != entry:
            raise AssertionError(f"{kind} pattern {pattern:04b}: {table[pattern]} against {entry}")


def test_tables_follow_the_netlist_chapter():
    for kind in EXPECTED:
        print(f"pattern table of {kind}")
        check_table(kind, pattern_table(kind))


def test_npc_other_patterns_are_shoot_through():
    table = pattern_table("npc")
    for pattern in range(16):
        if pattern not in EXPECTED["npc"]:
            assert table[pattern] == (SHOOT, SHOOT), pattern
    assert shoot_mask("npc") == sum(1 << p for p in range(16) if p not in EXPECTED["npc"])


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
    partition = stepper.Partition(writes, 0x200000)
    assert partition.pattern[1] == pattern_table("npc")
    assert partition.pattern[0] == [(0, 0)] * 16
