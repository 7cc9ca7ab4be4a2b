# Shoot-through on every leg of pv_npc in the bit-exact model

import json
import os
import pathlib
import subprocess
import sys

import numpy as np
import pytest
import shoot_stimulus as plan

from hilref import topology

ROOT = pathlib.Path(__file__).resolve().parents[2]
TICKS = 150
STEPS = plan.STEPS
STATE_SCALE = 2 ** 31
ROW_SCALE = 2 ** 17
OUTPUT_OF_LEG = {"Xa": ("A", "va"), "Xb2": ("B", "vb"), "Xc": ("B", "vc")}
TOLERANCE = 0.5


class CheckFailed(AssertionError):
    pass


@pytest.fixture(scope="module")
def case(tmp_path_factory):
    work = tmp_path_factory.mktemp("shoot_through")
    print("building hilsim")
    build = subprocess.run(["make", "-C", str(ROOT / "model"), f"BUILD_DIR={work / 'model'}", "hilsim"],
                           capture_output=True, text=True)
    assert build.returncode == 0, build.stderr[-2000:]

    # Compile with the default length, so the image is the one the testbench loads.
    print("compiling pv_npc")
    environment = dict(os.environ, PYTHONPATH=str(ROOT / "compiler"))
    result = subprocess.run([sys.executable, "-m", "hilc", str(plan.CIRCUIT), "-o", str(work)],
                            capture_output=True, text=True, env=environment, cwd=ROOT)
    assert result.returncode == 0, result.stderr
    return {"work": work, "hilsim": work / "model" / "hilsim", "image": work / "pv_npc.img",
            "base": work / "pv_npc.stim", "meta": json.loads((work / "pv_npc.meta.json").read_text())}


def hilsim(case, stimulus, steps, image=None, trace=None):
    command = [str(case["hilsim"]), "--image", str(image or case["image"]), "--stim", str(stimulus),
               "--steps", str(steps), "--summary"]
    if trace:
        command += ["--trace", str(trace)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    if result.returncode != 0:
        raise CheckFailed(f"hilsim exited with {result.returncode}: {result.stderr.strip()[-500:]}")
    summary = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if len(fields) != 2 or not fields[1].lstrip("-").isdigit():
            raise CheckFailed(f"unparsed hilsim summary line '{line}'")
        summary[fields[0]] = int(fields[1])
    if "shoot_through_frames" not in summary:
        raise CheckFailed("hilsim summary has no shoot_through_frames")
    if not trace:
        return summary, None
    header = trace.read_text().split("\n", 1)[0].split(",")
    data = np.loadtxt(trace, delimiter=",", skiprows=1, ndmin=2)
    if data.shape != (steps, len(header)):
        raise CheckFailed(f"hilsim trace has shape {data.shape}, expected {steps} rows of {len(header)}")
    return summary, {name: data[:, index] for index, name in enumerate(header)}


def spoiled(case, name, address, value):
    """Copy of the image with one register write changed."""
    key = f"{address:08x} "
    lines = case["image"].read_text().splitlines()
    if not any(line.startswith(key) for line in lines):
        raise CheckFailed(f"the image writes no register at {address:08x}")
    changed = [key + f"{value:08x}" if line.startswith(key) else line for line in lines]
    path = case["work"] / f"{name}.img"
    path.write_text("\n".join(changed) + "\n")
    return path


def check_flags(case, image=None):
    totals = hilsim(case, plan.OUTPUT, STEPS, image)[0]["shoot_through_frames"]
    shorts = sum(1 for event in plan.EVENTS if event[3])
    print(f"  {totals} shoot-through frames in {STEPS} steps, {shorts} events short a rail")
    for step, leg, pattern, shorting in plan.EVENTS:
        before = hilsim(case, plan.OUTPUT, step, image)[0]["shoot_through_frames"]
        after = hilsim(case, plan.OUTPUT, step + 1, image)[0]["shoot_through_frames"]
        print(f"  step {step}, {leg} pattern {pattern:04b}: SHOOT_THROUGH_COUNT {before} -> {after}")
        if after - before != int(shorting):
            raise CheckFailed(f"step {step}: {leg} pattern {pattern:04b} counted {after - before} shoot-through "
                              f"frames, expected {int(shorting)}")
    if totals != shorts:
        raise CheckFailed(f"{totals} shoot-through frames counted, expected {shorts}")


def volts(meta, trace, part, name):
    rows = meta["partitions"][part]
    for state in rows["states"]:
        if state["name"] == name:
            return trace[f"{part}.x{state['index']}"] * state["fullscale"] / STATE_SCALE
    for output in rows["outputs"]:
        if output["name"] == name:
            return trace[f"{part}.y{output['index']}"] * output["fullscale"] / ROW_SCALE
    raise CheckFailed(f"partition {part} has no state or output row {name}")


def rail_levels(meta, trace, step):
    """Rail voltages against o at the start of a step, and the middle of p and n."""
    high = volts(meta, trace, "A", "C1")[step - 1]
    low = -volts(meta, trace, "A", "C2")[step - 1]
    return {"p": high, "o": 0.0, "n": low, "middle": (high + low) / 2}


def base_destination(edges, gates, step):
    """Destination of the leg's own PWM pattern over the forced ticks; it must not depend on the current."""
    found = set()
    for tick in range(step * TICKS + plan.START, step * TICKS + plan.START + plan.LENGTH):
        level = plan.level_at(edges, tick)
        pattern = sum(1 << bit for bit, gate in enumerate(gates) if level >> gate & 1)
        positive, negative = topology.NPC[pattern]
        if positive != negative:
            raise CheckFailed(f"step {step}: the forced ticks fall in dead time, move the event")
        found.add(positive)
    if len(found) != 1:
        raise CheckFailed(f"step {step}: the PWM pattern changes inside the forced ticks, move the event")
    return found.pop()


def check_destinations(case, image=None):
    meta = case["meta"]
    shoot = hilsim(case, plan.OUTPUT, STEPS, image, case["work"] / "shoot.csv")[1]
    base = hilsim(case, case["base"], STEPS, image, case["work"] / "base.csv")[1]
    edges = plan.pwm_stimulus()
    gates = plan.leg_gates()
    for step, leg, pattern, shorting in plan.EVENTS:
        if not shorting:
            continue
        part, row = OUTPUT_OF_LEG[leg]
        rails_shoot, rails_base = rail_levels(meta, shoot, step), rail_levels(meta, base, step)
        destination = base_destination(edges, gates[leg], step)

        # The forced ticks put the output at the middle of p and n, the other
        # ticks follow the PWM on each run's own rails.
        share = plan.LENGTH / TICKS
        expected = (share * (rails_shoot["middle"] - rails_shoot[destination])
                    + rails_shoot[destination] - rails_base[destination])
        got = volts(meta, shoot, part, row)[step] - volts(meta, base, part, row)[step]
        earlier = volts(meta, shoot, part, row)[step - 1] - volts(meta, base, part, row)[step - 1]
        print(f"  step {step}, {leg} pattern {pattern:04b} over PWM level {destination}: output {row} moves "
              f"{got:+.3f} V, expected {expected:+.3f} V, step before {earlier:+.3f} V")
        if abs(got - expected) > TOLERANCE:
            raise CheckFailed(f"step {step}: {leg} output {row} moved {got:+.3f} V, the shoot-through "
                              f"destination gives {expected:+.3f} V")

        # Both rails must carry the short in the same step.
        if part == "A":
            drop = [np.diff(volts(meta, shoot, "A", name) - volts(meta, base, "A", name))[step - 1]
                    for name in ("C1", "C2")]
            print(f"  step {step}: C1 and C2 fall {drop[0]:+.3f} V and {drop[1]:+.3f} V against the PWM run")
            carried = all(value < -0.1 for value in drop)
        else:
            drawn = [np.diff(volts(meta, shoot, "B", name) - volts(meta, base, "B", name))[step - 1]
                     for name in ("C1.i", "C2.i")]
            print(f"  step {step}: current drawn from C1 and C2 rises {drawn[0]:+.2f} A and {drawn[1]:+.2f} A")
            carried = all(value > 1.0 for value in drawn)
        if not carried:
            raise CheckFailed(f"step {step}: the rails of {leg} carry no shoot-through current")


def test_committed_stimulus_is_current():
    print(f"regenerating {plan.OUTPUT.name}")
    fresh = plan.text(plan.build(plan.pwm_stimulus()))
    assert plan.OUTPUT.read_text() == fresh, f"run python3 tests/reference/shoot_stimulus.py to rewrite {plan.OUTPUT}"


def test_every_leg_has_its_shoot_through_terms(case):
    legs = [leg for part in "AB" for leg in case["meta"]["partitions"][part]["legs"] if leg["kind"] == "npc"]
    print("  " + ", ".join(f"{leg['name']} {leg['shoot_through_modeled']}" for leg in legs))
    assert len(legs) == 3 and all(leg["shoot_through_modeled"] for leg in legs)


def test_flag_in_the_step_of_each_event(case):
    print("shoot-through frames counted step by step")
    check_flags(case)


def test_destination_in_the_step_of_each_short(case):
    print("leg outputs and rail currents in the step of each short")
    check_destinations(case)


def test_check_sees_a_cleared_mask(case):
    print("negative: leg c's group without its shoot-through mask")
    image = spoiled(case, "no_mask", 0x30010C, 0)
    with pytest.raises(CheckFailed, match="step 2700"):
        check_flags(case, image)


def test_check_sees_a_wrong_destination(case):
    print("negative: pattern 1110 of leg b sent to o instead of the shoot-through destination")
    image = spoiled(case, "to_o", 0x200000 + 0x4400 + (2 * 16 + 0b1110) * 4, 0b0101)
    with pytest.raises(CheckFailed, match="step 2400"):
        check_destinations(case, image)
