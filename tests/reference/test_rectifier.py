import math

import numpy as np

RECTIFIER = """three-phase diode rectifier
Va ga 0 sin 325 50 0
Vb gb 0 sin 325 50 -120
Vc gc 0 sin 325 50 120
La ga ra 2m
Lb gb rb 2m
Lc gc rc 2m
Xa diode ra dcp dcn
Xb diode rb dcp dcn
Xc diode rc dcp dcn
Cdc dcp dcn 470u ic=500
Rload dcp dcn 50
Rground dcn 0 100k
.output vn v(dcn)
.end
"""


def energy_imbalance(result, load=50.0, initial=500.0):
    """Source energy against capacitor, inductor and resistor energy, relative to the source energy."""
    time = np.concatenate([[0.0], result.time])
    currents = np.array([np.concatenate([[0.0], result[name]]) for name in ("La", "Lb", "Lc")])
    phases = 325 * np.sin(2 * math.pi * 50 * time[None, :] - np.array([[0], [2], [4]]) * math.pi / 3)
    voltage = np.concatenate([[initial], result["Cdc"]])
    source = np.trapezoid(np.sum(phases * currents, axis=0), time)
    neutral = np.concatenate([[0.0], result["vn"]])
    loss = np.trapezoid(voltage ** 2 / load + neutral ** 2 / 100e3, time)
    stored = 0.5 * 470e-6 * (voltage[-1] ** 2 - voltage[0] ** 2) + 0.5 * 2e-3 * np.sum(currents[:, -1] ** 2)
    return abs(source - loss - stored) / abs(source)


def test_rectifier_line_currents_and_energy(run):
    result = run(RECTIFIER, [(0, 0)], 40000)
    total = result["La"] + result["Lb"] + result["Lc"] - result["vn"] / 100e3
    imbalance = energy_imbalance(result)
    blocked = np.mean(np.abs(result["La"]) < 1e-9)
    print(f"largest sum of line currents {np.max(np.abs(total)):.3e} A, energy imbalance {imbalance:.3e}, "
          f"phase a blocked {100 * blocked:.1f}% of samples, dc link {result['Cdc'].min():.1f} "
          f"to {result['Cdc'].max():.1f} V, {result.simulation.counts['diode_events']} diode events")
    assert np.max(np.abs(total)) < 1e-9
    assert imbalance < 1e-4
    assert 0.05 < blocked < 0.95


def test_rectifier_energy_check_sees_wrong_load(run):
    result = run(RECTIFIER, [(0, 0)], 40000)
    imbalance = energy_imbalance(result, load=50.5)
    print(f"energy imbalance with a 1% wrong load {imbalance:.3e}")
    assert imbalance > 1e-3


def test_rectifier_starts_from_rest(run):
    # phase a at exactly 0 V and an empty link make both diodes of leg a equally likely at the first instant
    result = run(RECTIFIER.replace(" ic=500", ""), [(0, 0)], 5000)
    imbalance = energy_imbalance(result, initial=0.0)
    print(f"link {result['Cdc'][-1]:.1f} V after 5 ms, energy imbalance {imbalance:.3e}, "
          f"{result.simulation.counts['diode_events']} diode events")
    assert imbalance < 1e-4
    assert result["Cdc"][-1] > 400


def test_greedy_search_matches_exhaustive(run, monkeypatch):
    import hilref.simulate
    circuit = RECTIFIER.replace(" ic=500", "")
    exhaustive = run(circuit, [(0, 0)], 3000)
    monkeypatch.setattr(hilref.simulate, "EXHAUSTIVE_LEGS", 0)
    greedy = run(circuit, [(0, 0)], 3000)
    difference = max(np.max(np.abs(exhaustive[name] - greedy[name])) for name in ("La", "Lb", "Lc", "Cdc"))
    print(f"largest difference {difference:.3e}, unresolved {greedy.simulation.counts['unresolved']}")
    assert difference < 1e-9
    assert greedy.simulation.counts["unresolved"] == 0
