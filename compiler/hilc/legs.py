# Leg pattern tables

P, O, N, SHOOT = 0, 1, 2, 3

HALF_BRIDGE = {0: (N, P), 1: (P, P), 2: (N, N), 3: (SHOOT, SHOOT)}
BOOST = {0: (N, P), 1: (N, N)}
NPC = {0: (N, P), 2: (O, P), 3: (P, P), 4: (N, O), 6: (O, O), 12: (N, N)}
GATE_MASK = {"halfbridge": 0b11, "boost": 0b1, "diode": 0b0, "npc": 0b1111}


def pattern_table(kind):
    """(dpos, dneg) of the 16 patterns; bits of unused gate slots are ignored."""
    mask = GATE_MASK[kind]
    table = []
    for pattern in range(16):
        used = pattern & mask
        if kind == "halfbridge":
            table.append(HALF_BRIDGE[used])
        elif kind == "boost":
            table.append(BOOST[used])
        elif kind == "diode":
            table.append((N, P))
        else:
            table.append(NPC.get(used, (SHOOT, SHOOT)))
    return table


def shoot_mask(kind):
    return sum(1 << p for p, entry in enumerate(pattern_table(kind)) if entry == (SHOOT, SHOOT))
