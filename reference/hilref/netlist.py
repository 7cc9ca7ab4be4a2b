# Circuit netlist reader

import math
import re
from dataclasses import dataclass, field


class NetlistError(Exception):
    pass


SUFFIXES = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3,
            "k": 1e3, "meg": 1e6, "g": 1e9}
NUMBER = re.compile(r"^([+-]?(?:\d+\.?\d*|\.\d+)(?:[eE][+-]?\d+)?)(meg|[fpnumkg])?([a-z]*)$")

GROUND = "0"


@dataclass
class Element:
    name: str
    kind: str
    nodes: list
    line: int
    value: float = 0.0
    ic: float = 0.0
    source: str = "dc"
    params: dict = field(default_factory=dict)


@dataclass
class Leg:
    name: str
    kind: str
    out: str
    rails: dict
    gates: list
    line: int

    @property
    def nodes(self):
        return [self.out] + list(self.rails.values())


@dataclass
class Machine:
    name: str
    nodes: list
    params: dict
    line: int


@dataclass
class Output:
    name: str
    kind: str
    args: list
    fullscale: float
    line: int


@dataclass
class Circuit:
    title: str
    elements: dict = field(default_factory=dict)
    legs: dict = field(default_factory=dict)
    machines: dict = field(default_factory=dict)
    outputs: dict = field(default_factory=dict)
    partitions: dict = field(default_factory=dict)
    couplings: list = field(default_factory=list)
    fullscales: dict = field(default_factory=dict)
    shoot_through: float = 10e-3
    pwm: list = field(default_factory=list)

    def names(self):
        return list(self.elements) + list(self.legs) + list(self.machines)

    def nodes(self):
        found = []
        for item in list(self.elements.values()) + list(self.legs.values()) + list(self.machines.values()):
            for node in item.nodes:
                if node not in found:
                    found.append(node)
        return found


LEG_PINS = {"halfbridge": ("p", "n"), "boost": ("p", "n"), "diode": ("p", "n"), "npc": ("p", "o", "n")}
LEG_GATES = {"halfbridge": ("gates", 2), "boost": ("gate", 1), "diode": (None, 0), "npc": ("gates", 4)}
MACHINE_PARAMS = ("rs", "rr", "ls", "lr", "lm", "poles", "j", "kf", "tload")


def parse_value(text, where):
    match = NUMBER.match(text.strip().lower())
    if not match:
        raise NetlistError(f"{where}: '{text}' is not a number")
    value = float(match.group(1)) * SUFFIXES.get(match.group(2) or "", 1.0)
    if not math.isfinite(value):
        raise NetlistError(f"{where}: '{text}' is not finite")
    return value


def split_keywords(tokens, where):
    positional, keywords = [], {}
    for token in tokens:
        if "=" in token:
            key, _, value = token.partition("=")
            if not key or not value:
                raise NetlistError(f"{where}: malformed '{token}'")
            if key.lower() in keywords:
                raise NetlistError(f"{where}: '{key}' given twice")
            keywords[key.lower()] = value
        else:
            if keywords:
                raise NetlistError(f"{where}: '{token}' follows a keyword argument")
            positional.append(token)
    return positional, keywords


def logical_lines(text, filename):
    lines = []
    for number, raw in enumerate(text.splitlines(), start=1):
        if number == 1:
            lines.append((number, raw.strip()))
            continue
        body = raw.split(";", 1)[0].strip()
        if not body or body.startswith("*"):
            continue
        if body.startswith("+"):
            if len(lines) < 2:
                raise NetlistError(f"{filename}:{number}: continuation without a line to continue")
            previous_number, previous = lines[-1]
            lines[-1] = (previous_number, previous + " " + body[1:].strip())
            continue
        lines.append((number, body))
    return lines


def normalize(body):
    body = re.sub(r"\s*=\s*", "=", body)
    body = re.sub(r"\s*,\s*", ",", body)
    body = re.sub(r"\(\s*", "(", body)
    return re.sub(r"\s*\)", ")", body)


def parse_gates(text, count, where):
    parts = text.split(",")
    if len(parts) != count:
        raise NetlistError(f"{where}: expected {count} gate number(s), got '{text}'")
    gates = []
    for part in parts:
        if not re.fullmatch(r"\d+", part) or not 0 <= int(part) <= 31:
            raise NetlistError(f"{where}: gate '{part}' is not a number from 0 to 31")
        gates.append(int(part))
    return gates


def parse_element(tokens, where, number):
    name = tokens[0]
    letter = name[0].upper()
    positional, keywords = split_keywords(tokens[1:], where)

    if letter in "RLC":
        if len(positional) != 3:
            raise NetlistError(f"{where}: {name} needs two nodes and a value")
        allowed = {"ic"} if letter in "LC" else set()
        for key in keywords:
            if key not in allowed:
                raise NetlistError(f"{where}: {name} does not take '{key}'")
        value = parse_value(positional[2], where)
        if value <= 0:
            raise NetlistError(f"{where}: {name} must have a positive value")
        ic = parse_value(keywords["ic"], where) if "ic" in keywords else 0.0
        kind = {"R": "R", "L": "L", "C": "C"}[letter]
        return Element(name, kind, positional[:2], number, value=value, ic=ic)

    if letter in "VI":
        if len(positional) < 4 or keywords:
            raise NetlistError(f"{where}: {name} needs two nodes, a kind and its values")
        source = positional[2].lower()
        values = [parse_value(text, where) for text in positional[3:]]
        if source == "dc" and len(values) == 1:
            return Element(name, letter, positional[:2], number, value=values[0], source="dc")
        if source == "sin" and letter == "V" and len(values) == 3:
            amplitude, frequency, phase = values
            if frequency <= 0:
                raise NetlistError(f"{where}: {name} needs a positive frequency")
            return Element(name, "V", positional[:2], number, source="sin",
                           params={"amplitude": amplitude, "frequency": frequency, "phase": phase})
        raise NetlistError(f"{where}: {name}: unsupported source '{' '.join(positional[2:])}'")

    if letter == "X":
        if len(positional) < 2:
            raise NetlistError(f"{where}: {name} needs a leg kind and nodes")
        kind = positional[0].lower()
        if kind not in LEG_PINS:
            raise NetlistError(f"{where}: {name}: unknown leg kind '{positional[0]}'")
        pins = LEG_PINS[kind]
        nodes = positional[1:]
        if len(nodes) != 1 + len(pins):
            raise NetlistError(f"{where}: {name}: a {kind} leg needs {1 + len(pins)} nodes")
        key, count = LEG_GATES[kind]
        gates = []
        if key:
            if key not in keywords:
                raise NetlistError(f"{where}: {name}: missing '{key}='")
            gates = parse_gates(keywords.pop(key), count, where)
        if keywords:
            raise NetlistError(f"{where}: {name} does not take '{next(iter(keywords))}'")
        return Leg(name, kind, nodes[0], dict(zip(pins, nodes[1:])), gates, number)

    if letter == "M":
        if len(positional) != 4 or positional[3].lower() != "induction":
            raise NetlistError(f"{where}: {name} must read 'Mname a b c induction ...'")
        params = {}
        for key in MACHINE_PARAMS:
            if key not in keywords:
                raise NetlistError(f"{where}: {name}: missing '{key}='")
            params[key] = parse_value(keywords.pop(key), where)
        params["speed"] = parse_value(keywords.pop("speed"), where) if "speed" in keywords else 0.0
        if keywords:
            raise NetlistError(f"{where}: {name} does not take '{next(iter(keywords))}'")
        for key in ("rs", "rr", "ls", "lr", "lm", "j"):
            if params[key] <= 0:
                raise NetlistError(f"{where}: {name}: {key} must be positive")
        if params["kf"] < 0:
            raise NetlistError(f"{where}: {name}: kf must not be negative")
        poles = params["poles"]
        if poles < 2 or poles != int(poles) or int(poles) % 2:
            raise NetlistError(f"{where}: {name}: poles must be an even number")
        if params["lm"] ** 2 >= params["ls"] * params["lr"]:
            raise NetlistError(f"{where}: {name}: lm must be below sqrt(ls * lr)")
        if len(set(positional[:3])) != 3:
            raise NetlistError(f"{where}: {name}: the three terminals must differ")
        return Machine(name, positional[:3], params, number)

    raise NetlistError(f"{where}: unknown element '{name}'")


def parse_output(tokens, where, number):
    positional, keywords = split_keywords(tokens, where)
    if len(positional) != 2:
        raise NetlistError(f"{where}: .output needs a name and an expression")
    name, expression = positional
    fullscale = 0.0
    if "fs" in keywords:
        fullscale = parse_value(keywords.pop("fs"), where)
    if keywords:
        raise NetlistError(f"{where}: .output does not take '{next(iter(keywords))}'")
    match = re.fullmatch(r"([vViI])\(([^()]+)\)", expression)
    if not match:
        raise NetlistError(f"{where}: '{expression}' is neither v(n1[,n2]) nor i(Lname)")
    args = match.group(2).split(",")
    kind = match.group(1).lower()
    if kind == "v" and not 1 <= len(args) <= 2 or kind == "i" and len(args) != 1:
        raise NetlistError(f"{where}: '{expression}' has the wrong number of arguments")
    if kind == "v" and len(args) == 1:
        args.append(GROUND)
    return Output(name, kind, args, fullscale, number)


def parse(text, filename="netlist"):
    lines = logical_lines(text, filename)
    if not lines:
        raise NetlistError(f"{filename}: empty netlist")
    circuit = Circuit(title=lines[0][1])
    pending = []

    for number, body in lines[1:]:
        where = f"{filename}:{number}"
        tokens = normalize(body).split()
        head = tokens[0]

        if head.startswith("."):
            directive = head.lower()
            if directive == ".end":
                break
            pending.append((directive, tokens[1:], where, number))
            continue

        item = parse_element(tokens, where, number)
        if item.name in circuit.names():
            raise NetlistError(f"{where}: '{item.name}' is defined twice")
        if isinstance(item, Leg):
            circuit.legs[item.name] = item
        elif isinstance(item, Machine):
            circuit.machines[item.name] = item
        else:
            circuit.elements[item.name] = item

    # directives refer to elements, so read them after every element
    for directive, tokens, where, number in pending:
        apply_directive(circuit, directive, tokens, where, number)

    check(circuit, filename)
    return circuit


def apply_directive(circuit, directive, tokens, where, number):
    if directive == ".partition":
        if len(tokens) < 2 or tokens[0] not in ("A", "B"):
            raise NetlistError(f"{where}: .partition needs A or B and element names")
        for name in tokens[1:]:
            if name not in circuit.names():
                raise NetlistError(f"{where}: .partition names unknown element '{name}'")
            if name in circuit.partitions and circuit.partitions[name] != tokens[0]:
                raise NetlistError(f"{where}: '{name}' is in both partitions")
            circuit.partitions[name] = tokens[0]
    elif directive == ".couple":
        if len(tokens) != 1:
            raise NetlistError(f"{where}: .couple needs one name")
        element = circuit.elements.get(tokens[0])
        if element is None or element.kind not in "LC":
            raise NetlistError(f"{where}: .couple '{tokens[0]}' is not an inductor or capacitor")
        circuit.couplings.append(tokens[0])
    elif directive == ".fullscale":
        if len(tokens) != 2:
            raise NetlistError(f"{where}: .fullscale needs a name and a value")
        value = parse_value(tokens[1], where)
        if value <= 0:
            raise NetlistError(f"{where}: full scale must be positive")
        circuit.fullscales[tokens[0]] = (value, where)
    elif directive == ".output":
        output = parse_output(tokens, where, number)
        if output.name in circuit.outputs or output.name in circuit.names():
            raise NetlistError(f"{where}: output name '{output.name}' is taken")
        circuit.outputs[output.name] = output
    elif directive == ".shoot_through":
        if len(tokens) != 1:
            raise NetlistError(f"{where}: .shoot_through needs one value")
        circuit.shoot_through = parse_value(tokens[0], where)
        if circuit.shoot_through <= 0:
            raise NetlistError(f"{where}: shoot-through resistance must be positive")
    elif directive == ".pwm":
        circuit.pwm.append(" ".join(tokens))
    else:
        raise NetlistError(f"{where}: unknown directive '{directive}'")


class UnionFind:
    def __init__(self):
        self.parent = {}

    def find(self, node):
        self.parent.setdefault(node, node)
        while self.parent[node] != node:
            self.parent[node] = self.parent[self.parent[node]]
            node = self.parent[node]
        return node

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return False
        self.parent[first] = second
        return True


def check(circuit, filename):
    nodes = circuit.nodes()
    if GROUND not in nodes:
        raise NetlistError(f"{filename}: no element connects to ground (node 0)")

    for element in circuit.elements.values():
        if element.nodes[0] == element.nodes[1]:
            raise NetlistError(f"{filename}:{element.line}: {element.name} connects node "
                               f"'{element.nodes[0]}' to itself")
    for leg in circuit.legs.values():
        if len(set(leg.nodes)) != len(leg.nodes):
            raise NetlistError(f"{filename}:{leg.line}: {leg.name} uses one node twice")

    # reject loops of capacitors and voltage sources
    loops = UnionFind()
    for element in circuit.elements.values():
        if element.kind in "CV" and not loops.union(*element.nodes):
            raise NetlistError(f"{filename}:{element.line}: {element.name} closes a loop of "
                               f"capacitors and voltage sources")

    # reject cut sets of inductors and current sources
    joined = UnionFind()
    for node in nodes:
        joined.find(node)
    for element in circuit.elements.values():
        if element.kind not in "LI":
            joined.union(*element.nodes)
    for leg in circuit.legs.values():
        for rail in leg.rails.values():
            joined.union(leg.out, rail)
    for machine in circuit.machines.values():
        joined.union(machine.nodes[0], machine.nodes[1])
        joined.union(machine.nodes[1], machine.nodes[2])
    ground = joined.find(GROUND)
    for node in nodes:
        if joined.find(node) == ground:
            continue
        members = [other for other in nodes if joined.find(other) == joined.find(node)]
        # a machine fed through series inductors is allowed, although its terminals form such a cut set
        if any(set(members) == set(machine.nodes) for machine in circuit.machines.values()):
            continue
        branches = sorted(element.name for element in circuit.elements.values()
                          if element.kind in "LI"
                          and sum(joined.find(end) == joined.find(node) for end in element.nodes) == 1)
        raise NetlistError(f"{filename}: {', '.join(branches)} form a cut set of inductors and "
                           f"current sources around node(s) {', '.join(members)}")

    # every leg current must be one inductor's or a machine terminal's
    for leg in circuit.legs.values():
        inductors = [element.name for element in circuit.elements.values()
                     if element.kind == "L" and leg.out in element.nodes]
        terminals = [machine.name for machine in circuit.machines.values() if leg.out in machine.nodes]
        if len(inductors) + len(terminals) != 1:
            raise NetlistError(f"{filename}:{leg.line}: the current of {leg.name} must be the current "
                               f"of exactly one inductor or machine terminal at node '{leg.out}'")

    for machine in circuit.machines.values():
        for node in machine.nodes:
            legs = [leg for leg in circuit.legs.values() if leg.out == node]
            inductors = [element for element in circuit.elements.values()
                         if element.kind == "L" and node in element.nodes]
            if not legs and not any(leg.out in element.nodes for element in inductors
                                    for leg in circuit.legs.values()):
                raise NetlistError(f"{filename}:{machine.line}: terminal '{node}' of {machine.name} must "
                                   f"connect to a leg output directly or through an inductor")

    for output in circuit.outputs.values():
        if output.kind == "i":
            element = circuit.elements.get(output.args[0])
            if element is None or element.kind != "L":
                raise NetlistError(f"{filename}:{output.line}: i({output.args[0]}) needs an inductor")
        else:
            for node in output.args:
                if node not in nodes:
                    raise NetlistError(f"{filename}:{output.line}: unknown node '{node}'")

    for name, (_, where) in circuit.fullscales.items():
        if name.split(".")[0] not in circuit.names() and name not in circuit.outputs:
            raise NetlistError(f"{where}: .fullscale names unknown state or output '{name}'")

    if circuit.partitions:
        missing = [name for name in circuit.names() if name not in circuit.partitions]
        if missing:
            raise NetlistError(f"{filename}: {', '.join(missing)} not in any partition")


def load(path):
    with open(path) as handle:
        return parse(handle.read(), str(path))
