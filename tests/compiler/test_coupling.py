# Coupling tests

import numpy as np
import pytest
from conftest import compile_text

from hilc import simulate, stimulus

SPLIT = """Two RC stages coupled through a capacitor
V1 in 0 dc 100
R1 in a 10
C1 a 0 100u
R2 a b 20
C2 b 0 47u
R3 b 0 50
.partition A V1 R1 C1
.partition B R2 C2 R3
.couple C1
.end
"""


def trajectory(compiled, steps):
    counts = stimulus.frame_counts(compiled.stim_ticks, compiled.stim_words, steps, compiled.groups)
    models = {p: simulate.PartitionModel(compiled.partitions[p], compiled.tables[p], counts) for p in "AB"}
    links = [(models[p], i, models[item.source[0]], compiled.partitions[item.source[0]].output_index(item.source[1]))
             for p in "AB" for i, item in enumerate(compiled.partitions[p].inputs) if item.kind == "couple"]
    rows = []
    for k in range(steps):
        for p in "AB":
            models[p].step(k)
        for target, i, source, row in links:
            target.u[i] = source.y[row]
        rows.append({s.name: models[p].x[i] for p in "AB" for i, s in enumerate(compiled.partitions[p].states)})
    return rows


def test_coupling_rows_and_inputs():
    print("the voltage goes A to B, the current B to A, as output rows and kind 1 inputs")
    compiled = compile_text(SPLIT)
    a, b = compiled.partitions["A"], compiled.partitions["B"]
    assert [o.name for o in a.outputs] == ["C1.v"]
    assert [o.name for o in b.outputs] == ["C1.i"]
    assert [(i.name, i.kind, i.source) for i in b.inputs] == [("C1.v", "couple", ("A", "C1.v"))]
    assert ("C1.i", "couple", ("B", "C1.i")) in [(i.name, i.kind, i.source) for i in a.inputs]
    selects = {}
    for address, value in compiled.writes:
        selects[address] = value
    assert selects[0x204800] == 1 | 0 << 8
    assert selects[0x104800] == 1 | 0 << 8


def test_split_matches_the_whole_circuit():
    print("the coupled pair tracks the same circuit in one partition within the one-step lag")
    steps = 3000
    whole = trajectory(compile_text(SPLIT.replace(".partition A V1 R1 C1\n.partition B R2 C2 R3\n.couple C1\n", ""), duration=steps * 1e-6), steps)
    split = trajectory(compile_text(SPLIT, duration=steps * 1e-6), steps)
    for name, scale in (("C1", 100.0), ("C2", 100.0)):
        error = max(abs(w[name] - s[name]) for w, s in zip(whole, split))
        print(f"{name}: largest difference {error:.4f} V")
        assert error < 0.005 * scale


def test_lag_is_visible_without_coupling_delay_tolerance():
    print("negative: the split is not exact, the difference is the one-step lag")
    steps = 300
    whole = trajectory(compile_text(SPLIT.replace(".partition A V1 R1 C1\n.partition B R2 C2 R3\n.couple C1\n", ""), duration=steps * 1e-6), steps)
    split = trajectory(compile_text(SPLIT, duration=steps * 1e-6), steps)
    assert max(abs(w["C2"] - s["C2"]) for w, s in zip(whole, split)) > 1e-6
