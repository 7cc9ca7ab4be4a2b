# Netlist reader

import re
from dataclasses import dataclass, field

from .errors import CompileError

SUFFIXES = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3,
            "k": 1e3, "meg": 1e6, "g": 1e9}
NUMBER = re.compile(r"^([+-]?(?:\d+\.?\d*|\.\d+)(?:[eE][+-]?\d+)?)(meg|[fpnumkg])?$", re.IGNORECASE)
LEG_KINDS = {"halfbridge": 2, "boost": 2, "diode": 2, "npc": 3}
LEG_GATES = {"halfbridge": 2, "boost": 1, "diode": 0, "npc": 4}
MACHINE_PARAMS = ("rs", "rr", "ls", "lr", "lm", "poles", "j", "kf", "tload")


@dataclass
class Element:
    name: str
    kind: str
    nodes: list
    line: int
    value: float = 0.0
    mode: str = ""
    frequency: float = 0.0
    phase: float = 0.0
    leg: str = ""
    gates: list = field(default_factory=list)
    params: dict = field(default_factory=dict)


@dataclass
class Output:
    name: str
    quantity: str
    args: list
    fullscale: float
    line: int


@dataclass
class Pwm:
    gates: list
    npc: bool
    carrier: float
    duty: float
    sine: tuple
    dead: float
    line: int


@dataclass
class Netlist:
    path: str
    title: str
    elements: dict = field(default_factory=dict)
    partitions: dict = field(default_factory=dict)
    partition_lines: dict = field(default_factory=dict)
    couples: list = field(default_factory=list)
    fullscales: dict = field(default_factory=dict)
    outputs: list = field(default_factory=list)
    shoot_through: float = 10e-3
    pwms: list = field(default_factory=list)


def parse_value(text, path=None, line=None, what="value"):
    match = NUMBER.match(text)
    if not match:
        raise CompileError(f"bad {what} '{text}' (a number with an optional suffix f p n u m k meg g)", path, line)
    number = float(match.group(1))
    suffix = match.group(2)
    if suffix:
        number *= SUFFIXES[suffix.lower()]
    return number


def logical_lines(text, path):
    raw = text.splitlines()
    if not raw or not raw[0].strip():
        raise CompileError("the first line must be the title", path, 1)
    lines = []
    for number, content in enumerate(raw[1:], start=2):
        content = content.split(";", 1)[0].rstrip()
        stripped = content.strip()
        if not stripped or stripped.startswith("*"):
            continue
        if stripped.startswith("+"):
            if not lines:
                raise CompileError("continuation line with nothing to continue", path, number)
            lines[-1] = (lines[-1][0], lines[-1][1] + " " + stripped[1:].strip())
            continue
        lines.append((number, stripped))
    return raw[0].strip(), lines


def split_params(tokens, path, line):
    positional, keyed = [], {}
    for token in tokens:
        if "=" in token:
            key, _, value = token.partition("=")
            if not key or not value:
                raise CompileError(f"bad parameter '{token}'", path, line)
            key = key.lower()
            if key in keyed:
                raise CompileError(f"parameter '{key}' given twice", path, line)
            keyed[key] = value
        else:
            positional.append(token)
    return positional, keyed


def parse_gates(text, count, path, line):
    gates = []
    for item in text.split(","):
        if not re.fullmatch(r"\d+", item):
            raise CompileError(f"bad gate number '{item}'", path, line)
        gate = int(item)
        if gate > 31:
            raise CompileError(f"gate {gate} out of range 0 to 31", path, line)
        gates.append(gate)
    if len(gates) != count:
        raise CompileError(f"expected {count} gate numbers, got {len(gates)}", path, line)
    if len(set(gates)) != len(gates):
        raise CompileError("a gate number is repeated", path, line)
    return gates


def parse_element(tokens, path, line):
    name = tokens[0]
    kind = name[0].upper()
    positional, keyed = split_params(tokens[1:], path, line)

    def value(text, what="value"):
        return parse_value(text, path, line, what)

    def no_keys(allowed=()):
        for key in keyed:
            if key not in allowed:
                raise CompileError(f"unknown parameter '{key}' on {name}", path, line)

    if kind in "RLC":
        if len(positional) != 3:
            raise CompileError(f"{name}: expected '{kind}name n1 n2 value'", path, line)
        element = Element(name, kind, positional[:2], line, value=value(positional[2]))
        if element.value <= 0:
            raise CompileError(f"{name}: value must be positive", path, line)
        if kind in "LC":
            no_keys(("ic",))
            if "ic" in keyed and value(keyed["ic"], "initial condition") != 0.0:
                raise CompileError(f"{name}: a nonzero initial condition cannot be loaded, every state starts at zero", path, line)
        else:
            no_keys()
        return element

    if kind in "VI":
        no_keys()
        if len(positional) < 3:
            raise CompileError(f"{name}: expected '{kind}name n1 n2 dc value'", path, line)
        mode = positional[2].lower()
        element = Element(name, kind, positional[:2], line, mode=mode)
        if mode == "dc":
            if len(positional) != 4:
                raise CompileError(f"{name}: expected '{kind}name n1 n2 dc value'", path, line)
            element.value = value(positional[3])
        elif mode == "sin" and kind == "V":
            if len(positional) != 6:
                raise CompileError(f"{name}: expected 'Vname n1 n2 sin amplitude frequency phase_deg'", path, line)
            element.value = value(positional[3], "amplitude")
            element.frequency = value(positional[4], "frequency")
            element.phase = value(positional[5], "phase")
            if element.frequency <= 0:
                raise CompileError(f"{name}: frequency must be positive", path, line)
        else:
            raise CompileError(f"{name}: unsupported source type '{positional[2]}'", path, line)
        return element

    if kind == "X":
        if len(positional) < 1:
            raise CompileError(f"{name}: missing leg kind", path, line)
        leg = positional[0].lower()
        if leg not in LEG_KINDS:
            raise CompileError(f"{name}: unknown leg kind '{positional[0]}' (halfbridge, boost, diode or npc)", path, line)
        nodes = positional[1:]
        if len(nodes) != LEG_KINDS[leg] + 1:
            expect = {"halfbridge": "out p n gates=hi,lo", "boost": "out p n gate=lo",
                      "diode": "out p n", "npc": "out p o n gates=s1,s2,s3,s4"}[leg]
            raise CompileError(f"{name}: expected 'Xname {leg} {expect}'", path, line)
        if len(set(nodes)) != len(nodes):
            raise CompileError(f"{name}: leg nodes must differ", path, line)
        count = LEG_GATES[leg]
        gate_keys = [key for key in keyed if key in ("gate", "gates")]
        no_keys(("gate", "gates"))
        if len(gate_keys) > 1:
            raise CompileError(f"{name}: give the gates once", path, line)
        if count == 0:
            if gate_keys:
                raise CompileError(f"{name}: a diode leg has no gates", path, line)
            gates = []
        else:
            if not gate_keys:
                raise CompileError(f"{name}: missing gates= with {count} gate number(s)", path, line)
            gates = parse_gates(keyed[gate_keys[0]], count, path, line)
        return Element(name, kind, nodes, line, leg=leg, gates=gates)

    if kind == "M":
        if len(positional) != 4 or positional[3].lower() != "induction":
            raise CompileError(f"{name}: expected 'Mname a b c induction rs=.. rr=.. ls=.. lr=.. lm=.. poles=.. j=.. kf=.. tload=..'", path, line)
        no_keys(MACHINE_PARAMS + ("speed",))
        params = {}
        for key in MACHINE_PARAMS:
            if key not in keyed:
                raise CompileError(f"{name}: missing {key}=", path, line)
            params[key] = value(keyed[key], key)
        params["speed"] = value(keyed["speed"], "speed") if "speed" in keyed else 0.0
        for key in ("rs", "rr", "ls", "lr", "lm", "j"):
            if params[key] <= 0:
                raise CompileError(f"{name}: {key} must be positive", path, line)
        if params["kf"] < 0:
            raise CompileError(f"{name}: kf must not be negative", path, line)
        poles = params["poles"]
        if poles != int(poles) or poles < 2 or int(poles) % 2:
            raise CompileError(f"{name}: poles must be an even number", path, line)
        if params["lm"] >= params["ls"] or params["lm"] >= params["lr"]:
            raise CompileError(f"{name}: lm must be smaller than ls and lr", path, line)
        nodes = positional[:3]
        if len(set(nodes)) != 3:
            raise CompileError(f"{name}: terminal nodes must differ", path, line)
        return Element(name, kind, nodes, line, params=params)

    raise CompileError(f"unknown element '{name}' (R, L, C, V, I, X or M)", path, line)


def parse_pwm(tokens, path, line):
    npc = bool(tokens) and tokens[0].lower() == "npc"
    positional, keyed = split_params(tokens[1:] if npc else tokens, path, line)
    if positional:
        raise CompileError(f".pwm: unexpected '{positional[0]}'", path, line)
    for key in keyed:
        if key not in ("gate", "gates", "carrier", "duty", "sine", "dead"):
            raise CompileError(f".pwm: unknown parameter '{key}'", path, line)
    gate_keys = [key for key in keyed if key in ("gate", "gates")]
    if len(gate_keys) != 1:
        raise CompileError(".pwm: give the gates once with gate= or gates=", path, line)
    text = keyed[gate_keys[0]]
    count = 4 if npc else len(text.split(","))
    if not npc and count not in (1, 2):
        raise CompileError(".pwm: one gate or a pair hi,lo (use 'npc' for four)", path, line)
    gates = parse_gates(text, count, path, line)
    if "carrier" not in keyed:
        raise CompileError(".pwm: missing carrier=", path, line)
    carrier = parse_value(keyed["carrier"], path, line, "carrier frequency")
    if carrier <= 0:
        raise CompileError(".pwm: carrier frequency must be positive", path, line)
    if ("duty" in keyed) == ("sine" in keyed):
        raise CompileError(".pwm: give exactly one of duty= and sine=", path, line)
    duty, sine = None, None
    if "duty" in keyed:
        duty = parse_value(keyed["duty"], path, line, "duty")
        low = -1.0 if npc else 0.0
        if not low <= duty <= 1.0:
            raise CompileError(f".pwm: duty must be in {low:g} to 1", path, line)
    else:
        parts = keyed["sine"].split(",")
        if len(parts) != 3:
            raise CompileError(".pwm: sine=index,frequency,phase_deg", path, line)
        sine = tuple(parse_value(part, path, line, "sine parameter") for part in parts)
        if not 0 <= sine[0] <= 1:
            raise CompileError(".pwm: modulation index must be in 0 to 1", path, line)
    dead = parse_value(keyed.get("dead", "0"), path, line, "dead time")
    if dead < 0:
        raise CompileError(".pwm: dead time must not be negative", path, line)
    return Pwm(gates, npc, carrier, duty, sine, dead, line)


OUTPUT_EXPR = re.compile(r"^\.output\s+(\S+)\s+([vViI])\s*\(\s*([^()\s,]+)\s*(?:,\s*([^()\s,]+)\s*)?\)\s*(.*)$")


def parse_output(text, path, line):
    match = OUTPUT_EXPR.match(text)
    if not match:
        raise CompileError(".output: expected '.output name v(n1[,n2]) | i(Lname) [fs=value]'", path, line)
    name, quantity, first, second, rest = match.groups()
    quantity = quantity.lower()
    fullscale = None
    if rest.strip():
        _, keyed = split_params(rest.split(), path, line)
        if set(keyed) != {"fs"} or len(rest.split()) != 1:
            raise CompileError(f".output: unexpected '{rest.strip()}'", path, line)
        fullscale = parse_value(keyed["fs"], path, line, "full scale")
        if fullscale <= 0:
            raise CompileError(".output: full scale must be positive", path, line)
    if quantity == "i" and second is not None:
        raise CompileError(".output: i() takes one inductor name", path, line)
    args = [first] if second is None else [first, second]
    return Output(name, quantity, args, fullscale, line)


def parse(text, path="<netlist>"):
    title, lines = logical_lines(text, path)
    netlist = Netlist(path, title)
    ended = False
    for line, content in lines:
        tokens = content.split()
        head = tokens[0].lower()
        if head == ".end":
            ended = True
            break
        if not head.startswith("."):
            element = parse_element(tokens, path, line)
            if element.name in netlist.elements:
                raise CompileError(f"element {element.name} defined twice (first on line {netlist.elements[element.name].line})", path, line)
            netlist.elements[element.name] = element
        elif head == ".partition":
            if len(tokens) < 3 or tokens[1] not in ("A", "B"):
                raise CompileError(".partition: expected '.partition A|B name ...'", path, line)
            netlist.partitions.setdefault(tokens[1], []).extend((name, line) for name in tokens[2:])
        elif head == ".couple":
            if len(tokens) != 2:
                raise CompileError(".couple: expected '.couple name'", path, line)
            netlist.couples.append((tokens[1], line))
        elif head == ".fullscale":
            if len(tokens) != 3:
                raise CompileError(".fullscale: expected '.fullscale name value'", path, line)
            value = parse_value(tokens[2], path, line, "full scale")
            if value <= 0:
                raise CompileError(".fullscale: full scale must be positive", path, line)
            if tokens[1] in netlist.fullscales:
                raise CompileError(f".fullscale: {tokens[1]} given twice", path, line)
            netlist.fullscales[tokens[1]] = (value, line)
        elif head == ".output":
            output = parse_output(content, path, line)
            if any(other.name == output.name for other in netlist.outputs):
                raise CompileError(f".output: name {output.name} used twice", path, line)
            netlist.outputs.append(output)
        elif head == ".shoot_through":
            if len(tokens) != 2:
                raise CompileError(".shoot_through: expected '.shoot_through ohms'", path, line)
            netlist.shoot_through = parse_value(tokens[1], path, line, "resistance")
            if netlist.shoot_through <= 0:
                raise CompileError(".shoot_through: resistance must be positive", path, line)
        elif head == ".pwm":
            netlist.pwms.append(parse_pwm(tokens[1:], path, line))
        else:
            raise CompileError(f"unknown directive '{tokens[0]}'", path, line)
    if not ended:
        raise CompileError("missing .end", path, len(text.splitlines()))
    if not netlist.elements:
        raise CompileError("the netlist has no elements", path, 1)
    return netlist


def read(path):
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except OSError as error:
        raise CompileError(f"cannot read netlist: {error.strerror}", path) from None
    except UnicodeDecodeError:
        raise CompileError("netlist is not UTF-8 text", path) from None
    return parse(text, str(path))
