# Leg pattern tables

P, O, N, SHOOT = 0, 1, 2, 3

HALF_BRIDGE = {0: (N, P), 1: (P, P), 2: (N, N), 3: (SHOOT, SHOOT)}
BOOST = {0: (N, P), 1: (N, N)}
GATE_MASK = {"halfbridge": 0b11, "boost": 0b1, "diode": 0b0, "npc": 0b1111}


def npc_shorts(pattern):
    """True when s2 and s3 conduct together with s1 or s4."""
    s1, s2, s3, s4 = (bool(pattern >> bit & 1) for bit in range(4))
    return s2 and s3 and (s1 or s4)


def npc_entry(pattern):
    if npc_shorts(pattern):
        return (SHOOT, SHOOT)
    s1, s2, s3, s4 = (bool(pattern >> bit & 1) for bit in range(4))

    # positive current through s2 or the lower diodes
    positive = (P if s1 else O) if s2 else N

    # negative current through s3 or the upper diodes
    negative = (N if s4 else O) if s3 else P
    return (positive, negative)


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
            table.append(npc_entry(used))
    return table


def shoot_mask(kind):
    return sum(1 << p for p, entry in enumerate(pattern_table(kind)) if entry == (SHOOT, SHOOT))
