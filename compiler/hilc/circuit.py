# Switch-function state space

import math
from dataclasses import dataclass, field

import numpy as np

from .errors import CompileError

MAX_STATES = 16
MAX_SLOTS = 16
MAX_TESTS = 12
MAX_OUTPUTS = 12
MAX_GROUPS = 16
DESTINATIONS = {"p": 0, "o": 1, "n": 2, "st": 3}
DESTINATION_NAMES = {0: "p", 1: "o", 2: "n", 3: "shoot-through"}
SQRT3 = math.sqrt(3.0)


@dataclass
class State:
    name: str
    kind: str
    unit: str
    element: str
    fullscale: float = None
    given: bool = False


@dataclass
class Input:
    name: str
    kind: str
    unit: str
    value: float = 0.0
    source: object = None
    fullscale: float = None


@dataclass
class Slot:
    leg: str
    group: int
    destination: int
    signal: tuple
    shoot_through: bool


@dataclass
class Row:
    name: str
    kind: str
    unit: str
    expression: str
    fullscale: float = None
    given: bool = False
    leg: str = ""


@dataclass
class Leg:
    element: object
    partition: str
    group: int = -1
    reference: str = ""
    current: dict = field(default_factory=dict)
    shoot_through_dropped: bool = False


@dataclass
class Branch:
    kind: str
    n1: str
    n2: str
    value: object
    owner: str


@dataclass
class Partition:
    name: str
    elements: list
    states: list = field(default_factory=list)
    inputs: list = field(default_factory=list)
    slots: list = field(default_factory=list)
    tests: list = field(default_factory=list)
    outputs: list = field(default_factory=list)
    legs: list = field(default_factory=list)
    machine: object = None
    warnings: list = field(default_factory=list)
    A: np.ndarray = None
    B: np.ndarray = None
    test_matrix: np.ndarray = None
    output_matrix: np.ndarray = None

    def state_index(self, name):
        return next(i for i, state in enumerate(self.states) if state.name == name)

    def input_index(self, name):
        return next(i for i, item in enumerate(self.inputs) if item.name == name)

    def output_index(self, name):
        return next(i for i, row in enumerate(self.outputs) if row.name == name)


def add(expression, key, coefficient):
    if coefficient != 0.0:
        expression[key] = expression.get(key, 0.0) + coefficient


def combine(*terms):
    result = {}
    for scale, expression in terms:
        for key, value in expression.items():
            add(result, key, scale * value)
    return {key: value for key, value in result.items() if value != 0.0}


class Builder:
    def __init__(self, netlist, fold=frozenset()):
        self.netlist = netlist
        self.path = netlist.path
        self.fold = set(fold)

    def fail(self, message, line=None):
        raise CompileError(message, self.path, line)

    # partition membership

    def assign(self):
        netlist = self.netlist
        owner = {}
        if not netlist.partitions:
            owner = {name: "A" for name in netlist.elements}
        else:
            for part, names in netlist.partitions.items():
                for name, line in names:
                    if name not in netlist.elements:
                        self.fail(f".partition {part}: no element named {name}", line)
                    if name in owner:
                        self.fail(f".partition: {name} is already in partition {owner[name]}", line)
                    owner[name] = part
            for name, element in netlist.elements.items():
                if name not in owner:
                    self.fail(f"{name} is in no partition", element.line)
        self.owner = owner
        machines = [e for e in netlist.elements.values() if e.kind == "M"]
        if len(machines) > 1:
            self.fail("only one machine is supported, because the machine unit models one", machines[1].line)
        for name, (value, line) in netlist.fullscales.items():
            if name in netlist.elements:
                if netlist.elements[name].kind not in "LC":
                    self.fail(f".fullscale: {name} is not a state (an inductor or capacitor)", line)
            elif not any(name in (f"{m.name}.i", f"{m.name}.psi", f"{m.name}.speed") for m in machines):
                self.fail(f".fullscale: no state named {name} (an output takes fs= on its .output line)", line)

    def nodes_of(self, part):
        nodes = set()
        for name, element in self.netlist.elements.items():
            if self.owner[name] == part:
                nodes.update(element.nodes)
        return nodes

    def couplings(self):
        netlist = self.netlist
        seen = set()
        self.coupled = []
        touched = {part: self.nodes_of(part) for part in "AB"}
        for name, line in netlist.couples:
            if name in seen:
                self.fail(f".couple: {name} coupled twice", line)
            seen.add(name)
            element = netlist.elements.get(name)
            if element is None:
                self.fail(f".couple: no element named {name}", line)
            if element.kind not in "LC":
                self.fail(f".couple: {name} is not a state, only capacitors and inductors can couple", line)
            owner = self.owner[name]
            other = "B" if owner == "A" else "A"
            shared = [n for n in element.nodes if n in touched[other]]
            if not shared:
                self.fail(f".couple: partition {other} touches no node of {name}", line)
            if element.kind == "L":
                if len(shared) != 1 or "0" in element.nodes:
                    self.fail(f".couple: partition {other} must touch exactly one node of {name}, and not ground", line)
                if "0" not in touched["A"] or "0" not in touched["B"]:
                    self.fail(f".couple: coupling inductor {name} needs ground in both partitions for the return current", line)
            self.coupled.append((element, owner, other, shared))
        covered = set()
        for element, owner, other, shared in self.coupled:
            if element.kind == "C":
                covered.update(element.nodes)
            else:
                covered.update(shared)
                covered.add("0")
        for node in sorted(touched["A"] & touched["B"]):
            if node not in covered:
                users = [n for n, e in netlist.elements.items() if node in e.nodes]
                line = min(netlist.elements[n].line for n in users)
                self.fail(f"node {node} is used by both partitions ({', '.join(users)}) but is no terminal of a coupled element", line)

    # groups

    def allocate_groups(self):
        legs = {"A": [], "B": []}
        for name, element in self.netlist.elements.items():
            if element.kind == "X":
                legs[self.owner[name]].append(element)
        for part in "AB":
            by_gate = {}
            for element in legs[part]:
                for gate in element.gates:
                    if gate in by_gate:
                        self.fail(f"{element.name}: gate {gate} is already used by {by_gate[gate]}", element.line)
                    by_gate[gate] = element.name
        gate_owner = {}
        for part in "AB":
            for element in legs[part]:
                for gate in element.gates:
                    key = tuple(element.gates)
                    if gate in gate_owner and gate_owner[gate][0] != key:
                        self.fail(f"{element.name}: gate {gate} is used by {gate_owner[gate][1]} with other gates; legs in the two partitions may share gates only as identical lists", element.line)
                    gate_owner[gate] = (key, element.name)
        groups = []
        assignment = {}
        for element in legs["A"]:
            assignment[element.name] = len(groups)
            groups.append({"gates": list(element.gates), "legs": [("A", element.name)], "kind": element.leg})
        free_gateless = [i for i, g in enumerate(groups) if not g["gates"]]
        for element in legs["B"]:
            match = None
            if element.gates:
                match = next((i for i, g in enumerate(groups) if g["gates"] == element.gates and all(p == "A" for p, _ in g["legs"])), None)
            elif free_gateless:
                match = free_gateless.pop(0)
            if match is None:
                match = len(groups)
                groups.append({"gates": list(element.gates), "legs": [], "kind": element.leg})
            elif groups[match]["kind"] != element.leg:
                self.fail(f"{element.name}: shares gates with {groups[match]['legs'][0][1]}, a leg of another kind", element.line)
            groups[match]["legs"].append(("B", element.name))
            assignment[element.name] = match
        if len(groups) > MAX_GROUPS:
            line = self.netlist.elements[next(n for n, g in assignment.items() if g == MAX_GROUPS)].line
            self.fail(f"{len(groups)} switch groups needed, the gate unit has {MAX_GROUPS}", line)
        self.groups = groups
        self.group_of = assignment

    # one partition

    def build(self, part, export_rows):
        netlist = self.netlist
        elements = [e for n, e in netlist.elements.items() if self.owner[n] == part]
        partition = Partition(part, elements)
        self.partition = partition
        branches = []

        # states
        for element in elements:
            if element.kind == "L":
                partition.states.append(State(element.name, "inductor", "A", element.name))
            elif element.kind == "C":
                partition.states.append(State(element.name, "capacitor", "V", element.name))
        machine = next((e for e in elements if e.kind == "M"), None)
        if machine is not None:
            for suffix, unit in (("ialpha", "A"), ("ibeta", "A"), ("psialpha", "Wb"), ("psibeta", "Wb")):
                partition.states.append(State(f"{machine.name}.{suffix}", "machine", unit, machine.name))
            partition.machine = machine
        frequencies = sorted({e.frequency for e in elements if e.kind == "V" and e.mode == "sin"})
        for frequency in frequencies:
            tag = f"osc{frequency:g}"
            partition.states.append(State(f"{tag}.sin", "oscillator", "1", tag))
            partition.states.append(State(f"{tag}.vers", "oscillator", "1", tag))
        if len(partition.states) > MAX_STATES:
            extra = [s for s in partition.states][MAX_STATES]
            line = netlist.elements[extra.element].line if extra.element in netlist.elements else None
            self.fail(f"partition {part} has {len(partition.states)} states, at most {MAX_STATES} fit", line)

        # inputs
        for element, owner, other, shared in self.coupled:
            if other == part:
                if element.kind == "C":
                    partition.inputs.append(Input(f"{element.name}.v", "couple", "V", source=(owner, f"{element.name}.v")))
                else:
                    partition.inputs.append(Input(f"{element.name}.i", "couple", "A", source=(owner, f"{element.name}.i")))
            elif owner == part:
                if element.kind == "C":
                    partition.inputs.append(Input(f"{element.name}.i", "couple", "A", source=(other, f"{element.name}.i")))
                else:
                    partition.inputs.append(Input(f"{element.name}.v", "couple", "V", source=(other, f"{element.name}.v")))
        if machine is not None:
            partition.inputs.append(Input(f"{machine.name}.w_psibeta", "machine", "Wb rad/s", source=0))
            partition.inputs.append(Input(f"{machine.name}.w_psialpha", "machine", "Wb rad/s", source=1))
        for element in elements:
            if element.kind in "VI" and element.mode == "dc" and element.name not in self.fold:
                partition.inputs.append(Input(element.name, "host", "V" if element.kind == "V" else "A", value=element.value))
        if frequencies:
            partition.inputs.append(Input("one", "host", "1", value=1.0))

        def host(element):
            if element.name in self.fold:
                return {("c", "1"): element.value}
            return {("u", element.name): 1.0}

        # voltage-defined branches
        voltage = []
        for element in elements:
            if element.kind == "C":
                voltage.append(Branch("V", element.nodes[0], element.nodes[1], {("x", element.name): 1.0}, element.name))
            elif element.kind == "V" and element.mode == "dc":
                voltage.append(Branch("V", element.nodes[0], element.nodes[1], host(element), element.name))
            elif element.kind == "V":
                tag = f"osc{element.frequency:g}"
                phase = math.radians(element.phase)
                expression = {}
                add(expression, ("x", f"{tag}.sin"), element.value * math.cos(phase))
                add(expression, ("x", f"{tag}.vers"), -element.value * math.sin(phase))
                add(expression, ("u", "one"), element.value * math.sin(phase))
                voltage.append(Branch("V", element.nodes[0], element.nodes[1], expression, element.name))
        current = []
        for element, owner, other, shared in self.coupled:
            if other == part and element.kind == "C":
                voltage.append(Branch("V", element.nodes[0], element.nodes[1], {("u", f"{element.name}.v"): 1.0}, element.name))
            elif owner == part and element.kind == "C":
                current.append(Branch("I", element.nodes[0], element.nodes[1], {("u", f"{element.name}.i"): 1.0}, element.name))
            elif other == part:
                sign = 1.0 if shared[0] == element.nodes[1] else -1.0
                current.append(Branch("I", "0", shared[0], {("u", f"{element.name}.i"): sign}, element.name))
            else:
                voltage.append(Branch("V", shared[0], "0", {("u", f"{element.name}.v"): 1.0}, element.name))
        self.check_voltage_loops(voltage)

        # legs
        attached = {}
        for element in elements:
            for node in element.nodes:
                attached.setdefault(node, []).append(element)
        for element, owner, other, shared in self.coupled:
            if other == part:
                for node in element.nodes:
                    if node in attached or element.kind == "C":
                        attached.setdefault(node, []).append(element)
        legs = [e for e in elements if e.kind == "X"]
        if len(legs) > MAX_TESTS:
            self.fail(f"partition {part} has {len(legs)} legs, each needs a test row and at most {MAX_TESTS} fit", legs[MAX_TESTS].line)
        slot_terms, slot_effects = [], []
        for element in legs:
            leg = Leg(element, part, self.group_of[element.name])
            out = element.nodes[0]
            others = [e for e in attached.get(out, []) if e is not element]
            leg.current = self.leg_current(element, out, others)
            terms, effects = self.place_leg(leg, voltage)
            slot_terms.extend(terms)
            slot_effects.extend(effects)
            partition.legs.append(leg)

        # slot list, shoot-through last
        keys = []
        for shoot in (False, True):
            for leg_name, destination, signal, is_shoot in slot_terms:
                key = (leg_name, destination, signal)
                if is_shoot == shoot and key not in keys:
                    keys.append(key)
        leg_by_name = {leg.element.name: leg for leg in partition.legs}
        partition.slots = [Slot(name, leg_by_name[name].group, destination, signal, destination == 3)
                           for name, destination, signal in keys]

        # leg sources
        for leg in partition.legs:
            name = leg.element.name
            value = {}
            rails = {}
            for (leg_name, destination, signal, _), (vterm, rterms) in zip(slot_terms, slot_effects):
                if leg_name != name:
                    continue
                index = keys.index((leg_name, destination, signal))
                add(value, ("p", index), vterm)
                for rail, coefficient in rterms.items():
                    add(rails.setdefault(rail, {}), ("p", index), coefficient)
            voltage.append(Branch("V", leg.element.nodes[0], leg.reference, value, name))
            for rail, expression in rails.items():
                current.append(Branch("I", rail, leg.reference, expression, name))

        # passive and machine branches
        resistive = []
        for element in elements:
            if element.kind == "R":
                resistive.append(Branch("R", element.nodes[0], element.nodes[1], element.value, element.name))
            elif element.kind == "L":
                current.append(Branch("I", element.nodes[0], element.nodes[1], {("x", element.name): 1.0}, element.name))
            elif element.kind == "I":
                current.append(Branch("I", element.nodes[0], element.nodes[1], host(element), element.name))
            elif element.kind == "M":
                a, b, c = element.nodes
                current.append(Branch("I", a, c, {("x", f"{element.name}.ialpha"): 1.0}, element.name))
                current.append(Branch("I", b, c, {("x", f"{element.name}.ialpha"): -0.5, ("x", f"{element.name}.ibeta"): SQRT3 / 2}, element.name))

        # floating parts get a pin
        pins = self.pin_floating(voltage, current, resistive, partition)
        voltage.extend(pins)
        self.check_cut_sets(voltage, current, resistive)

        # solve the network
        self.solve(partition, voltage, current, resistive, export_rows)
        return partition

    def check_voltage_loops(self, voltage):
        tree = []
        for branch in voltage:
            path = self.tree_path(tree, branch.n1, branch.n2)
            if path is not None:
                loop = [b.owner for b in path] + [branch.owner]
                line = self.netlist.elements[branch.owner].line
                self.fail(f"loop of capacitors and voltage sources through {', '.join(dict.fromkeys(loop))}; its states would not be independent", line)
            tree.append(branch)

    @staticmethod
    def tree_path(tree, start, goal):
        if start == goal:
            return []
        previous = {start: None}
        frontier = [start]
        while frontier:
            node = frontier.pop()
            for branch in tree:
                for a, b in ((branch.n1, branch.n2), (branch.n2, branch.n1)):
                    if a == node and b not in previous:
                        previous[b] = (node, branch)
                        if b == goal:
                            path = []
                            while previous[b] is not None:
                                b, used = previous[b]
                                path.append(used)
                            return path
                        frontier.append(b)
        return None

    def leg_current(self, element, out, others):
        name = element.name
        if len(others) != 1 or others[0].kind not in "LM":
            found = ", ".join(e.name for e in others) or "nothing"
            self.fail(f"{name}: the output node {out} must connect to exactly one inductor or machine terminal and nothing else (found {found})", element.line)
        other = others[0]
        if other.kind == "L":
            if other.name not in [s.name for s in self.partition.states]:
                self.fail(f"{name}: inductor {other.name} at the output is not a state of partition {self.partition.name}", element.line)
            return {("x", other.name): 1.0 if other.nodes[0] == out else -1.0}
        phase = other.nodes.index(out)
        alpha, beta = ("x", f"{other.name}.ialpha"), ("x", f"{other.name}.ibeta")
        if phase == 0:
            return {alpha: 1.0}
        if phase == 1:
            return {alpha: -0.5, beta: SQRT3 / 2}
        return {alpha: -0.5, beta: -SQRT3 / 2}

    def potentials(self, voltage, reference):
        potential = {reference: {}}
        frontier = [reference]
        while frontier:
            node = frontier.pop()
            for branch in voltage:
                if branch.n1 == node and branch.n2 not in potential:
                    potential[branch.n2] = combine((1.0, potential[node]), (-1.0, branch.value))
                    frontier.append(branch.n2)
                elif branch.n2 == node and branch.n1 not in potential:
                    potential[branch.n1] = combine((1.0, potential[node]), (1.0, branch.value))
                    frontier.append(branch.n1)
        return potential

    def place_leg(self, leg, voltage):
        element = leg.element
        out, rails = element.nodes[0], element.nodes[1:]
        rail_names = ["p", "o", "n"] if element.leg == "npc" else ["p", "n"]
        rail_of = dict(zip(rail_names, rails))
        component = self.potentials(voltage, rails[0])
        for rail in rails[1:]:
            if rail not in component:
                self.fail(f"{element.name}: rail {rail} is not tied to rail {rails[0]} by capacitors or voltage sources, so its voltage is no single signal", element.line)
        shoot = element.leg in ("halfbridge", "npc")
        resistance = self.netlist.shoot_through
        order = ["0"] + [rail_of[r] for r in ("n", "o", "p") if r in rail_of] + sorted(component)
        candidates = [node for node in dict.fromkeys(order) if node in component]
        best = None
        for reference in candidates:
            potential = self.potentials(voltage, reference)
            terms, effects = self.leg_terms(leg, rail_names, rail_of, potential, reference, shoot, resistance)
            count = len({(d, s) for _, d, s, _ in terms})
            if best is None or count < best[0]:
                best = (count, reference, terms, effects)
        _, leg.reference, terms, effects = best
        return terms, effects

    def leg_terms(self, leg, rail_names, rail_of, potential, reference, shoot, resistance):
        name = leg.element.name
        current = leg.current
        voltages = {DESTINATIONS[r]: potential[rail_of[r]] for r in rail_names}
        rail_currents = {DESTINATIONS[r]: {rail_of[r]: current} for r in rail_names}
        if shoot:
            high, low = potential[rail_of["p"]], potential[rail_of["n"]]
            across = combine((1.0 / resistance, high), (-1.0 / resistance, low))
            voltages[3] = combine((0.5, high), (0.5, low))
            rail_currents[3] = {rail_of["p"]: combine((0.5, current), (1.0, across)),
                                rail_of["n"]: combine((0.5, current), (-1.0, across))}
        terms, effects = [], []
        for destination in sorted(voltages):
            signals = list(voltages[destination])
            for rail, expression in rail_currents[destination].items():
                if rail != reference:
                    signals.extend(expression)
            for signal in dict.fromkeys(signals):
                rterms = {rail: expression[signal] for rail, expression in rail_currents[destination].items()
                          if rail != reference and signal in expression}
                terms.append((name, destination, signal, destination == 3))
                effects.append((voltages[destination].get(signal, 0.0), rterms))
        return terms, effects

    def pin_floating(self, voltage, current, resistive, partition):
        adjacency = {}
        for branch in voltage + current + resistive:
            adjacency.setdefault(branch.n1, set()).add(branch.n2)
            adjacency.setdefault(branch.n2, set()).add(branch.n1)
        seen = set()
        pins = []
        self.floating = {}
        preferred = [leg.reference for leg in partition.legs]
        for start in list(adjacency):
            if start in seen:
                continue
            component, frontier = {start}, [start]
            while frontier:
                node = frontier.pop()
                for other in adjacency[node]:
                    if other not in component:
                        component.add(other)
                        frontier.append(other)
            seen |= component
            if "0" not in component:
                pin = next((node for node in preferred if node in component), sorted(component)[0])
                for node in component:
                    self.floating[node] = pin
                pins.append(Branch("V", pin, "0", {}, f"pin:{pin}"))
        return pins

    def check_cut_sets(self, voltage, current, resistive):
        parent = {}

        def find(node):
            while parent.get(node, node) != node:
                node = parent[node]
            return node

        for branch in voltage + resistive:
            root1, root2 = find(branch.n1), find(branch.n2)
            if root1 != root2:
                parent[root1] = root2
        ground = find("0")
        loose = {}
        for branch in current:
            for node in (branch.n1, branch.n2):
                root = find(node)
                if root != ground:
                    loose.setdefault(root, []).append(branch.owner)
        if loose:
            names = list(dict.fromkeys(next(iter(loose.values()))))
            line = min(self.netlist.elements[n].line for n in names if n in self.netlist.elements)
            self.fail(f"cut set of inductors and current sources through {', '.join(names)}; give the part they enclose a resistive or capacitive path", line)

    def solve(self, partition, voltage, current, resistive, export_rows):
        nodes = sorted({n for b in voltage + current + resistive for n in (b.n1, b.n2)} - {"0"})
        node_index = {n: i for i, n in enumerate(nodes)}
        nx = len(partition.states)
        nu = len(partition.inputs)
        np_ = len(partition.slots)
        width = nx + nu + np_
        state_pos = {s.name: i for i, s in enumerate(partition.states)}
        input_pos = {u.name: nx + i for i, u in enumerate(partition.inputs)}

        def column(key):
            kind, name = key
            if kind == "x":
                return state_pos[name]
            if kind == "u":
                return input_pos[name]
            if kind == "p":
                return nx + nu + name
            return None

        size = len(nodes) + len(voltage)
        G = np.zeros((size, size))
        E = np.zeros((size, width))
        for branch in resistive:
            g = 1.0 / branch.value
            for a, b, sign in ((branch.n1, branch.n1, 1), (branch.n2, branch.n2, 1), (branch.n1, branch.n2, -1), (branch.n2, branch.n1, -1)):
                if a != "0" and b != "0":
                    G[node_index[a], node_index[b]] += sign * g
        for k, branch in enumerate(voltage):
            row = len(nodes) + k
            if branch.n1 != "0":
                G[node_index[branch.n1], row] += 1.0
                G[row, node_index[branch.n1]] += 1.0
            if branch.n2 != "0":
                G[node_index[branch.n2], row] -= 1.0
                G[row, node_index[branch.n2]] -= 1.0
            # A folded source only feeds slots, so its network effect is dropped here.
            for key, coefficient in branch.value.items():
                if column(key) is not None:
                    E[row, column(key)] += coefficient
        for branch in current:
            for key, coefficient in branch.value.items():
                if column(key) is None:
                    continue
                if branch.n1 != "0":
                    E[node_index[branch.n1], column(key)] -= coefficient
                if branch.n2 != "0":
                    E[node_index[branch.n2], column(key)] += coefficient
        if size and np.linalg.matrix_rank(G) < size:
            self.fail(f"partition {partition.name}: the circuit equations are singular")
        Z = np.linalg.solve(G, E) if size else np.zeros((0, width))

        def node_voltage(node):
            return np.zeros(width) if node == "0" else Z[node_index[node]]

        def branch_current(owner):
            k = next(i for i, b in enumerate(voltage) if b.owner == owner)
            return Z[len(nodes) + k]

        self.node_voltage = node_voltage
        self.nodes = set(nodes) | {"0"}

        # derivatives
        F = np.zeros((nx, width))
        for i, state in enumerate(partition.states):
            if state.kind == "inductor":
                element = self.netlist.elements[state.name]
                F[i] = (node_voltage(element.nodes[0]) - node_voltage(element.nodes[1])) / element.value
            elif state.kind == "capacitor":
                element = self.netlist.elements[state.name]
                F[i] = branch_current(state.name) / element.value
        if partition.machine is not None:
            self.machine_rows(partition, F, node_voltage, state_pos, input_pos)
        for i, state in enumerate(partition.states):
            if state.kind == "oscillator" and state.name.endswith(".sin"):
                omega = 2 * math.pi * float(state.element[3:])
                F[i, state_pos[state.element + ".vers"]] = -omega
                F[i, input_pos["one"]] = omega
                F[i + 1, i] = omega

        # test rows, leg currents at the end of the step
        T = np.zeros((len(partition.legs), width))
        partition.tests = []
        for k, leg in enumerate(partition.legs):
            for key, coefficient in leg.current.items():
                T[k, column(key)] += coefficient
            partition.tests.append(Row(f"{leg.element.name}.i", "test", "A", f"current of {leg.element.name}", leg=leg.element.name))

        # output rows
        rows, Y = [], []
        for output in self.netlist.outputs:
            if self.output_partition(output) != partition.name:
                continue
            vector = np.zeros(width)
            if output.quantity == "i":
                vector[state_pos[output.args[0]]] = 1.0
                unit = "A"
            else:
                for node in output.args:
                    if node not in node_index and node != "0":
                        self.fail(f".output {output.name}: no node {node} in partition {partition.name}", output.line)
                floating = [self.floating.get(n) for n in output.args]
                if len(output.args) == 1 and floating[0] is not None or len(output.args) == 2 and floating[0] != floating[1]:
                    self.fail(f".output {output.name}: node {output.args[0]} has no path to ground, give both nodes of the voltage", output.line)
                vector = node_voltage(output.args[0]) - (node_voltage(output.args[1]) if len(output.args) > 1 else 0)
                unit = "V"
            text = f"{output.quantity}({','.join(output.args)})"
            rows.append(Row(output.name, "output", unit, text, output.fullscale, output.fullscale is not None))
            Y.append(vector)
        for name, kind in export_rows.get(partition.name, []):
            element = self.netlist.elements[name]
            vector = np.zeros(width)
            if kind == "v" and element.kind == "C":
                vector[state_pos[name]] = 1.0
                expression = f"voltage of {name}"
                unit = "V"
            elif kind == "v":
                shared = next(c[3][0] for c in self.coupled if c[0] is element)
                vector = node_voltage(shared)
                expression = f"v({shared})"
                unit = "V"
            elif element.kind == "C":
                vector = -branch_current(name)
                expression = f"current drawn from {name}"
                unit = "A"
            else:
                vector[state_pos[name]] = 1.0
                expression = f"current of {name}"
                unit = "A"
            rows.append(Row(f"{name}.{kind}", "couple", unit, expression))
            Y.append(vector)
        if len(rows) > MAX_OUTPUTS:
            line = next((o.line for o in self.netlist.outputs if o.name == rows[MAX_OUTPUTS].name), None)
            self.fail(f"partition {partition.name} needs {len(rows)} output rows, at most {MAX_OUTPUTS} fit", line)
        Y = np.array(Y).reshape(len(rows), width)

        # unused slots
        everything = np.vstack([F, T, Y])
        scale = np.maximum(np.abs(everything).max(axis=1, keepdims=True, initial=0.0), 1e-300)
        used = (np.abs(everything / scale) > 1e-12).any(axis=0)
        keep_columns = list(range(nx + nu)) + [nx + nu + j for j in range(np_) if used[nx + nu + j]]
        partition.slots = [slot for j, slot in enumerate(partition.slots) if used[nx + nu + j]]

        # slot budget, shoot-through terms go first
        while len(partition.slots) > MAX_SLOTS:
            shoot_legs = [s.leg for s in partition.slots if s.shoot_through]
            if not shoot_legs:
                leg = next(l for l in partition.legs if l.element.name == partition.slots[MAX_SLOTS].leg)
                self.fail(f"partition {partition.name} needs {len(partition.slots)} source slots, at most {MAX_SLOTS} fit", leg.element.line)
            victim = shoot_legs[-1]
            drop = [j for j, s in enumerate(partition.slots) if s.shoot_through and s.leg == victim]
            keep_columns = [c for k, c in enumerate(keep_columns) if k < nx + nu or (k - nx - nu) not in drop]
            partition.slots = [s for j, s in enumerate(partition.slots) if j not in drop]
            leg = next(l for l in partition.legs if l.element.name == victim)
            leg.shoot_through_dropped = True
            partition.warnings.append(f"{victim}: shoot-through terms dropped for lack of source slots; during a shoot-through its output sits at node {leg.reference} and its rails carry no current")

        F, T, Y = F[:, keep_columns], T[:, keep_columns], Y[:, keep_columns]
        partition.A = F[:, :nx]
        partition.B = F[:, nx:]
        partition.test_matrix = T
        partition.output_matrix = Y
        partition.outputs = rows
        self.input_columns = {u.name: np.abs(F[:, nx + i]).max() + np.abs(Y[:, nx + i]).max(initial=0.0)
                              for i, u in enumerate(partition.inputs)}
        self.signal_users = {s.signal for s in partition.slots}

    def machine_rows(self, partition, F, node_voltage, state_pos, input_pos):
        machine = partition.machine
        p = machine.params
        name = machine.name
        a, b, c = (node_voltage(n) for n in machine.nodes)
        v_alpha = (2 * a - b - c) / 3
        v_beta = (b - c) / SQRT3
        sigma_ls = p["ls"] - p["lm"] ** 2 / p["lr"]
        r_eq = p["rs"] + p["rr"] * p["lm"] ** 2 / p["lr"] ** 2
        k_flux = p["lm"] * p["rr"] / p["lr"] ** 2
        k_speed = p["lm"] / p["lr"] * p["poles"] / 2
        ia, ib = state_pos[f"{name}.ialpha"], state_pos[f"{name}.ibeta"]
        pa, pb = state_pos[f"{name}.psialpha"], state_pos[f"{name}.psibeta"]
        w_pb, w_pa = input_pos[f"{name}.w_psibeta"], input_pos[f"{name}.w_psialpha"]
        F[ia] = v_alpha / sigma_ls
        F[ia, ia] -= r_eq / sigma_ls
        F[ia, pa] += k_flux / sigma_ls
        F[ia, w_pb] += k_speed / sigma_ls
        F[ib] = v_beta / sigma_ls
        F[ib, ib] -= r_eq / sigma_ls
        F[ib, pb] += k_flux / sigma_ls
        F[ib, w_pa] -= k_speed / sigma_ls
        F[pa, pa] = -p["rr"] / p["lr"]
        F[pa, ia] = p["rr"] * p["lm"] / p["lr"]
        F[pa, w_pb] = -p["poles"] / 2
        F[pb, pb] = -p["rr"] / p["lr"]
        F[pb, ib] = p["rr"] * p["lm"] / p["lr"]
        F[pb, w_pa] = p["poles"] / 2

    def output_partition(self, output):
        elements = self.netlist.elements
        if output.quantity == "i":
            element = elements.get(output.args[0])
            if element is None or element.kind != "L":
                self.fail(f".output {output.name}: {output.args[0]} is not an inductor", output.line)
            return self.owner[output.args[0]]
        nodes = [n for n in output.args if n != "0"]
        everywhere = self.nodes_of("A") | self.nodes_of("B")
        for node in nodes:
            if node not in everywhere:
                self.fail(f".output {output.name}: no node {node} in the circuit", output.line)
        for part in "AB":
            touched = self.nodes_of(part) | {"0"}
            if all(n in touched for n in nodes):
                return part
        self.fail(f".output {output.name}: nodes {', '.join(output.args)} are not all in one partition", output.line)


def build(netlist, fold=frozenset()):
    builder = Builder(netlist, fold)
    builder.assign()
    builder.couplings()
    builder.allocate_groups()
    exports = {"A": [], "B": []}
    for element, owner, other, shared in builder.coupled:
        exports[owner].append((element.name, "v" if element.kind == "C" else "i"))
        exports[other].append((element.name, "i" if element.kind == "C" else "v"))
    partitions = {}
    usage = {}
    for part in "AB":
        partitions[part] = builder.build(part, exports)
        usage[part] = (builder.input_columns, builder.signal_users)
    return builder, partitions, usage
