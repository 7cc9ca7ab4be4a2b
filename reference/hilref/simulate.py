# Ideal-switch simulation between exact events

import itertools
import math

import numpy as np
import scipy.linalg
import scipy.optimize

from .stimulus import TICKS_PER_STEP
from .topology import DESTINATIONS, TIME_UNIT, Layout, Topology, TopologyError

TICKS_PER_UNIT = TICKS_PER_STEP
EVENT_LIMIT = 200
EXHAUSTIVE_LEGS = 5
MODES = ("zero", "pos", "neg")


class SimulationError(Exception):
    pass


class Simulation:
    def __init__(self, circuit, stimulus, log=None):
        self.circuit = circuit
        self.stimulus = stimulus
        self.layout = Layout(circuit)
        self.legs = self.layout.legs
        self.machines = self.layout.machines
        self.log = log or (lambda text: None)
        self.topologies = {}
        self.transitions = {}
        self.checks = {}
        self.counts = {"gate_edges": 0, "diode_events": 0, "topologies": 0, "impulsive": 0,
                       "unresolved": 0}
        self.time = 0.0
        self.speeds = np.array([machine.params["speed"] for machine in self.machines])
        self.pole_pairs = np.array([machine.params["poles"] / 2 for machine in self.machines])
        self.scale = 1.0
        self.patterns = [0] * len(self.legs)
        self.modes = ["zero"] * len(self.legs)
        self.z = self.layout.initial()
        self.scale = max(1.0, float(np.max(np.abs(self.z), initial=0.0)))
        self.topology = None
        self.a = None
        self.set_level(stimulus.level_at(0))

    # topology bookkeeping

    def topology_for(self, key):
        topology = self.topologies.get(key)
        if topology is None:
            try:
                topology = Topology(self.layout, key)
            except TopologyError as error:
                raise SimulationError(f"t = {self.seconds():.9f} s: {error}") from None
            self.topologies[key] = topology
            self.counts["topologies"] += 1
        return topology

    def connection(self, index, pattern, mode):
        positive, negative = DESTINATIONS[self.legs[index].kind][pattern]
        if positive == "shoot":
            return ("shoot",)
        if positive == negative:
            return ("rail", positive)
        if mode == "zero":
            return ("open",)
        return ("rail", positive if mode == "pos" else negative)

    def decided(self, index, pattern=None):
        pattern = self.patterns[index] if pattern is None else pattern
        positive, negative = DESTINATIONS[self.legs[index].kind][pattern]
        return positive != negative

    def key_for(self, patterns, modes):
        return tuple(self.connection(index, patterns[index], modes[index]) for index in range(len(self.legs)))

    def rotor_speeds(self, speeds=None):
        speeds = self.speeds if speeds is None else speeds
        return self.pole_pairs * speeds

    def seconds(self):
        return self.time / TICKS_PER_UNIT * TIME_UNIT

    # conduction checks: every row must stay non-negative

    def check_rows(self, patterns, modes, key):
        signature = (key, tuple(modes), tuple(patterns))
        rows = self.checks.get(signature)
        if rows is not None:
            return rows
        layout = self.layout
        vectors, owners = [], []
        for index, leg in enumerate(self.legs):
            if not self.decided(index, patterns[index]):
                continue
            positive, negative = DESTINATIONS[leg.kind][patterns[index]]
            if modes[index] == "pos":
                vectors.append(layout.leg_current(leg, key[index]))
            elif modes[index] == "neg":
                vectors.append(-layout.leg_current(leg, key[index]))
            else:
                vectors.append(layout.voltage(leg.out, leg.rails[positive]))
                owners.append(index)
                vectors.append(layout.voltage(leg.rails[negative], leg.out))
            owners.append(index)
        rows = (np.array(vectors).reshape(len(vectors), layout.size), owners)
        self.checks[signature] = rows
        return rows

    def tolerance(self):
        return 1e-9 * self.scale

    # gate edges

    def leg_currents(self, patterns=None):
        if self.topology is None:
            # before the first topology, read the initial currents through every leg connected
            key = self.key_for(patterns, ["pos"] * len(self.legs))
            topology = self.topology_for(key)
            z = topology.zmap(self.rotor_speeds()) @ (topology.project @ self.z)
        else:
            key, z = self.topology.key, self.z
        return [float(self.layout.leg_current(leg, key[index]) @ z) for index, leg in enumerate(self.legs)]

    def set_level(self, level):
        patterns = []
        for leg in self.legs:
            pattern = 0
            for bit, gate in enumerate(leg.gates):
                if level >> gate & 1:
                    pattern |= 1 << bit
            patterns.append(pattern)
        currents = self.leg_currents(patterns)
        tolerance = self.tolerance()
        modes = list(self.modes)
        undecided = []
        for index in range(len(self.legs)):
            if not self.decided(index, patterns[index]):
                continue
            was_decided = self.topology is not None and self.decided(index)
            if currents[index] > tolerance:
                modes[index] = "pos"
            elif currents[index] < -tolerance:
                modes[index] = "neg"
            else:
                if not was_decided:
                    modes[index] = "zero"
                undecided.append(index)
        self.patterns = patterns
        self.resolve(modes, undecided)

    def resolve(self, modes, undecided, leaving=None):
        """Pick conduction modes for legs at zero current that agree with the circuit."""
        tolerance = self.tolerance()
        choices = []
        for index in undecided:
            first = modes[index]
            options = [first] + [mode for mode in MODES if mode != first]
            # the leg whose row just crossed zero may not keep the mode it crossed in
            if index == leaving:
                options = [mode for mode in options if mode != first]
            choices.append(options)

        def evaluate(trial):
            key = self.key_for(self.patterns, trial)
            topology = self.topology_for(key)
            a = topology.project @ self.z
            return self.violation(topology, key, trial, a, undecided, tolerance), (trial, topology, a)

        best, best_violation = None, math.inf
        if len(undecided) <= EXHAUSTIVE_LEGS:
            combos = sorted(itertools.product(*[range(len(options)) for options in choices]),
                            key=lambda combo: sum(c != 0 for c in combo))
            for combo in combos:
                trial = list(modes)
                for index, options, option in zip(undecided, choices, combo):
                    trial[index] = options[option]
                violation, found = evaluate(trial)
                if sum(violation.values()) < best_violation:
                    best, best_violation = found, sum(violation.values())
                if best_violation == 0.0:
                    break
        else:
            # too many legs to try every combination, so move the worst leg until none is left
            trial = list(modes)
            for index, options in zip(undecided, choices):
                trial[index] = options[0]
            violation, found = evaluate(trial)
            best, best_violation = found, sum(violation.values())
            for _ in range(4 * len(undecided)):
                if best_violation == 0.0:
                    break
                worst = max(violation, key=violation.get)
                candidates = []
                for mode in choices[undecided.index(worst)]:
                    if mode != trial[worst]:
                        attempt = list(trial)
                        attempt[worst] = mode
                        candidates.append(evaluate(attempt))
                violation, found = min(candidates, key=lambda item: sum(item[0].values()))
                trial = found[0]
                if sum(violation.values()) < best_violation:
                    best, best_violation = found, sum(violation.values())
        if best_violation > 0.0:
            self.counts["unresolved"] += 1
            self.log(f"warning: t = {self.seconds():.9f} s: no consistent conduction state, "
                     f"kept the closest (violation {best_violation:.3g})")
        self.modes, self.topology, self.a = best
        self.enter(self.topology, self.a)

    def violation(self, topology, key, modes, a, legs, tolerance):
        speeds = self.rotor_speeds()
        zmap = topology.zmap(speeds)
        z = zmap @ a
        dz = zmap @ (topology.matrix(speeds) @ a)
        total = {}
        for index in legs:
            total[index] = 0.0
            leg = self.legs[index]
            positive, negative = DESTINATIONS[leg.kind][self.patterns[index]]
            if modes[index] == "pos":
                vector = self.layout.leg_current(leg, key[index])
                pairs = [(vector @ z, vector @ dz)]
            elif modes[index] == "neg":
                vector = -self.layout.leg_current(leg, key[index])
                pairs = [(vector @ z, vector @ dz)]
            else:
                low = self.layout.voltage(leg.out, leg.rails[positive])
                high = self.layout.voltage(leg.rails[negative], leg.out)
                pairs = [(low @ z, low @ dz), (high @ z, high @ dz)]
            for value, slope in pairs:
                if value < -tolerance:
                    total[index] += -value
                elif value <= tolerance and slope < -tolerance:
                    total[index] += -slope * 1e-3 + tolerance
        return total

    def enter(self, topology, a):
        speeds = self.rotor_speeds()
        z = topology.zmap(speeds) @ a
        before = topology.E @ self.z
        after = topology.E @ z
        if np.max(np.abs(after - before), initial=0.0) > 1e-6 * (1 + np.max(np.abs(before), initial=0.0)):
            self.counts["impulsive"] += 1
            self.log(f"warning: t = {self.seconds():.9f} s: topology change with a jump in charge or flux")
        self.z = z
        self.scale = max(self.scale, float(np.max(np.abs(z), initial=0.0)))

    # integration

    def transition(self, topology, ticks):
        cache = self.transitions.setdefault(topology.key, {})
        matrix = cache.get(ticks)
        if matrix is None:
            matrix = scipy.linalg.expm(topology.M0 * (ticks / TICKS_PER_UNIT))
            cache[ticks] = matrix
        return matrix

    def torques(self, z):
        values = []
        for machine in self.machines:
            p = machine.params
            start = self.layout.machine[machine.name]
            current_a, current_b, flux_a, flux_b = z[start: start + 4]
            values.append(1.5 * p["poles"] / 2 * p["lm"] / p["lr"] * (flux_a * current_b - flux_b * current_a))
        return np.array(values)

    def acceleration(self, torque, speed):
        values = []
        for machine, t, w in zip(self.machines, torque, speed):
            p = machine.params
            values.append((t - p["kf"] * w - p["tload"]) / p["j"])
        return np.array(values)

    def flow(self, topology, a, span, speeds=None):
        """State after span (time units) and the speeds at its end and middle."""
        if not self.machines:
            ticks = span * TICKS_PER_UNIT
            if abs(ticks - round(ticks)) < 1e-9 and round(ticks) > 0:
                return self.transition(topology, int(round(ticks))) @ a, self.speeds, self.speeds
            return scipy.linalg.expm(topology.M0 * span) @ a, self.speeds, self.speeds

        # machine speed held at its midpoint value, then Simpson's rule
        start = self.speeds if speeds is None else speeds
        seconds = span * TIME_UNIT
        inertia = np.array([machine.params["j"] for machine in self.machines])
        friction = np.array([machine.params["kf"] for machine in self.machines])
        load = np.array([machine.params["tload"] for machine in self.machines])
        torque0 = self.torques(topology.zmap(self.pole_pairs * start) @ a)
        middle = start + seconds / 2 * self.acceleration(torque0, start)
        for corrected in (False, True):
            rotor = self.pole_pairs * middle
            zmap = topology.zmap(rotor)
            half = scipy.linalg.expm(topology.matrix(rotor) * (span / 2))
            a_mid = half @ a
            a_end = half @ a_mid
            torque_mid = self.torques(zmap @ a_mid)
            torque_end = self.torques(zmap @ a_end)
            end = (start + seconds / (6 * inertia) * (torque0 - friction * start + 4 * (torque_mid - friction * middle)
                                                       + torque_end - 6 * load)) / (1 + seconds * friction / (6 * inertia))
            if corrected:
                break
            f0 = self.acceleration(torque0, start)
            fm = self.acceleration(torque_mid, middle)
            fe = self.acceleration(torque_end, end)
            middle = start + seconds / 24 * (5 * f0 + 8 * fm - fe)
        return a_end, end, middle

    def advance(self, target):
        events = 0
        while self.time < target:
            span = (target - self.time) / TICKS_PER_UNIT
            topology = self.topology
            a_end, speed_end, speed_mid = self.flow(topology, self.a, span)
            rows, owners = self.check_rows(self.patterns, self.modes, topology.key)
            if not owners:
                self.finish(topology, a_end, speed_end, target)
                return

            rotor = self.pole_pairs * speed_mid
            zmap = topology.zmap(rotor)
            matrix = topology.matrix(rotor) if self.machines else topology.M0
            reduced = rows @ zmap
            tolerance = self.tolerance()
            crossing = self.first_crossing(reduced, matrix, self.a, a_end, span, tolerance)
            if crossing is None:
                self.finish(topology, a_end, speed_end, target)
                return

            when, row = crossing
            events += 1
            if events > EVENT_LIMIT:
                raise SimulationError(f"t = {self.seconds():.9f} s: more than {EVENT_LIMIT} conduction "
                                      f"events in one interval, the circuit chatters")
            a_event, speed_event, _ = self.flow(topology, self.a, when)
            self.finish(topology, a_event, speed_event, self.time + when * TICKS_PER_UNIT)
            self.counts["diode_events"] += 1
            self.conduction_event(owners[row])

    def finish(self, topology, a, speeds, time):
        self.a = a
        self.speeds = np.asarray(speeds, dtype=float)
        self.time = time
        self.z = topology.zmap(self.rotor_speeds()) @ a

    def first_crossing(self, reduced, matrix, a0, a1, span, tolerance):
        start = reduced @ a0
        end = reduced @ a1
        slope0 = reduced @ (matrix @ a0)
        slope1 = reduced @ (matrix @ a1)

        def value(row, t):
            return reduced[row] @ (scipy.linalg.expm(matrix * t) @ a0)

        def slope(row, t):
            return reduced[row] @ (matrix @ (scipy.linalg.expm(matrix * t) @ a0))

        found = []
        for row in range(len(reduced)):
            if end[row] < -tolerance:
                if start[row] <= 0.0:
                    found.append((0.0, row))
                else:
                    found.append((scipy.optimize.brentq(lambda t: value(row, t), 0.0, span, xtol=1e-13), row))
            elif slope0[row] < 0.0 < slope1[row]:
                # a dip below zero that ends above it again
                lowest = scipy.optimize.brentq(lambda t: slope(row, t), 0.0, span, xtol=1e-13)
                if value(row, lowest) < -tolerance:
                    if start[row] <= 0.0:
                        found.append((0.0, row))
                    else:
                        found.append((scipy.optimize.brentq(lambda t: value(row, t), 0.0, lowest, xtol=1e-13), row))
        if not found:
            return None
        return min(found)

    def conduction_event(self, leg_index):
        tolerance = self.tolerance()
        currents = self.leg_currents()
        undecided = [index for index in range(len(self.legs))
                     if self.decided(index) and (self.modes[index] == "zero" or abs(currents[index]) <= tolerance
                                                 or index == leg_index)]
        modes = list(self.modes)
        self.resolve(modes, undecided, leaving=leg_index)

    # run

    def run(self, steps, sample, progress=None):
        edges = [(tick, level) for tick, level in self.stimulus.edges if tick > 0]
        position = 0
        for step in range(steps):
            end = (step + 1) * TICKS_PER_STEP
            while position < len(edges) and edges[position][0] < end:
                tick, level = edges[position]
                self.advance(tick)
                self.set_level(level)
                self.counts["gate_edges"] += 1
                position += 1
            self.advance(end)
            sample(step, self)
            if progress and (step + 1) % progress[0] == 0:
                progress[1](step + 1, self)

    # traces

    def columns(self):
        names = []
        for element in self.circuit.elements.values():
            if element.kind in "LC":
                names.append(element.name)
        for machine in self.machines:
            names += [f"{machine.name}.{part}" for part in ("ialpha", "ibeta", "psialpha", "psibeta", "speed")]
        names += list(self.circuit.outputs)
        return names

    def values(self):
        layout, z = self.layout, self.z
        values = []
        for element in self.circuit.elements.values():
            if element.kind == "L":
                values.append(z[layout.inductor[element.name]])
            elif element.kind == "C":
                values.append(layout.voltage(*element.nodes) @ z)
        for machine, speed in zip(self.machines, self.speeds):
            start = layout.machine[machine.name]
            values += list(z[start: start + 4]) + [speed]
        for output in self.circuit.outputs.values():
            if output.kind == "i":
                values.append(z[layout.inductor[output.args[0]]])
            else:
                values.append(layout.voltage(*output.args) @ z)
        return values
