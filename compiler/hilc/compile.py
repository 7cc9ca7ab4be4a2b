# Compile pipeline

import math

import numpy as np

from . import STEP, TICKS, circuit, quantize, simulate, stimulus
from .discretize import discretize
from .errors import CompileError
from .legs import pattern_table, shoot_mask

BASE = {"A": 0x100000, "B": 0x200000}
GATE_BASE = 0x300000
DAC_BASE = 0x400000
MACHINE_BASE = 0x500000
UNBANKED = 0x80000
KIND_CODE = {"host": 0, "couple": 1, "machine": 2}
NICE = (1.0, 1.2, 1.5, 2.0, 2.5, 3.0, 4.0, 5.0, 6.0, 8.0, 10.0)
MARGIN = 1.25
DAC_GAIN = 32767
DAC_OFFSET = 32768


def nice(value):
    if not value > 0:
        return 1.0
    exponent = math.floor(math.log10(value))
    for step in NICE:
        candidate = step * 10.0 ** exponent
        if candidate >= value * (1 - 1e-12):
            return float(f"{candidate:.6g}")
    return 10.0 ** (exponent + 1)


class Compiled:
    pass


def fold_for_budget(netlist, builder, partitions, usage, limit):
    """Latest DC sources that only feed slots, as few as the budget needs."""
    fold = set()
    for part in "AB":
        inputs = partitions[part].inputs
        excess = len(inputs) - limit
        if excess <= 0:
            continue
        columns, _ = usage[part]
        candidates = [item.name for item in inputs
                      if item.kind == "host" and item.name != "one" and columns[item.name] == 0.0]
        fold.update(candidates[-excess:])
    return fold


def build_partitions(netlist, limit, log):
    builder, partitions, usage = circuit.build(netlist)
    if any(len(p.inputs) > limit for p in partitions.values()):
        fold = fold_for_budget(netlist, builder, partitions, usage, limit)
        if fold:
            log(f"  folding {', '.join(sorted(fold))} into slot constants to fit {limit} inputs")
            builder, partitions, usage = circuit.build(netlist, fold)
    for part, partition in partitions.items():
        if len(partition.inputs) > limit:
            extra = partition.inputs[limit]
            element = netlist.elements.get(extra.name) or netlist.elements.get(extra.name.split(".")[0])
            hint = "" if limit == 12 else " (--inputs 12 allows 12)"
            raise CompileError(f"partition {part} needs {len(partition.inputs)} external inputs, "
                               f"{limit} are available{hint}", netlist.path, element.line if element else None)
    return builder, partitions


def assign_fullscales(netlist, partitions, models, machine_model, log, warnings):
    given = {name: value for name, (value, _) in netlist.fullscales.items()}
    for part in "AB":
        partition = partitions[part]
        model = models[part]
        for i, state in enumerate(partition.states):
            key = state.name
            if state.kind == "machine":
                key = f"{state.element}.{'i' if state.name.split('.')[1].startswith('i') else 'psi'}"
            elif state.kind == "oscillator":
                state.fullscale = 1.25 if state.name.endswith(".sin") else 2.5
                continue
            peak = model.peak_x[i]
            if state.kind == "machine":
                twin = state.name.replace("alpha", "beta") if "alpha" in state.name else state.name.replace("beta", "alpha")
                peak = max(peak, model.peak_x[partition.state_index(twin)])
            if key in given:
                state.fullscale, state.given = given[key], True
                if peak > state.fullscale:
                    warnings.append(f"{state.name} reaches {peak:.4g} {state.unit} in the estimate run, above its full scale {state.fullscale:g}")
            else:
                state.fullscale = nice(MARGIN * peak)
    if machine_model is not None:
        name = machine_model.model.partition.machine.name
        key = f"{name}.speed"
        if key in given:
            machine_model.fullscale = given[key]
        else:
            machine_model.fullscale = nice(MARGIN * max(machine_model.peak_w, 1.0))
    for part in "AB":
        partition = partitions[part]
        model = models[part]
        for o, row in enumerate(partition.outputs):
            if row.fullscale is not None:
                if model.peak_y[o] > row.fullscale:
                    warnings.append(f"output {row.name} reaches {model.peak_y[o]:.4g} {row.unit} in the estimate run, above its full scale {row.fullscale:g}")
                continue
            element = row.name.rsplit(".", 1)[0]
            owner_state = None
            if row.kind == "couple":
                for other in partitions.values():
                    for state in other.states:
                        if state.name == element and state.unit == row.unit:
                            owner_state = state
            if owner_state is not None:
                row.fullscale = owner_state.fullscale
            else:
                row.fullscale = nice(max(MARGIN * model.peak_y[o], fit_floor(partition, o, partitions, machine_model)))
        for k, row in enumerate(partition.tests):
            leg = partition.legs[k]
            row.fullscale = max(partition.states[partition.state_index(name)].fullscale for _, name in leg.current)

    # inputs follow the rows that feed them
    for part in "AB":
        partition = partitions[part]
        for item in partition.inputs:
            if item.kind == "host":
                item.fullscale = 2.0 * abs(item.value) if item.value else 1.0
            elif item.kind == "couple":
                source_part, row_name = item.source
                item.fullscale = partitions[source_part].outputs[partitions[source_part].output_index(row_name)].fullscale
            else:
                machine = partition.machine
                psi = partition.states[partition.state_index(f"{machine.name}.psialpha")].fullscale
                item.fullscale = machine_model.fullscale * psi


def fit_floor(partition, o, partitions, machine_model):
    """Smallest output full scale at which the row's ordinary coefficients fit shift 0."""
    scales = []
    for state in partition.states:
        scales.append(state.fullscale)
    for item in partition.inputs:
        if item.kind == "host":
            scales.append(2.0 * abs(item.value) if item.value else 1.0)
        elif item.kind == "couple":
            source = partitions[item.source[0]]
            scales.append(next((s.fullscale for s in source.states if f"{s.name}.v" == item.source[1] and s.unit == "V"), None))
        else:
            scales.append(None)
    for slot in partition.slots:
        scale = signal_fullscale(partition, slot.signal) if slot.signal[0] != "u" else None
        scales.append(None if slot.shoot_through else (scale * quantize.TICK_FACTOR if scale else None))
    row = partition.output_rows[o]
    floor = 0.0
    for value, scale in zip(row, scales):
        if scale is not None:
            floor = max(floor, abs(value) * scale / 7.99)
    return floor


def signal_fullscale(partition, signal):
    kind, name = signal
    if kind == "x":
        return partition.states[partition.state_index(name)].fullscale
    if kind == "u":
        return partition.inputs[partition.input_index(name)].fullscale
    return 2.0


def signal_select(partition, signal):
    kind, name = signal
    if kind == "x":
        return partition.state_index(name)
    if kind == "u":
        return 16 + partition.input_index(name)
    return 63


def quantize_partition(netlist, partition, tables, warnings):
    nx, nu = len(partition.states), len(partition.inputs)
    column_scales = ([s.fullscale for s in partition.states] + [u.fullscale for u in partition.inputs]
                     + [signal_fullscale(partition, s.signal) * quantize.TICK_FACTOR for s in partition.slots])
    path = netlist.path
    names = [s.name for s in partition.states]

    # Shoot-through columns may not set a row's shift; a short through the
    # rails clips to the mantissa range, as the row would saturate anyway.
    clippable = np.array([False] * (nx + nu) + [s.shoot_through for s in partition.slots])
    _, state_q = quantize.quantize_rows(partition.state_rows, [s.fullscale for s in partition.states], column_scales, names, path, "state", clippable)
    test_norm, test_q = quantize.quantize_rows(partition.test_rows, [t.fullscale for t in partition.tests], column_scales,
                                               [t.name for t in partition.tests], path, "test", clippable)
    _, output_q = quantize.quantize_rows(partition.output_rows, [o.fullscale for o in partition.outputs], column_scales,
                                         [o.name for o in partition.outputs], path, "output", clippable)
    for kind, rows, results in (("state", names, state_q), ("test", [t.name for t in partition.tests], test_q),
                                ("output", [o.name for o in partition.outputs], output_q)):
        for name, result in zip(rows, results):
            if result["clipped"]:
                warnings.append(f"partition {partition.name} {kind} row {name}: {result['clipped']} shoot-through coefficient(s) clipped to the mantissa range")
    partition.quantized = {"state": state_q, "test": test_q, "output": output_q}
    partition.column_scales = column_scales
    for k, leg in enumerate(partition.legs):
        table = tables[leg.group]
        h, change = quantize.hysteresis(test_norm[k, nx + nu:], partition.slots, leg.group, table)
        if h > 131071:
            raise CompileError(f"{leg.element.name}: hysteresis {h} does not fit 17 bits; raise the full scale of its current", path, leg.element.line)
        partition.tests[k].hysteresis = h
        partition.tests[k].change = change

    # coefficient matrix, 40 rows by 44 columns
    matrix = np.zeros((40, 44), dtype=np.int64)
    shifts = np.zeros(40, dtype=np.int64)
    columns = list(range(nx)) + [16 + i for i in range(nu)] + [28 + j for j in range(len(partition.slots))]
    for base, results in ((0, state_q), (16, test_q), (28, output_q)):
        for i, result in enumerate(results):
            matrix[base + i, columns] = result["mantissas"]
            shifts[base + i] = result["shift"]
    partition.matrix = matrix
    partition.shifts = shifts
    partition.column_mask = column_mask(matrix)


def column_mask(matrix):
    """Bit c is set when column c has a nonzero coefficient in any row."""
    mask = 0
    for column in np.flatnonzero(np.any(matrix != 0, axis=0)):
        mask |= 1 << int(column)
    return mask


def machine_settings(partitions, machine_model):
    if machine_model is None:
        return None
    partition = machine_model.model.partition
    machine = partition.machine
    p = machine.params
    fs_i = partition.states[partition.state_index(f"{machine.name}.ialpha")].fullscale
    fs_psi = partition.states[partition.state_index(f"{machine.name}.psialpha")].fullscale
    fs_w = machine_model.fullscale
    fs_torque = machine_model.torque_gain * fs_i * fs_psi
    speed_decay, speed_gain = machine_model.speed_decay, machine_model.speed_gain
    exact = {}
    shift = None
    for candidate in range(15, -1, -1):
        scale = 2.0 ** (14 + candidate)
        values = {
            "kte": speed_gain * fs_torque / fs_w * scale,
            "kf": speed_decay * scale,
            "kload": -speed_gain * p["tload"] / fs_w * 2.0 ** (31 + candidate) / 131071,
        }
        rounded = {k: int(math.floor(v + 0.5)) for k, v in values.items()}
        if all(-131072 <= v <= 131071 for v in rounded.values()):
            shift, exact = candidate, values
            break
    if shift is None:
        raise CompileError(f"{machine.name}: machine constants do not fit 18 bits; raise the speed full scale")
    mantissas = {k: int(math.floor(v + 0.5)) for k, v in exact.items()}
    errors = {k: (abs(mantissas[k] - v) / abs(v) if v else 0.0) for k, v in exact.items()}
    select = []
    for suffix in ("ialpha", "ibeta", "psialpha", "psibeta"):
        select.append({"partition": partition.name, "state": partition.state_index(f"{machine.name}.{suffix}")})
    speed = int(max(-2 ** 31, min(2 ** 31 - 1, math.floor(p["speed"] / fs_w * 2 ** 31 + 0.5))))
    return {
        "name": machine.name,
        "partition": partition.name,
        "select": select,
        "kte": mantissas["kte"], "kf": mantissas["kf"], "kload": mantissas["kload"], "shift": shift,
        "relative_error": errors,
        "speed_fullscale": fs_w,
        "torque_fullscale": fs_torque,
        "initial_speed": speed,
        "speed_unit": "rad/s",
        "electrical_speed_factor": p["poles"] / 2,
    }


def dac_channels(netlist, partitions):
    names = []
    for output in netlist.outputs:
        for part in "AB":
            rows = [r.name for r in partitions[part].outputs]
            if output.name in rows:
                row = partitions[part].outputs[rows.index(output.name)]
                names.append((output.name, (0 if part == "A" else 16) + rows.index(output.name), row.fullscale, row.unit))
    for part in "AB":
        for s, state in enumerate(partitions[part].states):
            names.append((state.name, (32 if part == "A" else 48) + s, state.fullscale, state.unit))
    channels = []
    for channel in range(16):
        if channel < len(names):
            name, select, fullscale, unit = names[channel]
            channels.append({"channel": channel, "signal": name, "select": select, "fullscale": fullscale,
                             "unit": unit, "gain": DAC_GAIN, "offset": DAC_OFFSET})
        else:
            channels.append({"channel": channel, "signal": None, "select": 0, "fullscale": None,
                             "unit": None, "gain": 0, "offset": DAC_OFFSET})
    return channels


def register_writes(compiled):
    writes = []

    def put(address, value, width=32):
        writes.append((address, int(value) & ((1 << width) - 1)))

    for part in "AB":
        base = BASE[part]
        partition = compiled.partitions[part]
        for row in range(40):
            for col in range(44):
                put(base + (row * 64 + col) * 4, partition.matrix[row, col], 18)
        for row in range(40):
            put(base + 0x4000 + row * 4, partition.shifts[row])
        for k in range(12):
            put(base + 0x4100 + k * 4, partition.tests[k].hysteresis if k < len(partition.tests) else 0)
        for j in range(16):
            if j < len(partition.slots):
                slot = partition.slots[j]
                select = signal_select(partition, slot.signal)
                put(base + 0x4200 + j * 8, slot.group | slot.destination << 4 | select << 8)
                put(base + 0x4204 + j * 8, compiled.constant if select == 63 else 0, 18)
            else:
                # An all-zero slot would follow group 0, so an unused slot takes a zero constant.
                put(base + 0x4200 + j * 8, 63 << 8)
                put(base + 0x4204 + j * 8, 0)
        conduction = {leg.group: k for k, leg in enumerate(partition.legs)}
        for g in range(16):
            put(base + 0x4300 + g * 4, (1 | conduction[g] << 4) if g in conduction else 0)
        for g in range(16):
            for p in range(16):
                dpos, dneg = compiled.tables[part][g][p]
                put(base + 0x4400 + (g * 16 + p) * 4, dpos | dneg << 2)
        for i in range(12):
            if i < len(partition.inputs):
                item = partition.inputs[i]
                index = 0
                if item.kind == "couple":
                    source_part, row_name = item.source
                    index = compiled.partitions[source_part].output_index(row_name)
                elif item.kind == "machine":
                    index = item.source
                put(base + 0x4800 + i * 4, KIND_CODE[item.kind] | index << 8)
            else:
                put(base + 0x4800 + i * 4, 0)
        put(base + 0x4900, partition.column_mask & 0xFFFFFFFF)
        put(base + 0x4904, partition.column_mask >> 32 & 0xFFF)

    for g in range(16):
        word, mask = 0, 0
        if g < len(compiled.groups):
            group = compiled.groups[g]
            for slot, gate in enumerate(group["gates"]):
                word |= (gate | 0x80) << (8 * slot)
            mask = shoot_mask(group["kind"])
        put(GATE_BASE + g * 4, word)
        put(GATE_BASE + 0x100 + g * 4, mask)

    machine = compiled.machine
    for n in range(4):
        if machine:
            entry = machine["select"][n]
            put(MACHINE_BASE + n * 4, (0 if entry["partition"] == "A" else 1) | entry["state"] << 4)
        else:
            put(MACHINE_BASE + n * 4, 0)
    put(MACHINE_BASE + 0x10, machine["kte"] if machine else 0, 18)
    put(MACHINE_BASE + 0x14, machine["kf"] if machine else 0, 18)
    put(MACHINE_BASE + 0x18, machine["kload"] if machine else 0, 18)
    put(MACHINE_BASE + 0x1C, machine["shift"] if machine else 0)

    for channel in compiled.dac:
        put(DAC_BASE + channel["channel"] * 16, channel["select"])
        put(DAC_BASE + channel["channel"] * 16 + 4, channel["gain"], 18)
        put(DAC_BASE + channel["channel"] * 16 + 8, channel["offset"], 18)

    # unbanked: host input values and the initial speed
    for part in "AB":
        partition = compiled.partitions[part]
        for i in range(12):
            value = 0
            if i < len(partition.inputs) and partition.inputs[i].kind == "host":
                item = partition.inputs[i]
                value = quantize.signal_value(item.value, item.fullscale)
            put(BASE[part] + UNBANKED + i * 4, value, 18)
    put(MACHINE_BASE + UNBANKED, machine["initial_speed"] if machine else 0)
    return writes


def compile_netlist(netlist, inputs=8, duration=0.1, estimate=None, log=print):
    compiled = Compiled()
    compiled.netlist = netlist
    warnings = []

    log(f"building partitions of {netlist.path}")
    builder, partitions = build_partitions(netlist, inputs, log)
    for part in "AB":
        partition = partitions[part]
        warnings.extend(partition.warnings)
        log(f"  partition {part}: {len(partition.states)} states, {len(partition.inputs)} inputs, "
            f"{len(partition.slots)} sources, {len(partition.tests)} tests, {len(partition.outputs)} outputs")
        discretize(partition)
    compiled.partitions = partitions
    compiled.groups = builder.groups
    tables = {}
    for part in "AB":
        table = [[(0, 0)] * 16 for _ in range(16)]
        for leg in partitions[part].legs:
            table[leg.group] = pattern_table(leg.element.leg)
        tables[part] = table
    compiled.tables = tables

    # stimulus
    total = int(round(duration / STEP)) * TICKS
    if total <= 0:
        raise CompileError("duration must be at least one step", netlist.path)
    log(f"writing gate stimulus for {total // TICKS} steps")
    compiled.stim_ticks, compiled.stim_words = stimulus.levels(netlist.pwms, total)

    # estimate run
    steps = int(round((estimate if estimate is not None else duration) / STEP))
    steps = max(1, min(steps, total // TICKS))
    log(f"estimate run over {steps} steps")
    counts = stimulus.frame_counts(compiled.stim_ticks, compiled.stim_words, steps, builder.groups)
    models, machine_model = simulate.run(partitions, tables, counts, steps, log)
    compiled.models = models
    assign_fullscales(netlist, partitions, models, machine_model, log, warnings)

    # fixed point
    compiled.constant = quantize.signal_value(1.0, 2.0)
    for part in "AB":
        quantize_partition(netlist, partitions[part], tables[part], warnings)
        mask = partitions[part].column_mask
        log(f"  partition {part}: {bin(mask).count('1')} of {32 + inputs} columns issued, mask {mask:011x}")
    compiled.machine = machine_settings(partitions, machine_model)
    compiled.dac = dac_channels(netlist, partitions)
    compiled.warnings = warnings
    compiled.estimate_steps = steps
    compiled.duration = duration
    compiled.inputs = inputs
    compiled.writes = register_writes(compiled)
    for warning in warnings:
        log(f"  warning: {warning}")
    return compiled
