import math

import numpy as np
import scipy.integrate

MACHINE = """induction machine on a stiff three-phase supply
Va pa 0 sin 100 50 0
Vb pb 0 sin 100 50 -120
Vc pc 0 sin 100 50 120
Xa halfbridge ma pa 0 gates=0,1
Xb halfbridge mb pb 0 gates=2,3
Xc halfbridge mc pc 0 gates=4,5
M1 ma mb mc induction rs=0.5 rr=0.4 ls=50m lr=50m lm=48m poles={poles} j=0.02 kf=0.002 tload=2 speed=10
.end
"""

HIGH_SIDES_ON = [(0, 0b010101)]
PARAMS = dict(rs=0.5, rr=0.4, ls=50e-3, lr=50e-3, lm=48e-3, poles=4, j=0.02, kf=0.002, tload=2.0, speed=10.0)


def stator_rotor_currents(time, params):
    """The same machine written with stator and rotor currents as states."""
    p = params
    inductance = np.array([[p["ls"], 0, p["lm"], 0], [0, p["ls"], 0, p["lm"]],
                           [p["lm"], 0, p["lr"], 0], [0, p["lm"], 0, p["lr"]]])
    pairs = p["poles"] / 2

    def derivative(t, y):
        stator = y[0:2]
        rotor = y[2:4]
        speed = y[4]
        phases = 100 * np.sin(2 * math.pi * 50 * t - np.array([0, 2, 4]) * math.pi / 3)
        alpha = (2 * phases[0] - phases[1] - phases[2]) / 3
        beta = (phases[1] - phases[2]) / math.sqrt(3)
        flux = p["lr"] * rotor + p["lm"] * stator
        electrical = pairs * speed
        right = np.array([alpha - p["rs"] * stator[0], beta - p["rs"] * stator[1],
                          -p["rr"] * rotor[0] - electrical * flux[1],
                          -p["rr"] * rotor[1] + electrical * flux[0]])
        currents = np.linalg.solve(inductance, right)
        torque = 1.5 * pairs * p["lm"] * (rotor[0] * stator[1] - rotor[1] * stator[0])
        return np.concatenate([currents, [(torque - p["kf"] * speed - p["tload"]) / p["j"]]])

    solution = scipy.integrate.solve_ivp(derivative, (0, time[-1]), [0, 0, 0, 0, p["speed"]],
                                         method="DOP853", t_eval=time, rtol=1e-11, atol=1e-12)
    stator = solution.y[0:2]
    rotor = solution.y[2:4]
    flux = p["lr"] * rotor + p["lm"] * stator
    return {"M1.ialpha": stator[0], "M1.ibeta": stator[1], "M1.psialpha": flux[0], "M1.psibeta": flux[1],
            "M1.speed": solution.y[4]}


def largest_relative_error(result, expected):
    errors = {}
    for name, values in expected.items():
        errors[name] = np.max(np.abs(result[name] - values)) / np.max(np.abs(values))
        print(f"{name}: relative error {errors[name]:.3e}, peak {np.max(np.abs(values)):.4g}")
    return max(errors.values())


def test_machine_matches_current_formulation(run):
    result = run(MACHINE.format(poles=4), HIGH_SIDES_ON, 10000)
    assert largest_relative_error(result, stator_rotor_currents(result.time, PARAMS)) < 1e-6


def test_machine_check_sees_wrong_pole_count(run):
    result = run(MACHINE.format(poles=2), HIGH_SIDES_ON, 10000)
    assert largest_relative_error(result, stator_rotor_currents(result.time, PARAMS)) > 1e-2


DRIVE = """inverter-fed machine with dead time
Vdc s 0 dc 300
Ldc s p 1m
Rdc p n 100
Cdc p n 200u ic=300
Rcm n 0 1meg
Xu halfbridge u p n gates=0,1
Xv halfbridge v p n gates=2,3
Xw halfbridge w p n gates=4,5
M1 u v w induction rs=0.5 rr=0.4 ls=10m lr=10m lm=9.5m poles=4 j=0.02 kf=0.002 tload=2 speed=10
.output vn v(n)
.end
"""

MACHINE_PARAMS = dict(PARAMS, ls=10e-3, lr=10e-3, lm=9.5e-3)


def drive_edges(duration, modulation=0.05, dead_ticks=300):
    import pwm
    ticks = np.arange(int(duration * 150e6))
    levels = np.zeros(len(ticks), dtype=np.int64)
    for leg in range(3):
        reference = modulation * np.sin(2 * math.pi * 50 * ticks * pwm.TICK - 2 * math.pi * leg / 3)
        levels |= pwm.halfbridge(ticks, reference, 10e3, dead_ticks, 2 * leg, 2 * leg + 1)
    return pwm.edges(levels)


def drive_energy_imbalance(result, load_torque=2.0):
    """Source energy against stored, dissipated and mechanical energy, relative to the energy moved."""
    p = MACHINE_PARAMS
    time = np.concatenate([[0.0], result.time])

    def series(name, initial):
        return np.concatenate([[initial], result[name]])

    link = series("Ldc", 0.0)
    voltage = series("Cdc", 300.0)
    neutral = series("vn", 0.0)
    stator = np.array([series("M1.ialpha", 0.0), series("M1.ibeta", 0.0)])
    flux = np.array([series("M1.psialpha", 0.0), series("M1.psibeta", 0.0)])
    speed = series("M1.speed", p["speed"])
    rotor = (flux - p["lm"] * stator) / p["lr"]
    torque = 1.5 * p["poles"] / 2 * p["lm"] * (rotor[0] * stator[1] - rotor[1] * stator[0])
    magnetic = 0.75 * (p["ls"] * np.sum(stator ** 2, axis=0) + 2 * p["lm"] * np.sum(stator * rotor, axis=0)
                       + p["lr"] * np.sum(rotor ** 2, axis=0))
    stored = 0.5 * 1e-3 * link ** 2 + 0.5 * 200e-6 * voltage ** 2 + magnetic + 0.5 * p["j"] * speed ** 2
    loss = (voltage ** 2 / 100 + neutral ** 2 / 1e6 + 1.5 * p["rs"] * np.sum(stator ** 2, axis=0)
            + 1.5 * p["rr"] * np.sum(rotor ** 2, axis=0) + p["kf"] * speed ** 2 + load_torque * speed)
    source = np.trapezoid(300 * link, time)
    dissipated = np.trapezoid(loss, time)
    balance = source - dissipated - (stored[-1] - stored[0])
    return abs(balance) / (np.trapezoid(np.abs(300 * link), time) + dissipated)


def test_drive_with_blocked_phases_keeps_energy(run):
    result = run(DRIVE, drive_edges(0.01), 10000)
    imbalance = drive_energy_imbalance(result)
    print(f"energy imbalance {imbalance:.3e}, {result.simulation.counts['diode_events']} conduction events, "
          f"{result.simulation.counts['topologies']} topologies")
    assert result.simulation.counts["diode_events"] > 20
    assert imbalance < 1e-4


def test_drive_energy_check_sees_wrong_load(run):
    result = run(DRIVE, drive_edges(0.01), 10000)
    imbalance = drive_energy_imbalance(result, load_torque=2.1)
    print(f"energy imbalance with a 5% wrong load torque {imbalance:.3e}")
    assert imbalance > 1e-3
