import importlib.util
import pathlib
import subprocess
import sys

import numpy as np
import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "accuracy.py"

spec = importlib.util.spec_from_file_location("accuracy", SCRIPT)
accuracy = importlib.util.module_from_spec(spec)
spec.loader.exec_module(accuracy)

META = {"partitions": {"A": {"states": [
    {"index": 0, "name": "L1", "kind": "inductor", "unit": "A", "fullscale": 25.0},
    {"index": 1, "name": "C1", "kind": "capacitor", "unit": "V", "fullscale": 200.0},
    {"index": 2, "name": "osc50.sin", "kind": "oscillator", "unit": "1", "fullscale": 1.0}]},
    "B": {"states": []}}}


def traces(current_error):
    steps = 1000
    time = np.arange(steps) * 1e-6
    current = 10 + 5 * np.sin(2 * np.pi * 1e3 * time)
    voltage = 100 + 20 * np.cos(2 * np.pi * 1e3 * time)
    reference = {"step": np.arange(steps), "L1": current, "C1": voltage}
    model = {"step": np.arange(steps),
             "A.x0": np.round((current + current_error * 25) / 25 * 2 ** 31),
             "A.x1": np.round(voltage / 200 * 2 ** 31), "A.x2": np.zeros(steps),
             "A.passes": np.zeros(steps), "B.passes": np.zeros(steps),
             "A.converged": np.ones(steps), "B.converged": np.ones(steps)}
    return model, reference


def write_csv(path, columns, rows):
    path.write_text(",".join(columns) + "\n" + "".join(",".join(str(v) for v in row) + "\n" for row in rows))


def test_small_error_passes():
    model, reference = traces(0.01)
    rows = accuracy.compare("synthetic", META, model, reference)
    print([(row["state"], round(row["rms"], 4)) for row in rows])
    assert [row["state"] for row in rows] == ["L1", "C1"]
    assert abs(rows[0]["rms"] - 1.0) < 1e-3 and rows[0]["pass"]
    assert rows[1]["rms"] < 1e-3 and rows[1]["pass"]


def test_three_percent_error_misses():
    model, reference = traces(0.03)
    rows = accuracy.compare("synthetic", META, model, reference)
    print([(row["state"], round(row["rms"], 4), row["pass"]) for row in rows])
    assert not rows[0]["pass"]


def test_missing_reference_column_fails():
    model, reference = traces(0.0)
    del reference["C1"]
    with pytest.raises(accuracy.Failure, match="reference trace has no column C1"):
        accuracy.compare("synthetic", META, model, reference)


def test_missing_convergence_column_fails():
    model, _ = traces(0.0)
    del model["B.converged"]
    with pytest.raises(accuracy.Failure, match="no column B.converged"):
        accuracy.convergence(model, {"A.nonconv": 0, "B.nonconv": 0, "A.saturated": 0, "B.saturated": 0,
                                     "overruns": 0})


def test_overrun_fails():
    model, _ = traces(0.0)
    with pytest.raises(accuracy.Failure, match="overruns"):
        accuracy.convergence(model, {"A.nonconv": 0, "B.nonconv": 0, "A.saturated": 0, "B.saturated": 0,
                                     "overruns": 2})


def test_trace_reader_rejects_bad_files(tmp_path):
    good = tmp_path / "good.csv"
    write_csv(good, ["step", "L1"], [[0, 1.5], [1, 2.5]])
    assert list(accuracy.read_trace(good, 2, "test")["L1"]) == [1.5, 2.5]

    short = tmp_path / "short.csv"
    write_csv(short, ["step", "L1"], [[0, 1.5]])
    with pytest.raises(accuracy.Failure, match="expected 2"):
        accuracy.read_trace(short, 2, "test")

    garbled = tmp_path / "garbled.csv"
    write_csv(garbled, ["step", "L1"], [[0, 1.5], [1, "x"]])
    with pytest.raises(accuracy.Failure, match="unparsed line"):
        accuracy.read_trace(garbled, 2, "test")

    with pytest.raises(accuracy.Failure, match="was not written"):
        accuracy.read_trace(tmp_path / "absent.csv", 2, "test")


def test_summary_reader_rejects_unknown_lines():
    assert accuracy.read_summary("steps 10\nA.nonconv 3\n", "test") == {"steps": 10, "A.nonconv": 3}
    with pytest.raises(accuracy.Failure, match="unparsed summary line"):
        accuracy.read_summary("steps 10\nsomething odd\n", "test")


def test_missing_circuit_fails_the_run(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), "--cases", "no_such_circuit", "--duration", "0.001",
                             "--hilsim", "/bin/true", "--work", str(tmp_path)], capture_output=True, text=True)
    print(result.stdout)
    assert result.returncode == 1
    assert "tests/cases/no_such_circuit.cir is missing" in result.stdout


def test_boost_end_to_end(tmp_path):
    # short run through the compiler, the model and the reference
    result = subprocess.run([sys.executable, str(SCRIPT), "--cases", "boost", "--duration", "0.002",
                             "--work", str(tmp_path), "--record", str(tmp_path / "record.md")],
                            capture_output=True, text=True, timeout=900)
    print(result.stdout)
    assert result.returncode == 0
    record = (tmp_path / "record.md").read_text()
    assert "| boost | A.L1 |" in record and "MISS" not in record
