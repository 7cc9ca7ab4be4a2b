import os
import subprocess
import sys

from conftest import ROOT, SCRIPTS, require_tools, script


def test_stamp_moves_only_with_content(tmp_path):
    source = tmp_path / "input.txt"
    stamp = tmp_path / "stamps" / "stage"
    source.write_text("one\n")
    assert script("stamp.py", stamp, "--files", source, "--text", "options").returncode == 0
    first = stamp.read_text()
    os.utime(stamp, (1, 1))
    source.touch()
    script("stamp.py", stamp, "--files", source, "--text", "options")
    assert stamp.stat().st_mtime == 1, "same content must leave the stamp untouched"
    source.write_text("two\n")
    script("stamp.py", stamp, "--files", source, "--text", "options")
    assert stamp.read_text() != first
    second = stamp.read_text()
    script("stamp.py", stamp, "--files", source, "--text", "other options")
    assert stamp.read_text() != second
    source.unlink()
    script("stamp.py", stamp, "--files", source, "--text", "other options")
    assert stamp.read_text() not in (first, second)


def test_stamp_follows_a_file_list(tmp_path):
    module = tmp_path / "unit.sv"
    module.write_text("module unit; endmodule\n")
    listing = tmp_path / "files.f"
    listing.write_text(f"// design\n{module}\n")
    stamp = tmp_path / "stamp"
    script("stamp.py", stamp, "--filelist", listing)
    first = stamp.read_text()
    module.write_text("module unit; wire a; endmodule\n")
    script("stamp.py", stamp, "--filelist", listing)
    assert stamp.read_text() != first

    # a nested list whose paths are relative to itself
    (tmp_path / "sub").mkdir()
    (tmp_path / "sub" / "inner.sv").write_text("module inner; endmodule\n")
    (tmp_path / "sub" / "files.f").write_text("inner.sv\n")
    listing.write_text(f"{module}\n-F {tmp_path / 'sub' / 'files.f'}\n")
    script("stamp.py", stamp, "--filelist", listing)
    second = stamp.read_text()
    (tmp_path / "sub" / "inner.sv").write_text("module inner; wire b; endmodule\n")
    script("stamp.py", stamp, "--filelist", listing)
    assert stamp.read_text() != second


def make_stages(tmp_path):
    (tmp_path / "Makefile").write_text(
        "test-good:\n\t@echo good work\n"
        "test-bad:\n\t@echo bad work; exit 3\n"
        "test-later:\n\t@echo never\n")
    return [sys.executable, str(SCRIPTS / "run_stages.py"), "--jobs", "2", "--logs", str(tmp_path / "logs"),
            "--make", f"make -C {tmp_path}"]


def test_stage_runner_counts_failures(tmp_path):
    command = make_stages(tmp_path) + ["--after", "later:bad", "good", "bad", "later"]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode != 0
    lines = result.stdout.strip().splitlines()
    assert lines[-1] == "1 passed, 2 failed"
    assert "[good] good work" in result.stdout
    assert "not run because bad failed" in result.stdout


def test_stage_runner_passes(tmp_path):
    result = subprocess.run(make_stages(tmp_path) + ["good"], capture_output=True, text=True)
    assert result.returncode == 0
    assert result.stdout.strip().splitlines()[-1] == "1 passed, 0 failed"


def test_primitives_reach_the_netlist(tmp_path):
    require_tools()
    macros = tmp_path / "ecp5_macros.v"
    result = script("ecp5_blackboxes.py", macros)
    assert result.returncode == 0, result.stdout
    assert "(* blackbox *) module OFS1P3BX" in macros.read_text()
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()
    netlist = tmp_path / "primitives.json"
    result = subprocess.run(
        ["yosys", "-q", "-p", f"read_slang -v {datdir}/lattice/cells_bb_ecp5.v -v {macros} "
         f"{ROOT}/tests/cases/flow/primitives.sv --top primitives; synth_ecp5 -top primitives -json {netlist}; "
         "select -assert-count 1 t:EHXPLLL; select -assert-count 2 t:TRELLIS_FF"],
        capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
    assert result.returncode == 0, result.stdout + result.stderr


def test_primitives_fail_without_black_boxes(tmp_path):
    require_tools()
    result = subprocess.run(["yosys", "-q", "-p", f"read_slang {ROOT}/tests/cases/flow/primitives.sv --top primitives"],
                            capture_output=True, text=True)
    assert result.returncode != 0


def test_black_boxes_fail_without_macros(tmp_path):
    empty = tmp_path / "share"
    (empty / "lattice").mkdir(parents=True)
    for name in ("cells_ff.vh", "cells_io.vh"):
        (empty / "lattice" / name).write_text("// nothing\n")
    result = script("ecp5_blackboxes.py", tmp_path / "out.v", "--datdir", empty)
    assert result.returncode != 0
