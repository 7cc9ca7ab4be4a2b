import math

import numpy as np

LC_DIODE = """lc charge through a diode
V1 in 0 dc 10
L1 in sw 1m
X1 diode sw top 0
C1 top 0 100u
.end
"""

BOOST = """boost into a fixed output
Vin in 0 dc 48
L1 in sw 50u
X1 boost sw out 0 gate=3
Vout out 0 dc 100
.end
"""

PERIOD = 15000


def boost_edges(duty_ticks, periods):
    edges = []
    for period in range(periods):
        edges += [(period * PERIOD, 1 << 3), (period * PERIOD + duty_ticks, 0)]
    return edges


def test_lc_diode_hand_calculation(run):
    # the current is a half sine of 10 V * sqrt(C / L), after which the diode blocks at 2 * 10 V
    result = run(LC_DIODE, [(0, 0)], 3000)
    rate = 1 / math.sqrt(1e-3 * 100e-6)
    blocked = result.time >= math.pi / rate
    voltage = np.where(blocked, 20.0, 10 * (1 - np.cos(rate * result.time)))
    current = np.where(blocked, 0.0, 10 * math.sqrt(100e-6 / 1e-3) * np.sin(rate * result.time))
    print(f"peak current {result['L1'].max():.6f} A, final voltage {result['C1'][-1]:.9f} V")
    assert np.max(np.abs(result["C1"] - voltage)) < 1e-9
    assert np.max(np.abs(result["L1"] - current)) < 1e-9
    assert result.simulation.counts["diode_events"] == 1


def test_lc_diode_with_initial_current(run):
    # 1 A already flows at t = 0, so the half sine starts at a phase and ends early
    result = run(LC_DIODE.replace("L1 in sw 1m", "L1 in sw 1m ic=1"), [(0, 0)], 3000)
    rate = 1 / math.sqrt(1e-3 * 100e-6)
    impedance = math.sqrt(1e-3 / 100e-6)
    end = (math.pi - math.atan(impedance / 10)) / rate
    blocked = result.time >= end
    phase = rate * np.minimum(result.time, end)
    current = np.where(blocked, 0.0, np.cos(phase) + 10 / impedance * np.sin(phase))
    voltage = 10 - 10 * np.cos(phase) + impedance * np.sin(phase)
    print(f"diode blocks at {end * 1e6:.3f} us at {voltage[-1]:.6f} V")
    assert np.max(np.abs(result["L1"] - current)) < 1e-9
    assert np.max(np.abs(result["C1"] - voltage)) < 1e-9


def boost_expected(time, duty_ticks):
    # rises at 48 V / 50 uH, falls at 52 V / 50 uH to zero and stays there
    period = PERIOD / 150e6
    on = duty_ticks / 150e6
    phase = np.mod(time, period)
    peak = 48 / 50e-6 * on
    rising = 48 / 50e-6 * phase
    falling = np.maximum(peak - 52 / 50e-6 * (phase - on), 0.0)
    return np.where(phase < on, rising, falling)


def held_at_zero(result):
    """Samples from 60 us to 99 us of every period, where the 30% duty current is zero."""
    phase = np.mod(result.time, PERIOD / 150e6)
    window = (phase > 60e-6) & (phase < 99e-6)
    return window, result["L1"][window]


def test_boost_dcm_holds_current_at_zero(run):
    duty = 4500
    result = run(BOOST, boost_edges(duty, 10), 1000)
    window, held = held_at_zero(result)
    error = np.max(np.abs(result["L1"] - boost_expected(result.time, duty)))
    print(f"{window.sum()} samples held, largest |i| there {np.max(np.abs(held)):.3e} A, "
          f"largest error {error:.3e} A, {result.simulation.counts['diode_events']} diode events")
    assert window.sum() > 300
    assert np.max(np.abs(held)) < 1e-9
    assert error < 1e-9
    assert result.simulation.counts["diode_events"] == 10


def test_boost_hold_check_sees_continuous_conduction(run):
    # at 60% duty the current never reaches zero, so the hold check must fail
    duty = 9000
    result = run(BOOST, boost_edges(duty, 10), 1000)
    window, held = held_at_zero(result)
    print(f"{window.sum()} samples in the hold window, smallest |i| {np.min(np.abs(held)):.3f} A")
    assert np.min(np.abs(held)) > 1.0
