# Image round trip

import json

import pytest
import stepper

from hilc.compile import BASE

BANKED_PER_PARTITION = 40 * 44 + 40 + 12 + 32 + 16 + 256 + 12 + 2
UNBANKED_PER_PARTITION = 12


def decode_against_meta(writes, meta):
    """Every coefficient, shift, slot and selector of the image agrees with the description."""
    for part in "AB":
        base = BASE[part]
        description = meta["partitions"][part]
        partition = stepper.Partition(writes, base)
        for row in description["rows"]:
            if partition.shift[row["row"]] != row["shift"]:
                raise AssertionError(f"{part} row {row['name']}: shift {partition.shift[row['row']]} against {row['shift']}")
        for source in description["sources"]:
            group, destination, select, _ = partition.slots[source["index"]]
            if (group, destination, select) != (source["group"], source["destination_code"], source["select"]):
                raise AssertionError(f"{part} slot {source['index']} differs from the description")
        for item in description["inputs"]:
            kind = {"host": 0, "couple": 1, "machine": 2}[item["kind"]]
            if partition.select[item["index"]][0] != kind:
                raise AssertionError(f"{part} input {item['name']}: kind {partition.select[item['index']][0]}")
        used = 0
        for column in range(44):
            if partition.coef[:, column].any():
                used |= 1 << column
        if partition.mask != used:
            raise AssertionError(f"{part} column mask {partition.mask:011x}, nonzero columns {used:011x}")
        if description["column_mask"] != f"{used:011x}" or description["columns"] != [c for c in range(44) if used >> c & 1]:
            raise AssertionError(f"{part} column mask of the description differs")
        for test in description["tests"]:
            if partition.hysteresis[test["index"]] != test["hysteresis"]:
                raise AssertionError(f"{part} test {test['name']}: hysteresis differs")
            if partition.conduction[test["group"]] != (1, test["index"]):
                raise AssertionError(f"{part} group {test['group']}: conduction entry differs")


def test_image_round_trip(compiled_cases):
    for name, (image, meta_path, _) in compiled_cases.items():
        print(f"round trip {name}")
        writes = stepper.read_image(image)
        meta = json.loads(meta_path.read_text())
        decode_against_meta(writes, meta)
        lines = [l for l in image.read_text().splitlines() if not l.startswith("#")]
        assert len(lines) == len(writes), "an address is written twice"
        expected = 2 * (BANKED_PER_PARTITION + UNBANKED_PER_PARTITION) + 32 + 8 + 48 + 1
        assert len(writes) == expected
        for address in writes:
            unit = address >> 20
            assert 1 <= unit <= 5
            if not address & 0x80000:
                assert not address & 0x10000, "banked tables are written to bank 0"


def test_image_header_and_comments(compiled_cases):
    image = compiled_cases["boost"][0]
    lines = image.read_text().splitlines()
    assert lines[0] == "# aventurine image 1"
    assert lines[1] == "# circuit boost"


def test_round_trip_check_catches_a_changed_shift(compiled_cases):
    print("negative: a shift that differs from the description fails the check")
    image, meta_path, _ = compiled_cases["boost"]
    writes = stepper.read_image(image)
    writes[BASE["A"] + 0x4000] ^= 1
    with pytest.raises(AssertionError, match="shift"):
        decode_against_meta(writes, json.loads(meta_path.read_text()))


def test_round_trip_check_catches_a_closed_column(compiled_cases):
    print("negative: a used column left out of the mask fails the check")
    image, meta_path, _ = compiled_cases["drive"]
    writes = stepper.read_image(image)
    meta = json.loads(meta_path.read_text())
    column = meta["partitions"]["B"]["columns"][-1]
    assert column >= 32
    writes[BASE["B"] + 0x4904] &= ~(1 << (column - 32))
    with pytest.raises(AssertionError, match="column mask"):
        decode_against_meta(writes, meta)


def test_column_mask_per_circuit(compiled_cases):
    for name, (image, meta_path, _) in compiled_cases.items():
        meta = json.loads(meta_path.read_text())
        counts = [len(meta["partitions"][part]["columns"]) for part in "AB"]
        print(f"{name}: columns issued A {counts[0]}, B {counts[1]}")
        for part in "AB":
            description = meta["partitions"][part]
            columns = description["columns"]
            assert all(c < 16 + len(description["inputs"]) or c >= 28 for c in columns)
            assert len(columns) <= 16 + len(description["inputs"]) + len(description["sources"])
    assert len(json.loads(compiled_cases["dense"][1].read_text())["partitions"]["A"]["columns"]) > 32


def test_reader_rejects_bad_images(tmp_path):
    print("negative: malformed image files")
    cases = {
        "title": "# aventurine image 2\n00100000 00000000\n",
        "short": "# aventurine image 1\n100000 0\n",
        "align": "# aventurine image 1\n00100002 00000000\n",
        "hex": "# aventurine image 1\n0010000g 00000000\n",
    }
    for name, text in cases.items():
        path = tmp_path / f"{name}.img"
        path.write_text(text)
        with pytest.raises(stepper.ImageError):
            stepper.read_image(path)


def test_stimulus_file(compiled_cases, tmp_path):
    for name, (_, _, stim) in compiled_cases.items():
        print(f"stimulus {name}")
        ticks, words = stepper.read_stimulus(stim)
        assert ticks[0] == 0 and ticks[-1] < 2000 * 150
    bad = tmp_path / "bad.stim"
    bad.write_text("# aventurine stimulus 1\n0 00000000\n10 00000001\n10 00000000\n")
    with pytest.raises(stepper.ImageError, match="increase"):
        stepper.read_stimulus(bad)


def test_meta_fields(compiled_cases):
    meta = json.loads(compiled_cases["drive"][1].read_text())
    print("meta.json carries names, full scales, groups, coupling and errors")
    assert meta["format"] == "aventurine meta 1"
    for part in "AB":
        description = meta["partitions"][part]
        for key in ("states", "inputs", "sources", "tests", "outputs", "legs", "rows", "spectral_radius"):
            assert key in description
        for entry in description["states"] + description["inputs"] + description["outputs"] + description["tests"]:
            assert entry["fullscale"] > 0 and entry["unit"]
        for row in description["rows"]:
            assert 0 <= row["mantissa_error_max"] <= 1
    assert {c["name"] for c in meta["coupling"]} == {"Cdc.v", "Cdc.i"}
    assert meta["machine"]["partition"] == "B"
    assert len(meta["dac"]) == 16
