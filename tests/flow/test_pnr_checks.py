import json
import shutil
import struct
import zlib

import pytest

from conftest import ROOT, script


@pytest.fixture
def run_copy(blink_run, tmp_path):
    folder, clocks = blink_run
    copy = tmp_path / "seed1"
    shutil.copytree(folder, copy)
    return copy, clocks


def timing(folder, clocks):
    return script("timing_check.py", folder, "--clocks", clocks)


def test_clean_run_passes(blink_run):
    folder, clocks = blink_run
    result = timing(folder, clocks)
    assert result.returncode == 0, result.stdout


def test_allow_fail_option_fails(run_copy):
    folder, clocks = run_copy
    command = folder / "command.txt"
    command.write_text(command.read_text().strip() + " --timing-allow-fail\n")
    result = timing(folder, clocks)
    assert result.returncode != 0
    assert "--timing-allow-fail" in result.stdout


def test_allow_unconstrained_option_fails(run_copy):
    folder, clocks = run_copy
    command = folder / "command.txt"
    command.write_text(command.read_text().strip() + " --lpf-allow-unconstrained\n")
    assert timing(folder, clocks).returncode != 0


def test_allow_fail_setting_fails(run_copy):
    folder, clocks = run_copy
    routed = json.loads((folder / "routed.json").read_text())
    next(iter(routed["modules"].values()))["settings"]["timing/allowFail"] = "00000000000000000000000000000001"
    (folder / "routed.json").write_text(json.dumps(routed))
    result = timing(folder, clocks)
    assert result.returncode != 0
    assert "timing/allowFail" in result.stdout


def test_missed_target_fails(run_copy):
    folder, clocks = run_copy
    clocks.with_name("fast.tsv").write_text(clocks.read_text().replace("\t25\t", "\t2500\t"))
    result = timing(folder, clocks.with_name("fast.tsv"))
    assert result.returncode != 0
    assert "target 2500 MHz" in result.stdout


def test_unlisted_clock_fails(run_copy):
    folder, clocks = run_copy
    other = clocks.with_name("other.tsv")
    other.write_text(clocks.read_text().replace("clk_osc", "clk_other"))
    result = timing(folder, other)
    assert result.returncode != 0
    assert "matches no single clock target" in result.stdout


def test_required_clock_without_figure_fails(run_copy):
    folder, clocks = run_copy
    extra = clocks.with_name("extra.tsv")
    extra.write_text(clocks.read_text() + "clk_core\t90\t-\trequired\tclk_core\n")
    result = timing(folder, extra)
    assert result.returncode != 0
    assert "clk_core has no Fmax figure" in result.stdout


def test_hold_violation_fails(run_copy):
    folder, clocks = run_copy
    with open(folder / "nextpnr.log", "a") as log:
        log.write("Info: 3 Hold/min time violations (showing 10 worst paths):\n")
    result = timing(folder, clocks)
    assert result.returncode != 0
    assert "3 hold violations" in result.stdout


def test_failed_exit_and_missing_files_fail(run_copy):
    folder, clocks = run_copy
    (folder / "status").write_text("1\n")
    (folder / "report.json").unlink()
    result = timing(folder, clocks)
    assert result.returncode != 0
    assert "status 1" in result.stdout
    assert "no report" in result.stdout


def test_report_excerpt(blink_run, tmp_path):
    folder, clocks = blink_run
    out = tmp_path / "1.md"
    result = script("pnr_report.py", "--log", folder / "nextpnr.log", "--report", folder / "report.json",
                    "--clocks", clocks, "--seed", "1", "--out", out)
    assert result.returncode == 0, result.stdout
    text = out.read_text()
    assert "| clk_osc |" in text and "| met |" in text
    assert "| LUT4 | TRELLIS_COMB |" in text
    summary = tmp_path / "seeds.md"
    result = script("pnr_report.py", "--summary", folder, "--clocks", clocks, "--out", summary)
    assert "| clk_osc | 25 |" in summary.read_text()


def test_report_without_log_fails(tmp_path):
    result = script("pnr_report.py", "--log", tmp_path / "absent.log", "--seed", "1",
                    "--clocks", ROOT / "flow" / "clocks.tsv", "--out", tmp_path / "1.md")
    assert result.returncode != 0


def read_png(path):
    data = path.read_bytes()
    assert data[:8] == b"\x89PNG\r\n\x1a\n"
    position, chunks = 8, {}
    while position < len(data):
        length = struct.unpack(">I", data[position:position + 4])[0]
        kind = data[position + 4:position + 8]
        body = data[position + 8:position + 8 + length]
        crc = struct.unpack(">I", data[position + 8 + length:position + 12 + length])[0]
        assert zlib.crc32(kind + body) & 0xFFFFFFFF == crc
        chunks.setdefault(kind, b"")
        chunks[kind] += body
        position += 12 + length
    return data, chunks


def test_placement_picture(blink_run, tmp_path):
    folder, _ = blink_run
    out = tmp_path / "1.png"
    result = script("placement_png.py", folder / "routed.json", out, "--title", "blink seed 1")
    assert result.returncode == 0, result.stdout
    assert "u_fast" in result.stdout and "u_slow" in result.stdout
    data, chunks = read_png(out)
    width, height = struct.unpack(">II", chunks[b"IHDR"][:8])
    assert (width, height) == (600, 500)
    assert len(data) < 100 * 1024
    assert len(zlib.decompress(chunks[b"IDAT"])) == height * (width + 1)


def test_placement_picture_without_placement_fails(tmp_path):
    unplaced = tmp_path / "unplaced.json"
    unplaced.write_text(json.dumps({"modules": {"top": {"cells": {"a": {"attributes": {}}}, "netnames": {}}}}))
    result = script("placement_png.py", unplaced, tmp_path / "out.png")
    assert result.returncode != 0
