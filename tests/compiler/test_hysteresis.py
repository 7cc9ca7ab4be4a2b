# Hysteresis tests

import json
import math

import numpy as np
import pytest
import stepper
from conftest import CASES, compile_text


def full_range_change(partition, leg_index):
    """Test change in SI when all 150 ticks move from dpos to dneg, every signal at full scale."""
    from hilc.legs import pattern_table
    leg = partition.legs[leg_index]
    nx, nu = len(partition.states), len(partition.inputs)
    row = partition.test_matrix[leg_index, :nx] @ partition.Bd[:, nu:]
    worst = 0.0
    for dpos, dneg in pattern_table(leg.element.leg):
        if dpos == dneg:
            continue
        by_signal = {}
        for j, slot in enumerate(partition.slots):
            if slot.group == leg.group:
                moved = (slot.destination == dneg) - (slot.destination == dpos)
                scale = partition.states[partition.state_index(slot.signal[1])].fullscale if slot.signal[0] == "x" else \
                    partition.inputs[partition.input_index(slot.signal[1])].fullscale
                by_signal[slot.signal] = by_signal.get(slot.signal, 0.0) + row[j] * moved * scale
        worst = max(worst, sum(abs(v) for v in by_signal.values()))
    return worst


def test_hysteresis_covers_one_step_of_f():
    print("h = ceil(change / 128) + 2 LSB, at least the change for one step of f")
    compiled = compile_text((CASES / "boost_dcm.cir").read_text())
    partition = compiled.partitions["A"]
    test = partition.tests[0]
    change_lsb = full_range_change(partition, 0) / test.fullscale * 131072
    assert test.hysteresis >= change_lsb / 256
    assert test.hysteresis == math.ceil(change_lsb / 128) + 2 or abs(test.hysteresis - (change_lsb / 128 + 2)) < 1.01
    print(f"change over the range of f {change_lsb:.1f} LSB, h {test.hysteresis}")


def dcm_nonconverged(image, stim, steps, hysteresis=None):
    writes = stepper.read_image(image)
    ticks, words = stepper.read_stimulus(stim)
    counts = stepper.frame_counts(ticks, words, steps, stepper.gate_groups(writes))
    partition = stepper.Partition(writes, 0x100000)
    if hysteresis is not None:
        partition.hysteresis[0] = hysteresis
    for k in range(steps):
        partition.step([[int(c) for c in row] for row in counts[k]], [partition.host[i] for i in range(12)])
    return partition.nonconverged


def test_discontinuous_boost_converges(compiled_cases):
    print("boost_dcm: every step converges with the compiled hysteresis")
    image, _, stim = compiled_cases["boost_dcm"]
    assert dcm_nonconverged(image, stim, 1200) == 0


def test_without_hysteresis_steps_fail_to_converge(compiled_cases):
    print("negative: with h = 0 the same run runs out of correction cycles")
    image, _, stim = compiled_cases["boost_dcm"]
    assert dcm_nonconverged(image, stim, 1200, hysteresis=0) > 50
