import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
LPF = ROOT / "constraints" / "hil_top.lpf"


def run_check(lpf):
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "pin_check.py"), "--lpf", str(lpf), "--top", str(ROOT / "rtl" / "top" / "hil_top.sv")],
        capture_output=True, text=True,
    )


def test_committed_plan_passes():
    result = run_check(LPF)
    assert result.returncode == 0, result.stdout
    assert "115 ports placed" in result.stdout


BAD = {
    "pin_not_in_package": ('SITE "A4";', 'SITE "Z99";'),
    "two_vccio_in_bank": ('IOBUF PORT "phy_mdc" IO_TYPE=LVCMOS25', 'IOBUF PORT "phy_mdc" IO_TYPE=LVCMOS33'),
    "port_missing": ('LOCATE COMP "dac_sclk" SITE "B16";', ''),
    "pin_used_twice": ('SITE "A5";', 'SITE "A4";'),
    "rxc_off_pclk": ('LOCATE COMP "rgmii_rxc" SITE "B11";', 'LOCATE COMP "rgmii_rxc" SITE "E6";'),
    "gate_off_left_side": ('LOCATE COMP "gate_in[7]" SITE "B3";', 'LOCATE COMP "gate_in[7]" SITE "U17";'),
    "unparsed_line": ('BLOCK RESETPATHS;', 'BLOK RESETPATHS;'),
    "unknown_port": ('LOCATE COMP "flash_miso" SITE "V2";', 'LOCATE COMP "flash_miso" SITE "V2";\nLOCATE COMP "spare" SITE "R1";'),
}


@pytest.mark.parametrize("name", sorted(BAD))
def test_faulty_plan_fails(tmp_path, name):
    old, new = BAD[name]
    text = LPF.read_text()
    assert old in text
    bad = tmp_path / f"{name}.lpf"
    bad.write_text(text.replace(old, new, 1))
    result = run_check(bad)
    assert result.returncode != 0, f"{name} passed:\n{result.stdout}"
    assert "FAIL" in result.stdout
