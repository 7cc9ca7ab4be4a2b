import math

import numpy as np

NPC = """npc leg into an rl load
Vp p o dc 350
Vn o 0 dc 350
X1 npc out p o 0 gates=4,5,6,7
L1 out mid 5m
R1 mid o 10
.end
"""

S1, S2, S3, S4 = 1 << 4, 1 << 5, 1 << 6, 1 << 7

# output voltage against o for (positive, negative) current
VOLTS = {S1 | S2: (350, 350), S2: (0, 350), S2 | S3: (0, 0), S3: (-350, 0), S3 | S4: (-350, -350), 0: (-350, 350)}

SEQUENCE = [(0, S1 | S2), (3000, S2), (4500, S3), (30000, S2), (33000, S2 | S3), (36000, S3 | S4),
            (39000, S3), (40500, S2), (60000, S3), (63000, 0), (64500, S1 | S2), (67500, 0)]


def expected(time, sequence):
    """RL current under the leg's table, with a zero crossing held while neither direction is driven."""
    tau = 5e-3 / 10
    current, now, values = 0.0, 0.0, []
    changes = [(tick / 150e6, level) for tick, level in sequence] + [(math.inf, 0)]
    for sample in time:
        while now < sample:
            position = max(i for i, (moment, _) in enumerate(changes) if moment <= now)
            level = changes[position][1]
            end = min(sample, changes[position + 1][0])
            positive, negative = VOLTS[level]
            if current > 0 or current == 0 and positive > 0:
                target = positive / 10
            elif current < 0 or current == 0 and negative < 0:
                target = negative / 10
            else:
                now = end
                continue
            final = target + (current - target) * math.exp(-(end - now) / tau)
            if current != 0 and final * current < 0:
                # the current reaches zero inside this piece and is held there
                now += tau * math.log((current - target) / (0 - target))
                current = 0.0
                continue
            current, now = final, end
        values.append(current)
    return np.array(values)


def test_npc_leg_follows_current_direction(run):
    result = run(NPC, SEQUENCE, 500)
    error = np.max(np.abs(result["L1"] - expected(result.time, SEQUENCE)))
    held = np.sum(result["L1"] == 0.0)
    print(f"largest error {error:.3e} A, {held} samples held at zero, "
          f"{result.simulation.counts['diode_events']} diode events")
    assert error < 1e-9
    assert held > 50


def test_npc_check_sees_wrong_dead_time_rule(run):
    # a table that sends the s2-only ticks to o whatever the current direction
    result = run(NPC, SEQUENCE, 500)
    saved = dict(VOLTS)
    VOLTS[S2] = (0, 0)
    try:
        error = np.max(np.abs(result["L1"] - expected(result.time, SEQUENCE)))
    finally:
        VOLTS.update(saved)
    print(f"error against the direction-blind table {error:.3e} A")
    assert error > 1e-2
