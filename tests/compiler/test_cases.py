# Test circuit checks

import json

import pytest


@pytest.mark.parametrize("name", ["boost", "boost_dcm", "drive", "pv_npc", "dense", "saturation"])
def test_case_compiles(compiled_cases, name):
    image, meta_path, stim = compiled_cases[name]
    meta = json.loads(meta_path.read_text())
    print(name, meta["title"])
    assert image.stat().st_size and stim.stat().st_size
    assert meta["title"]


def test_dense_fills_both_partitions(compiled_cases):
    meta = json.loads(compiled_cases["dense"][1].read_text())
    for part in "AB":
        description = meta["partitions"][part]
        counts = [len(description[k]) for k in ("states", "sources", "inputs", "tests", "outputs")]
        print(part, counts)
        assert counts == [16, 16, 8, 12, 12]
        assert any(source["select"] == 63 for source in description["sources"])
    assert len(meta["groups"]) == 16


def test_drive_uses_both_partitions_and_the_machine(compiled_cases):
    meta = json.loads(compiled_cases["drive"][1].read_text())
    kinds = {part: {i["kind"] for i in meta["partitions"][part]["inputs"]} for part in "AB"}
    assert "couple" in kinds["A"] and {"couple", "machine"} <= kinds["B"]
    assert meta["machine"]["select"][0]["partition"] == "B"


def test_saturation_case_saturates(compiled_cases):
    import stepper
    image, meta_path, stim = compiled_cases["saturation"]
    partitions, _, _ = stepper.run(image, stim, 1500)
    print("saturated steps", partitions["A"].saturated)
    assert partitions["A"].saturated > 0
    assert max(partitions["A"].x) == 2 ** 31 - 1 or min(partitions["A"].x) == -2 ** 31


def test_pv_npc_power_factor_arithmetic():
    import math
    e, r, x, current = 325.27, 0.5, 2 * math.pi * 50 * 10e-3, 10.0
    phasor = complex(e, 0) + complex(r, x) * current * complex(0.9, -math.sqrt(1 - 0.81))
    dead = 4 / math.pi * 1e-6 * 10e3 * 360
    command = phasor + dead * complex(0.9, -math.sqrt(1 - 0.81))
    assert abs(command) / 360 == pytest.approx(0.96784, abs=2e-4)
    assert math.degrees(math.atan2(command.imag, command.real)) == pytest.approx(3.966, abs=2e-3)
