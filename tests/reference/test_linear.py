import numpy as np

RC = """rc charge
V1 in 0 dc 10
R1 in out 1k
C1 out 0 1u ic=2
.end
"""

RL = """rl current rise
V1 in 0 dc 12
R1 in mid 2
L1 mid 0 10m
.end
"""

HALFBRIDGE = """half bridge into rl
Vdc p 0 dc 100
X1 halfbridge out p 0 gates=0,1
L1 out load 1m
R1 load 0 5
.end
"""

# gate edges on ticks that do not fall on step boundaries
EDGES = [(0, 0b01), (37, 0b00), (187, 0b10), (4621, 0b00), (4771, 0b01), (9150, 0b10), (20011, 0b01)]


def rc_expected(time, capacitance=1e-6):
    return 10 + (2 - 10) * np.exp(-time / (1e3 * capacitance))


def test_rc_matches_exponential(run):
    result = run(RC, [(0, 0)], 3000)
    error = np.max(np.abs(result["C1"] - rc_expected(result.time)))
    print(f"largest error {error:.3e} V")
    assert error < 1e-9


def test_rc_check_sees_one_percent(run):
    result = run(RC, [(0, 0)], 3000)
    error = np.max(np.abs(result["C1"] - rc_expected(result.time, 1.01e-6)))
    print(f"error against a 1% wrong capacitor {error:.3e} V")
    assert error > 1e-2


def test_rl_matches_exponential(run):
    result = run(RL, [(0, 0)], 20000)
    expected = 6 * (1 - np.exp(-result.time * 2 / 10e-3))
    error = np.max(np.abs(result["L1"] - expected))
    print(f"largest error {error:.3e} A")
    assert error < 1e-9


def halfbridge_expected(time, edges, shift=0):
    """Piecewise exponential of the half bridge load, the output at 100 V or 0 V."""
    tau = 1e-3 / 5
    current, now = 0.0, 0.0
    values = []
    changes = [((tick + shift) / 150e6, level) for tick, level in edges]
    level = changes[0][1]
    position = 1
    for sample in time:
        while position < len(changes) and changes[position][0] <= sample:
            moment, new_level = changes[position]
            target = 20.0 if level & 1 else 0.0
            current = target + (current - target) * np.exp(-(moment - now) / tau)
            now, level = moment, new_level
            position += 1
        target = 20.0 if level & 1 else 0.0
        values.append(target + (current - target) * np.exp(-(sample - now) / tau))
    return np.array(values)


def test_gate_edges_at_exact_ticks(run):
    result = run(HALFBRIDGE, EDGES, 400)
    error = np.max(np.abs(result["L1"] - halfbridge_expected(result.time, EDGES)))
    print(f"largest error {error:.3e} A")
    assert error < 1e-9


def test_gate_edge_check_sees_one_tick(run):
    result = run(HALFBRIDGE, EDGES, 400)
    error = np.max(np.abs(result["L1"] - halfbridge_expected(result.time, EDGES, shift=1)))
    print(f"error against edges one tick late {error:.3e} A")
    assert error > 1e-4
