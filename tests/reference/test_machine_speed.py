# Machine speed row of the accuracy script

import importlib.util
import pathlib

import numpy as np
import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]

spec = importlib.util.spec_from_file_location("accuracy", ROOT / "scripts" / "accuracy.py")
accuracy = importlib.util.module_from_spec(spec)
spec.loader.exec_module(accuracy)

META = {"partitions": {"A": {"states": [
    {"index": 0, "name": "M1.ialpha", "kind": "machine", "unit": "A", "fullscale": 20.0}]}, "B": {"states": []}},
    "machine": {"name": "M1", "partition": "A", "speed_fullscale": 200.0}}


def traces(speed_error):
    steps = 1000
    time = np.arange(steps) * 1e-6
    current = 5 * np.sin(2 * np.pi * 1e3 * time)
    speed = 150 - 2e3 * time
    reference = {"step": np.arange(steps), "M1.ialpha": current, "M1.speed": speed}
    model = {"step": np.arange(steps), "A.x0": np.round(current / 20 * 2 ** 31),
             "speed": np.round((speed + speed_error * 200) / 200 * 2 ** 31)}
    return model, reference


def test_speed_is_listed_and_not_judged():
    model, reference = traces(0.01)
    rows = accuracy.compare("synthetic", META, model, reference)
    speed = rows[-1]
    print(f"{speed['partition']}.{speed['state']}: RMS {speed['rms']:.4f} % of {speed['fullscale']:g} "
          f"{speed['unit']}, judged {speed['judged']}")
    assert speed["state"] == "M1.speed" and speed["unit"] == "rad/s"
    assert abs(speed["rms"] - 1.0) < 1e-3
    assert not speed["judged"] and speed["pass"]


def test_missing_speed_column_fails():
    print("negative: a model trace without the speed column")
    model, reference = traces(0.0)
    del model["speed"]
    with pytest.raises(accuracy.Failure, match="no column speed for M1.speed"):
        accuracy.compare("synthetic", META, model, reference)


def test_missing_reference_speed_fails():
    print("negative: a reference trace without M1.speed")
    model, reference = traces(0.0)
    del reference["M1.speed"]
    with pytest.raises(accuracy.Failure, match="reference trace has no column M1.speed"):
        accuracy.compare("synthetic", META, model, reference)
