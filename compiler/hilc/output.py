# Image, description and stimulus files

import json
import os
import tempfile

import numpy as np

from . import STEP, TICKS, stimulus
from .circuit import DESTINATION_NAMES
from .compile import signal_fullscale, signal_select
from .legs import shoot_mask


def signal_name(partition, signal):
    kind, name = signal
    return name if kind != "c" else "constant"


def spectral_radius(partition, quantized):
    nx = len(partition.states)
    if nx == 0:
        return 0.0, 0.0
    exact = float(np.abs(np.linalg.eigvals(partition.Ad)).max())
    delta = np.array([q["mantissas"][:nx] * 2.0 ** -(14 + q["shift"]) for q in quantized])
    rounded = float(np.abs(np.linalg.eigvals(np.eye(nx) + delta)).max())
    return exact, rounded


def partition_meta(compiled, part):
    partition = compiled.partitions[part]
    quantized = partition.quantized
    states = [{"index": i, "name": s.name, "kind": s.kind, "unit": s.unit, "fullscale": s.fullscale,
               "fullscale_given": s.given, "element": s.element} for i, s in enumerate(partition.states)]
    inputs = []
    for i, item in enumerate(partition.inputs):
        entry = {"index": i, "column": 16 + i, "name": item.name, "kind": item.kind, "unit": item.unit,
                 "fullscale": item.fullscale}
        if item.kind == "host":
            entry["value"] = item.value
        elif item.kind == "couple":
            source_part, row_name = item.source
            entry["source"] = {"partition": source_part, "output": compiled.partitions[source_part].output_index(row_name), "name": row_name}
        else:
            entry["source"] = {"machine_output": item.source}
        inputs.append(entry)
    sources = []
    for j, slot in enumerate(partition.slots):
        scale = signal_fullscale(partition, slot.signal)
        sources.append({"index": j, "column": 28 + j, "leg": slot.leg, "group": slot.group,
                        "destination": DESTINATION_NAMES[slot.destination], "destination_code": slot.destination,
                        "signal": signal_name(partition, slot.signal), "select": signal_select(partition, slot.signal),
                        "fullscale": scale, "unit": None,
                        "column_fullscale": partition.column_scales[len(partition.states) + len(partition.inputs) + j]})
        if slot.signal[0] == "x":
            sources[-1]["unit"] = partition.states[partition.state_index(slot.signal[1])].unit
        elif slot.signal[0] == "u":
            sources[-1]["unit"] = partition.inputs[partition.input_index(slot.signal[1])].unit
        else:
            sources[-1]["unit"] = "1"
            sources[-1]["constant"] = compiled.constant
    tests = []
    for k, row in enumerate(partition.tests):
        leg = partition.legs[k]
        tests.append({"index": k, "row": 16 + k, "name": row.name, "leg": row.leg, "group": leg.group,
                      "unit": row.unit, "fullscale": row.fullscale, "hysteresis": row.hysteresis,
                      "hysteresis_si": row.hysteresis / 131072 * row.fullscale,
                      "change_full_range_lsb": row.change})
    outputs = [{"index": o, "row": 28 + o, "name": row.name, "kind": row.kind, "expression": row.expression,
                "unit": row.unit, "fullscale": row.fullscale} for o, row in enumerate(partition.outputs)]
    legs = [{"name": leg.element.name, "kind": leg.element.leg, "group": leg.group, "reference": leg.reference,
             "test": k, "shoot_through_modeled": leg.element.leg in ("halfbridge", "npc") and not leg.shoot_through_dropped}
            for k, leg in enumerate(partition.legs)]
    rows = []
    for base, kind, names, results in ((0, "state", [s.name for s in partition.states], quantized["state"]),
                                       (16, "test", [t.name for t in partition.tests], quantized["test"]),
                                       (28, "output", [o.name for o in partition.outputs], quantized["output"])):
        for i, result in enumerate(results):
            rows.append({"row": base + i, "kind": kind, "name": names[i], "shift": result["shift"],
                         "mantissa_error_max": result["mantissa_error_max"], "flushed": result["flushed"],
                         "row_error_lsb": result["row_error_lsb"], "clipped": result["clipped"]})
    exact, rounded = spectral_radius(partition, quantized["state"])
    columns = [c for c in range(44) if partition.column_mask >> c & 1]
    return {"states": states, "inputs": inputs, "sources": sources, "tests": tests, "outputs": outputs,
            "legs": legs, "rows": rows, "spectral_radius": {"exact": exact, "quantized": rounded},
            "column_mask": f"{partition.column_mask:011x}", "columns": columns}


def meta(compiled, name):
    netlist = compiled.netlist
    coupling = []
    for part in "AB":
        for i, item in enumerate(compiled.partitions[part].inputs):
            if item.kind == "couple":
                source_part, row_name = item.source
                coupling.append({"name": row_name, "from": source_part,
                                 "output": compiled.partitions[source_part].output_index(row_name),
                                 "to": part, "input": i, "fullscale": item.fullscale, "unit": item.unit})
    groups = []
    for g, group in enumerate(compiled.groups):
        groups.append({"index": g, "kind": group["kind"], "gates": group["gates"],
                       "legs": [{"partition": p, "leg": leg} for p, leg in group["legs"]],
                       "shoot_mask": shoot_mask(group["kind"])})
    return {
        "format": "aventurine meta 1",
        "circuit": name,
        "title": netlist.title,
        "step": STEP,
        "ticks_per_step": TICKS,
        "external_inputs": compiled.inputs,
        "duration": compiled.duration,
        "estimate_steps": compiled.estimate_steps,
        "shoot_through_resistance": netlist.shoot_through,
        "partitions": {part: partition_meta(compiled, part) for part in "AB"},
        "groups": groups,
        "coupling": coupling,
        "machine": compiled.machine,
        "dac": compiled.dac,
        "warnings": compiled.warnings,
    }


def write_all(compiled, directory, name, log=print):
    os.makedirs(directory, exist_ok=True)
    targets = {
        "img": os.path.join(directory, f"{name}.img"),
        "meta": os.path.join(directory, f"{name}.meta.json"),
        "stim": os.path.join(directory, f"{name}.stim"),
    }
    staged = {}
    try:
        for key in targets:
            handle, staged[key] = tempfile.mkstemp(dir=directory, prefix=f".{name}.", suffix=".tmp")
            os.close(handle)
        with open(staged["img"], "w", encoding="ascii") as handle:
            handle.write("# aventurine image 1\n")
            handle.write(f"# circuit {name}\n")
            for address, value in compiled.writes:
                handle.write(f"{address:08x} {value:08x}\n")
        with open(staged["meta"], "w", encoding="ascii") as handle:
            json.dump(meta(compiled, name), handle, indent=1)
            handle.write("\n")
        stimulus.write(staged["stim"], compiled.stim_ticks, compiled.stim_words, f"circuit {name}")
        for key, target in targets.items():
            os.replace(staged[key], target)
            log(f"wrote {target}")
    finally:
        for path in staged.values():
            if os.path.exists(path):
                os.unlink(path)
    return targets
