# Image against the double model

import json

import numpy as np
import pytest
import stepper
from conftest import CASES

from hilc import netlist, simulate, stimulus
from hilc.compile import compile_netlist
from hilc.output import write_all


def float_run(compiled, steps):
    counts = stimulus.frame_counts(compiled.stim_ticks, compiled.stim_words, steps, compiled.groups)
    models = {p: simulate.PartitionModel(compiled.partitions[p], compiled.tables[p], counts) for p in "AB"}
    machine = None
    for p in "AB":
        if compiled.partitions[p].machine is not None:
            machine = simulate.MachineModel(compiled.partitions[p], models[p])
    links = [(models[p], i, models[item.source[0]], compiled.partitions[item.source[0]].output_index(item.source[1]))
             for p in "AB" for i, item in enumerate(compiled.partitions[p].inputs) if item.kind == "couple"]
    states = []
    for k in range(steps):
        if machine:
            machine.latch()
        for p in "AB":
            models[p].step(k)
        if machine:
            machine.update()
        for target, i, source, row in links:
            target.u[i] = source.y[row]
        states.append(np.concatenate([models[p].x for p in "AB"]))
    return np.array(states)


def integer_run(image, stim, meta, steps):
    sizes = [len(meta["partitions"][p]["states"]) for p in "AB"]
    partitions, _, trace = stepper.run(image, stim, steps,
                                       record=lambda parts, m: parts["A"].x[:sizes[0]] + parts["B"].x[:sizes[1]])
    scales = np.array([s["fullscale"] for p in "AB" for s in meta["partitions"][p]["states"]])
    return np.array(trace, dtype=float) / 2 ** 31 * scales, scales, partitions


def compare(image, stim, meta, compiled, steps):
    fixed, scales, partitions = integer_run(image, stim, meta, steps)
    exact = float_run(compiled, steps)
    return np.sqrt(np.mean((fixed - exact) ** 2, axis=0)) / scales, partitions


@pytest.fixture(scope="module")
def built(tmp_path_factory):
    directory = tmp_path_factory.mktemp("bitexact")
    result = {}
    for name in ("boost_dcm", "drive", "pv_npc"):
        print(f"compiling {name} for 1.5 ms")
        compiled = compile_netlist(netlist.read(CASES / f"{name}.cir"), duration=1.5e-3, log=lambda *a: None)
        write_all(compiled, directory, name, log=lambda *a: None)
        result[name] = (compiled, directory / f"{name}.img", directory / f"{name}.stim",
                        json.loads((directory / f"{name}.meta.json").read_text()))
    return result


@pytest.mark.parametrize("name", ["boost_dcm", "drive", "pv_npc"])
def test_image_steps_like_the_float_model(built, name):
    print(f"{name}: the solver-chapter integer step on the image against the double model")
    compiled, image, stim, meta = built[name]
    error, partitions = compare(image, stim, meta, compiled, 1500)
    print("largest RMS error", float(error.max()), "of full scale")
    assert error.max() < 0.002
    assert partitions["A"].nonconverged == 0 and partitions["B"].nonconverged == 0


def test_a_wrong_shift_is_caught(built, tmp_path):
    print("negative: one row shift off by one breaks the agreement")
    compiled, image, stim, meta = built["boost_dcm"]
    lines = image.read_text().splitlines()
    address = f"{0x100000 + 0x4000 + 4:08x}"
    changed = [f"{address} {int(l.split()[1], 16) - 1:08x}" if l.startswith(address) else l for l in lines]
    bad = tmp_path / "bad.img"
    bad.write_text("\n".join(changed) + "\n")
    error, _ = compare(bad, stim, meta, compiled, 1500)
    assert error.max() > 0.002
