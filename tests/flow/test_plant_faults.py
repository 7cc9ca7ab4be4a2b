import csv
import sys

import pytest

from conftest import ROOT

sys.path.insert(0, str(ROOT / "scripts"))
import plant_faults  # noqa: E402

TABLE = ROOT / "tests" / "planted" / "faults.csv"
# The committed seed line, which no check of the flow judges, so a fault in
# it is missed; read from the file so that a new committed seed keeps the test.
SEED_LINE = next(line for line in (ROOT / "flow" / "settings.mk").read_text().split("\n")
                 if line.startswith("SEED = "))
OTHER_SEED_LINE = "SEED = 1" if SEED_LINE != "SEED = 1" else "SEED = 2"


def rows():
    with open(TABLE, newline="") as handle:
        return list(csv.DictReader(handle))


def test_table_is_well_formed():
    table = rows()
    assert table, "the planted-fault table is empty"
    assert list(table[0]) == plant_faults.FIELDS
    ids = [row["id"] for row in table]
    assert len(ids) == len(set(ids))
    for row in table:
        assert row["operator"] in plant_faults.OPERATORS, row
        assert row["status"] in ("active", "equivalent"), row
        assert row["checks"].split(), row
        assert row["planted"] != row["original"], row
        assert row["draw"].isdigit(), row
        if row["status"] == "equivalent":
            assert row["note"], f"{row['id']} is equivalent without a reason"
    active = [row for row in table if row["status"] == "active"]
    assert len(active) >= 3
    assert any(row["file"] in plant_faults.CONSTRAINTS + plant_faults.SETTINGS for row in active)


def test_rtl_operators():
    faults = plant_faults.rtl_faults("        if (count == 8'd149) count <= '0; // wrap")
    inverted = [text for operator, text in faults if operator == "invert_condition"]
    assert "        if (!(count == 8'd149)) count <= '0; // wrap" in inverted
    assert "        if (count != 8'd149) count <= '0; // wrap" in inverted
    faults = dict(faults)
    assert "8'd150" in faults["change_constant"]
    assert faults["change_constant"].endswith("// wrap")
    faults = dict(plant_faults.rtl_faults("    assign gap = head - tail;"))
    assert faults["swap_operands"] == "    assign gap = tail - head;"
    faults = dict(plant_faults.rtl_faults("    assign go = ready && !busy;"))
    assert faults["swap_logic_operator"] == "    assign go = ready || !busy;"
    assert plant_faults.rtl_faults("    input  logic [WIDTH-1:0] data,") == []
    assert plant_faults.rtl_faults("    // if (x == 1) comment only") == []
    faults = dict(plant_faults.rtl_faults("    logic [WIDTH-1:0] next = value[WIDTH-1:0];"))
    assert "swap_operands" not in faults and "change_constant" not in faults


def test_constraint_and_settings_operators():
    faults = dict(plant_faults.lpf_faults('FREQUENCY PORT "clk_osc" 25.0 MHz;'))
    assert faults["change_constant"] == 'FREQUENCY PORT "clk_osc" 26.0 MHz;'
    faults = dict(plant_faults.lpf_faults('IOBUF PORT "phy_mdc" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;'))
    assert faults["change_io_type"] == 'IOBUF PORT "phy_mdc" IO_TYPE=LVCMOS33 SLEWRATE=SLOW;'
    assert dict(plant_faults.lpf_faults('LOCATE COMP "enc_a" SITE "G2";'))["drop_locate"] == ""
    assert plant_faults.lpf_faults("# clocks") == []
    faults = dict(plant_faults.settings_faults("GOLDEN_ADDRESS = 0x400000"))
    assert faults["change_constant"] == "GOLDEN_ADDRESS = 0x400001"
    faults = dict(plant_faults.settings_faults("PNR_OPTIONS = --placer $(PLACER) --threads 1"))
    assert faults["add_waiver_option"].endswith("--timing-allow-fail")
    assert dict(plant_faults.settings_faults("PLACER = static"))["change_flow_option"] == "PLACER = heap"


def settings_file(root, text):
    (root / "flow").mkdir()
    path = root / "flow" / "settings.mk"
    path.write_text(text)
    return path


def speed_row(line):
    return {"id": "F900", "file": "flow/settings.mk", "line": str(line), "operator": "change_constant",
            "original": "SPEED = 8", "planted": "SPEED = 9"}


def test_recorded_line_is_planted(tmp_path, capsys):
    settings = settings_file(tmp_path, "SPEED = 8\n\nSEED = 1\nSPEED = 8\n")
    assert plant_faults.apply(str(tmp_path), speed_row(4)) == 4
    assert settings.read_text() == "SPEED = 8\n\nSEED = 1\nSPEED = 9\n"
    settings.write_text("SPEED = 8\n\nSEED = 1\nSPEED = 8\n")
    assert plant_faults.place(str(tmp_path), [speed_row(4)]) == ([], [])
    assert capsys.readouterr().out == ""


def test_moved_line_is_planted_with_a_warning(tmp_path, capsys):
    settings = settings_file(tmp_path, "# flow\n\nSEED = 1\nSPEED = 8\n")
    assert plant_faults.apply(str(tmp_path), speed_row(2)) == 4
    assert settings.read_text() == "# flow\n\nSEED = 1\nSPEED = 9\n"
    settings.write_text("# flow\n\nSEED = 1\nSPEED = 8\n")
    assert plant_faults.place(str(tmp_path), [speed_row(2)]) == ([], ["F900"])
    assert "warning, F900 moved from flow/settings.mk:2 to line 4" in capsys.readouterr().out


def test_moved_line_with_several_candidates_fails(tmp_path, capsys):
    # the nearest candidate, line 1, is the one a search by distance would take
    text = "SPEED = 8\n# flow\nSEED = 1\n\n\nSPEED = 8\n"
    settings = settings_file(tmp_path, text)
    message = "F900: flow/settings.mk:2 no longer holds its text, which occurs on lines 1, 6"
    with pytest.raises(LookupError, match=message):
        plant_faults.apply(str(tmp_path), speed_row(2))
    assert settings.read_text() == text
    assert plant_faults.place(str(tmp_path), [speed_row(2)]) == (["F900"], [])
    assert f"FAIL, {message}" in capsys.readouterr().out


def test_gone_text_fails(tmp_path, capsys):
    text = "# flow\n\nSEED = 1\nSPEED = 7\n"
    settings = settings_file(tmp_path, text)
    message = "F900: flow/settings.mk:4 no longer holds its text, which occurs nowhere in the file"
    with pytest.raises(LookupError, match=message):
        plant_faults.apply(str(tmp_path), speed_row(4))
    assert settings.read_text() == text
    assert plant_faults.place(str(tmp_path), [speed_row(4)]) == (["F900"], [])
    assert f"FAIL, {message}" in capsys.readouterr().out
    settings.unlink()
    with pytest.raises(LookupError, match="F900: flow/settings.mk is missing, so flow/settings.mk:4 is gone"):
        plant_faults.apply(str(tmp_path), speed_row(4))


def write_table(path, table):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=plant_faults.FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(table)


def fault(identity, path, original, planted, operator="change_constant", checks="flowcheck"):
    return {"id": identity, "draw": "0", "file": path, "line": "1", "operator": operator, "original": original,
            "planted": planted, "checks": checks, "status": "active", "note": ""}


def run(table, build):
    return plant_faults.run(type("Args", (), {"table": str(table), "build": str(build), "jobs": 2,
                                              "python": sys.executable, "keep": False})())


def test_missed_fault_fails_the_stage(tmp_path, capsys):
    table = tmp_path / "faults.csv"
    write_table(table, [
        fault("F901", "constraints/hil_top.lpf", 'FREQUENCY PORT "clk_osc" 25.0 MHz;',
              'FREQUENCY PORT "clk_osc" 26.0 MHz;'),
        fault("F902", "flow/settings.mk", "SPEED = 8", "SPEED = 9"),
        fault("F903", "flow/settings.mk", SEED_LINE, OTHER_SEED_LINE),
    ])
    assert run(table, tmp_path / "build") == 1
    output = capsys.readouterr().out
    assert "F901" in output and "caught by flowcheck" in output
    assert "F903" in output and "MISSED" in output
    assert "2 caught, 1 missed" in output

    # every row was recorded at line 1, so each is planted where its text now is
    lines = (ROOT / "constraints" / "hil_top.lpf").read_text().split("\n")
    number = lines.index('FREQUENCY PORT "clk_osc" 25.0 MHz;') + 1
    assert f"warning, F901 moved from constraints/hil_top.lpf:1 to line {number}" in output
    assert f"F901 constraints/hil_top.lpf:{number} change_constant: caught by flowcheck" in output
    assert "warning, F901, F902, F903 found away from the recorded line" in output


def test_short_table_fails(tmp_path):
    table = tmp_path / "faults.csv"
    write_table(table, [fault("F901", "flow/settings.mk", "SPEED = 8", "SPEED = 9")])
    assert run(table, tmp_path / "build") == 1


def test_gone_line_fails(tmp_path, capsys):
    table = tmp_path / "faults.csv"
    write_table(table, [
        fault("F901", "flow/settings.mk", "SPEED = 8", "SPEED = 9"),
        fault("F902", "flow/settings.mk", "SPEED = 8", "SPEED = 7"),
        fault("F903", "flow/settings.mk", "NO SUCH LINE = 1", "NO SUCH LINE = 2"),
    ])
    assert run(table, tmp_path / "build") == 1
    output = capsys.readouterr().out
    assert "FAIL, F903: flow/settings.mk:1 no longer holds its text, which occurs nowhere in the file" in output
    assert "1 of 3 rows cannot be placed" in output
    assert "baseline" not in output


def repeated_speed_tree(tmp_path, monkeypatch):
    tree = tmp_path / "tree"
    tree.mkdir()
    settings_file(tree, "SPEED = 8\n# flow\nSEED = 1\n\n\nSPEED = 8\n")
    monkeypatch.setattr(plant_faults, "ROOT", str(tree))


def test_ambiguous_row_fails_the_stage(tmp_path, capsys, monkeypatch):
    repeated_speed_tree(tmp_path, monkeypatch)
    table = tmp_path / "faults.csv"
    rows = [fault("F901", "flow/settings.mk", "SPEED = 8", "SPEED = 9"),
            fault("F902", "flow/settings.mk", "SEED = 1", "SEED = 2"),
            fault("F903", "flow/settings.mk", "SEED = 1", "SEED = 0")]
    rows[0]["line"] = "2"
    rows[1]["line"] = rows[2]["line"] = "3"
    write_table(table, rows)
    assert run(table, tmp_path / "build") == 1
    output = capsys.readouterr().out
    assert "FAIL, F901: flow/settings.mk:2 no longer holds its text, which occurs on lines 1, 6" in output
    assert "1 of 3 rows cannot be placed" in output
    assert "baseline" not in output


def test_prune_keeps_an_ambiguous_row(tmp_path, capsys, monkeypatch):
    repeated_speed_tree(tmp_path, monkeypatch)
    table = tmp_path / "faults.csv"
    rows = [fault("F901", "flow/settings.mk", "SPEED = 8", "SPEED = 9"),
            fault("F902", "flow/settings.mk", "SEED = 1", "SEED = 2"),
            fault("F903", "flow/settings.mk", "SPEED = 7", "SPEED = 6")]
    rows[0]["line"] = "2"
    rows[1]["line"] = "3"
    write_table(table, rows)
    assert plant_faults.prune(plant_faults.argparse.Namespace(table=str(table))) == 1
    output = capsys.readouterr().out
    assert "FAIL, F901: flow/settings.mk:2 no longer holds its text, which occurs on lines 1, 6" in output
    assert "F903 leaves the table" in output
    assert [row["id"] for row in plant_faults.read_table(str(table))] == ["F901", "F902"]


def test_failing_baseline_fails_the_stage(tmp_path, capsys):
    table = tmp_path / "faults.csv"
    write_table(table, [
        fault("F901", "flow/settings.mk", "SPEED = 8", "SPEED = 9"),
        fault("F902", "flow/settings.mk", "SPEED = 8", "SPEED = 7"),
        fault("F903", "flow/settings.mk", SEED_LINE, OTHER_SEED_LINE, checks="nosuchcheck"),
    ])
    assert run(table, tmp_path / "build") == 1
    output = capsys.readouterr().out
    assert "baseline nosuchcheck: FAIL" in output
    assert "F903 FAIL, not run" in output


def test_rtl_population_follows_nested_lists():
    files = plant_faults.rtl_files(str(ROOT))
    assert files, "rtl/files.f lists no RTL"
    assert not any(path.endswith("_stub.sv") for path in files)
    nested = [line.split()[1] for line in (ROOT / "rtl" / "files.f").read_text().splitlines()
              if line.startswith(("-f ", "-F "))]
    for listing in nested:
        assert any(path.startswith(listing.rsplit("/", 1)[0]) for path in files), listing


def test_draw_under_an_empty_path_fails(tmp_path, capsys):
    table = tmp_path / "faults.csv"
    table.write_text(TABLE.read_text())
    args = plant_faults.argparse.Namespace(table=str(table), build=str(tmp_path / "build"), seed=1, count=1,
                                           scope=["rtl"], under=["rtl/no_such_unit/"])
    assert plant_faults.draw(args) == 1
    assert "no design source under rtl/no_such_unit/" in capsys.readouterr().out
    assert table.read_text() == TABLE.read_text()


def test_list_without_closing_count_is_no_outcome(tmp_path):
    log = tmp_path / "tb.log"
    log.write_text("[1/3] start accept_boost 1500\nverilator: error, the build stopped\n")
    assert plant_faults.list_outcome(str(log)) == (None, [])
    log.write_text("[1/2] FAIL accept_boost [model] word 3\n[2/2] PASS accept_drive (1.0 s)\n1 passed, 1 failed\n")
    assert plant_faults.list_outcome(str(log)) == (1, ["accept_boost"])
