# Circuit equations per topology

import math

import numpy as np
import scipy.linalg

from .netlist import GROUND

TIME_UNIT = 1e-6
# A mode is finite when its eigenvalue is at most this many per time unit.
# The fastest physical mode of the test circuits is about 150 per us, and an
# infinite mode that rounding leaves with a tiny beta has shown at 3e8 per us
# (all diodes of the rectifier open, SciPy 1.17.1), so the limit sits four
# decades from each.
FINITE_LIMIT = 1e6

# destinations (positive current, negative current) of every pattern
HALFBRIDGE = {0: ("n", "p"), 1: ("p", "p"), 2: ("n", "n"), 3: ("shoot", "shoot")}
BOOST = {0: ("n", "p"), 1: ("n", "n")}
DIODE = {0: ("n", "p")}

# NPC leg devices as (from, to, gate bit): switches conduct forward only when
# gated, diodes always. Nodes a and b are the middles of the upper and lower
# switch pairs, and the clamp diodes run from o to a and from b to o.
NPC_DEVICES = [("p", "a", 0), ("a", "out", 1), ("out", "b", 2), ("b", "n", 3),
               ("a", "p", None), ("out", "a", None), ("b", "out", None), ("n", "b", None),
               ("o", "a", None), ("b", "o", None)]
RAIL_ORDER = ("p", "o", "n")


def npc_reach(pattern, start):
    edges = [(first, second) for first, second, bit in NPC_DEVICES if bit is None or pattern >> bit & 1]
    found, frontier = {start}, [start]
    while frontier:
        node = frontier.pop()
        for first, second in edges:
            if first == node and second not in found:
                found.add(second)
                if second not in RAIL_ORDER:
                    frontier.append(second)
    return found


def npc_destinations(pattern):
    """Destinations of one pattern, found by tracing forward paths through the devices."""
    for high, rail in enumerate(RAIL_ORDER):
        if any(lower in npc_reach(pattern, rail) for lower in RAIL_ORDER[high + 1:]):
            return ("shoot", "shoot")

    # Positive current takes the highest rail that reaches the output, negative
    # current the lowest rail that the output reaches.
    sources = [rail for rail in RAIL_ORDER if "out" in npc_reach(pattern, rail)]
    sinks = [rail for rail in RAIL_ORDER if rail in npc_reach(pattern, "out")]
    return (sources[0], sinks[-1])


NPC = {pattern: npc_destinations(pattern) for pattern in range(16)}
DESTINATIONS = {"halfbridge": HALFBRIDGE, "boost": BOOST, "diode": DIODE, "npc": NPC}

CLARKE = np.array([[1.0, 0.0], [-0.5, math.sqrt(3) / 2], [-0.5, -math.sqrt(3) / 2]])


class TopologyError(Exception):
    pass


class Layout:
    """Fixed ordering of the unknowns, shared by every topology."""

    def __init__(self, circuit):
        self.circuit = circuit
        self.nodes = [node for node in circuit.nodes() if node != GROUND]
        self.node_index = {node: index for index, node in enumerate(self.nodes)}
        size = len(self.nodes)

        def allocate(count):
            nonlocal size
            start = size
            size += count
            return start

        elements = circuit.elements.values()
        self.inductor = {e.name: allocate(1) for e in elements if e.kind == "L"}
        self.vsource = {e.name: allocate(1) for e in elements if e.kind == "V"}
        self.leg = {name: allocate(1) for name in circuit.legs}
        self.machine = {name: allocate(4) for name in circuit.machines}
        self.generator = {}
        for element in elements:
            if element.kind in "VI":
                self.generator[element.name] = allocate(2 if element.source == "sin" else 1)
        self.size = size
        self.legs = list(circuit.legs.values())
        self.machines = list(circuit.machines.values())

    def node(self, name):
        vector = np.zeros(self.size)
        if name != GROUND:
            vector[self.node_index[name]] = 1.0
        return vector

    def voltage(self, first, second=GROUND):
        return self.node(first) - self.node(second)

    def unit(self, index):
        vector = np.zeros(self.size)
        vector[index] = 1.0
        return vector

    def leg_current(self, leg, connection):
        if connection[0] == "rail":
            return self.unit(self.leg[leg.name])
        if connection[0] == "shoot":
            conductance = 2.0 / self.circuit.shoot_through
            return conductance * (self.node(leg.rails["p"]) + self.node(leg.rails["n"]) - 2 * self.node(leg.out))
        return np.zeros(self.size)

    def initial(self):
        z = np.zeros(self.size)
        circuit = self.circuit
        for element in circuit.elements.values():
            if element.kind == "L":
                z[self.inductor[element.name]] = element.ic
            elif element.kind in "VI":
                start = self.generator[element.name]
                if element.source == "sin":
                    phase = math.radians(element.params["phase"])
                    z[start] = element.params["amplitude"] * math.sin(phase)
                    z[start + 1] = element.params["amplitude"] * math.cos(phase)
                else:
                    z[start] = element.value

        # node voltages that give every capacitor its initial voltage
        capacitors = [e for e in circuit.elements.values() if e.kind == "C"]
        if capacitors and self.nodes:
            rows = np.array([self.voltage(*e.nodes)[: len(self.nodes)] for e in capacitors])
            target = np.array([e.ic for e in capacitors])
            solution = np.linalg.lstsq(rows, target, rcond=None)[0]
            if np.max(np.abs(rows @ solution - target), initial=0.0) > 1e-9 * (1 + np.max(np.abs(target))):
                raise TopologyError("initial capacitor voltages contradict each other around a loop")
            z[: len(self.nodes)] = solution
        return z


def islands(layout, key):
    """Groups of nodes whose potential nothing ties to ground in this topology."""
    circuit = layout.circuit
    parent = {node: node for node in layout.nodes + [GROUND]}

    def find(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    def join(first, second):
        parent[find(first)] = find(second)

    for element in circuit.elements.values():
        if element.kind != "I":
            join(*element.nodes)
    for leg, connection in zip(layout.legs, key):
        if connection[0] == "rail":
            join(leg.out, leg.rails[connection[1]])
        elif connection[0] == "shoot":
            join(leg.out, leg.rails["p"])
            join(leg.out, leg.rails["n"])
    for machine in layout.machines:
        join(machine.nodes[0], machine.nodes[1])
        join(machine.nodes[1], machine.nodes[2])

    groups = {}
    ground = find(GROUND)
    for node in layout.nodes:
        root = find(node)
        if root != ground:
            groups.setdefault(root, []).append(node)
    for element in circuit.elements.values():
        if element.kind == "I" and find(element.nodes[0]) != find(element.nodes[1]):
            for node in element.nodes:
                if node != GROUND and find(node) in groups:
                    raise TopologyError(f"current source {element.name} drives a floating group of nodes "
                                        f"({', '.join(groups[find(node)])})")
    return list(groups.values())


class Topology:
    """Reduced state-space model of one set of switch connections."""

    def __init__(self, layout, key):
        self.layout = layout
        self.key = key
        self.floating = islands(layout, key)
        E, A, self.speed_terms = self.equations()
        self.reduce(E, A)

    def equations(self):
        layout, circuit = self.layout, self.layout.circuit
        n = layout.size
        E = np.zeros((n, n))
        A = np.zeros((n, n))
        index = layout.node_index

        def stamp_between(matrix, first, second, value):
            for node, sign in ((first, 1.0), (second, -1.0)):
                if node == GROUND:
                    continue
                for other, other_sign in ((first, 1.0), (second, -1.0)):
                    if other != GROUND:
                        matrix[index[node], index[other]] += sign * other_sign * value

        def stamp_conductance(first, second, conductance):
            stamp_between(A, first, second, -conductance)

        def stamp_current(node, column, weight):
            # current leaving the node through the branch
            if node != GROUND:
                A[index[node], column] -= weight

        def stamp_voltage(row, node, weight):
            if node != GROUND:
                A[row, index[node]] += weight

        # passive elements and sources
        for element in circuit.elements.values():
            first, second = element.nodes
            if element.kind == "R":
                stamp_conductance(first, second, 1.0 / element.value)
            elif element.kind == "C":
                stamp_between(E, first, second, element.value)
            elif element.kind == "L":
                column = layout.inductor[element.name]
                stamp_current(first, column, 1.0)
                stamp_current(second, column, -1.0)
                E[column, column] = element.value
                stamp_voltage(column, first, 1.0)
                stamp_voltage(column, second, -1.0)
            elif element.kind == "V":
                column = layout.vsource[element.name]
                stamp_current(first, column, 1.0)
                stamp_current(second, column, -1.0)
                stamp_voltage(column, first, 1.0)
                stamp_voltage(column, second, -1.0)
                A[column, layout.generator[element.name]] = -1.0
            elif element.kind == "I":
                column = layout.generator[element.name]
                stamp_current(first, column, 1.0)
                stamp_current(second, column, -1.0)

        # sources as autonomous generators
        for element in circuit.elements.values():
            if element.kind not in "VI":
                continue
            start = layout.generator[element.name]
            E[start, start] = 1.0
            if element.source == "sin":
                E[start + 1, start + 1] = 1.0
                rate = 2 * math.pi * element.params["frequency"]
                A[start, start + 1] = rate
                A[start + 1, start] = -rate

        # switch legs
        for leg, connection in zip(layout.legs, self.key):
            column = layout.leg[leg.name]
            if connection[0] == "rail":
                rail = leg.rails[connection[1]]
                stamp_current(rail, column, 1.0)
                stamp_current(leg.out, column, -1.0)
                stamp_voltage(column, leg.out, 1.0)
                stamp_voltage(column, rail, -1.0)
            else:
                A[column, column] = 1.0
                if connection[0] == "shoot":
                    half = circuit.shoot_through / 2
                    stamp_conductance(leg.rails["p"], leg.out, 1.0 / half)
                    stamp_conductance(leg.out, leg.rails["n"], 1.0 / half)

        # give each floating group a zero mean potential, the limit of equal leakage to ground
        for group in self.floating:
            row = index[group[0]]
            E[row, :] = 0.0
            A[row, :] = 0.0
            for node in group:
                A[row, index[node]] = 1.0 / len(group)

        # induction machines in the stationary frame
        speed_terms = []
        for machine in layout.machines:
            p = machine.params
            start = layout.machine[machine.name]
            current = [start, start + 1]
            flux = [start + 2, start + 3]
            sigma_ls = p["ls"] - p["lm"] ** 2 / p["lr"]
            coupling = p["lm"] / p["lr"]
            for row in range(2):
                E[current[row], current[row]] = sigma_ls
                E[current[row], flux[row]] = coupling
                A[current[row], current[row]] = -p["rs"]
                for terminal, node in enumerate(machine.nodes):
                    stamp_voltage(current[row], node, 2.0 / 3.0 * CLARKE[terminal, row])
                    stamp_current(node, current[row], CLARKE[terminal, row])
                E[flux[row], flux[row]] = 1.0
                A[flux[row], flux[row]] = -p["rr"] / p["lr"]
                A[flux[row], current[row]] = p["rr"] * p["lm"] / p["lr"]
            rotation = np.zeros((n, n))
            rotation[flux[0], flux[1]] = -1.0
            rotation[flux[1], flux[0]] = 1.0
            speed_terms.append(rotation)

        return E / TIME_UNIT, A, speed_terms

    def reduce(self, E, A):
        n = self.layout.size

        def finite(alpha, beta):
            return np.abs(alpha) <= FINITE_LIMIT * np.abs(beta)

        def infinite(alpha, beta):
            return ~finite(alpha, beta)

        try:
            AA, BB, alpha, beta, Q, Z = scipy.linalg.ordqz(A, E, sort=finite, output="real")
            AI, BI, alpha_i, beta_i, QI, ZI = scipy.linalg.ordqz(A, E, sort=infinite, output="real")
        except (ValueError, np.linalg.LinAlgError) as error:
            raise TopologyError(f"topology {self.describe()}: {error}") from None

        for shift in (0.37 + 1.1j, -2.3 + 0.4j):
            values = np.linalg.svd(shift * E - A, compute_uv=False)
            if values[-1] > 1e-13 * values[0]:
                break
        else:
            raise TopologyError(f"topology {self.describe()}: the circuit equations are singular "
                                f"(a node or loop is undetermined)")
        k = int(np.sum(finite(np.abs(alpha), np.abs(beta))))
        if int(np.sum(infinite(np.abs(alpha_i), np.abs(beta_i)))) != n - k:
            raise TopologyError(f"topology {self.describe()}: finite and infinite modes do not separate")

        V, W = Z[:, :k], ZI[:, : n - k]
        self.M0 = np.linalg.solve(BB[:k, :k], AA[:k, :k])
        basis = np.hstack([V, W])
        if np.linalg.cond(basis) > 1e10:
            raise TopologyError(f"topology {self.describe()}: deflating subspaces are nearly dependent")
        self.project = np.linalg.inv(basis)[:k]
        self.V = V
        self.E = E

        # speed-dependent rotor terms enter as an input to the rotor rows
        self.M1 = []
        self.Vw = []
        if self.speed_terms:
            left = np.linalg.inv(np.hstack([Q[:, :k], QI[:, : n - k]]))
            A22, B22 = AI[: n - k, : n - k], BI[: n - k, : n - k]
            for term in self.speed_terms:
                if np.max(np.abs(term @ W), initial=0.0) > 1e-9:
                    raise TopologyError(f"topology {self.describe()}: rotor flux is not a free state")
                self.M1.append(np.linalg.solve(BB[:k, :k], left[:k] @ term @ V))
                fast = np.linalg.solve(A22, left[k:] @ term @ V) if n > k else np.zeros((0, k))
                if n > k and np.max(np.abs(np.linalg.solve(A22, B22) @ fast), initial=0.0) > 1e-9 * (1 + np.max(np.abs(fast))):
                    raise TopologyError(f"topology {self.describe()}: speed term drives a derivative chain")
                self.Vw.append(-W @ fast)

    def describe(self):
        parts = []
        for leg, connection in zip(self.layout.legs, self.key):
            parts.append(f"{leg.name}:{'-'.join(connection)}")
        return " ".join(parts) or "(no legs)"

    def matrix(self, rotor_speeds):
        M = self.M0
        for speed, term in zip(rotor_speeds, self.M1):
            M = M + speed * term
        return M

    def zmap(self, rotor_speeds):
        V = self.V
        for speed, term in zip(rotor_speeds, self.Vw):
            V = V + speed * term
        return V
