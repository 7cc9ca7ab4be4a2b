#!/usr/bin/env python3
# Per-module table of packed cells, flip-flops, EBR and multipliers

import json
import re
import sys

FIGURES = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def load(path):
    with open(path) as handle:
        return json.load(handle)["modules"]


# select cells are counted with the module that uses them
FOLDED = ("solver_select",)


def design_module(modules, name):
    return name in modules and not modules[name]["attributes"].get("blackbox")


def kind(name):
    """Module name without the instance path that elaboration appends."""
    return name.split("$")[0]


def children(modules, name):
    """Instances of design modules inside a module, with their counts."""
    counts = {}
    for cell in modules[name]["cells"].values():
        if design_module(modules, cell["type"]) and kind(cell["type"]) not in FOLDED:
            counts[cell["type"]] = counts.get(cell["type"], 0) + 1
    return counts


def reachable(modules, top):
    order, pending = [], [top]
    while pending:
        name = pending.pop()
        if name in order:
            continue
        order.append(name)
        pending.extend(children(modules, name))
    return order


def packed(log_path):
    figures = {}
    with open(log_path) as handle:
        for line in handle:
            match = re.match(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)", line)
            if match and match.group(1) in FIGURES:
                figures[match.group(1)] = int(match.group(2))
    # an unused kind is not listed by nextpnr
    for kind in ("DP16KD", "MULT18X18D", "TRELLIS_FF"):
        figures.setdefault(kind, 0)
    if "TRELLIS_COMB" not in figures:
        fail(f"no TRELLIS_COMB figure in {log_path}")
    return figures


def main():
    if len(sys.argv) < 4:
        fail("usage: breakdown.py script|table hierarchy.json directory")
    modules = load(sys.argv[2])
    top = "solver_partition"
    if top not in modules:
        fail(f"{top} not in {sys.argv[2]}")
    names = reachable(modules, top)

    directory = sys.argv[3]
    if sys.argv[1] == "script":
        print(f"read_json {sys.argv[2]}")
        print("design -save all")
        for index, name in enumerate(names):
            print("design -load all")
            print(f"hierarchy -top {name}")
            print("flatten")
            print(f"write_json {directory}/module_{index}.json")
        return

    total = {name: packed(f"{directory}/pack_module_{index}.log") for index, name in enumerate(names)}

    # own logic of each instance, then summed by module kind
    rows = {}
    for name in names:
        own = dict(total[name])
        for child, count in children(modules, name).items():
            for figure in FIGURES:
                own[figure] -= count * total[child][figure]
        row = rows.setdefault(kind(name), {"instances": 0, **{figure: 0 for figure in FIGURES}})
        row["instances"] += 1
        for figure in FIGURES:
            row[figure] += own[figure]

    print(f"{'module':24s} {'inst':>4s} " + " ".join(f"{figure:>12s}" for figure in FIGURES))
    summed = {figure: 0 for figure in FIGURES}
    for name, row in rows.items():
        for figure in FIGURES:
            summed[figure] += row[figure]
        print(f"{name:24s} {row['instances']:4d} " + " ".join(f"{row[figure]:12d}" for figure in FIGURES))
    print(f"{'sum of modules':24s} {'':4s} " + " ".join(f"{summed[figure]:12d}" for figure in FIGURES))
    print(f"{'partition packed whole':24s} {'':4s} " + " ".join(f"{total[top][figure]:12d}" for figure in FIGURES))


if __name__ == "__main__":
    main()
