import pytest

from conftest import ROOT, script

SETTINGS = ROOT / "flow" / "settings.mk"
CLOCKS = ROOT / "flow" / "clocks.tsv"
LPF = ROOT / "constraints" / "hil_top.lpf"


def run(settings=SETTINGS, clocks=CLOCKS, lpf=LPF):
    return script("flow_check.py", "--settings", settings, "--clocks", clocks, "--lpf", lpf)


def test_committed_settings_pass():
    result = run()
    assert result.returncode == 0, result.stdout


SETTINGS_FAULTS = {
    "speed": ("SPEED = 8", "SPEED = 7"),
    "device": ("DEVICE = 85k", "DEVICE = 45k"),
    "package": ("PACKAGE = CABGA381", "PACKAGE = CABGA256"),
    "allow_fail": ("PNR_OPTIONS = --placer $(PLACER)", "PNR_OPTIONS = --placer $(PLACER) --timing-allow-fail"),
    "allow_unconstrained": ("PNR_OPTIONS = --placer $(PLACER)",
                            "PNR_OPTIONS = --placer $(PLACER) --lpf-allow-unconstrained"),
    "placer": ("PLACER = static", "PLACER = simulated"),
    "flash_size": ("FLASH_MBIT = 128", "FLASH_MBIT = 129"),
    "golden_misaligned": ("GOLDEN_ADDRESS = 0x400000", "GOLDEN_ADDRESS = 0x401000"),
    "golden_too_low": ("GOLDEN_ADDRESS = 0x400000", "GOLDEN_ADDRESS = 0x100000"),
    "spare_overlap": ("SPARE_ADDRESS = 0x800000", "SPARE_ADDRESS = 0x500000"),
    "unparsed": ("PLACER = static", "PLACER static"),
}


@pytest.mark.parametrize("name", sorted(SETTINGS_FAULTS))
def test_faulty_settings_fail(tmp_path, name):
    old, new = SETTINGS_FAULTS[name]
    text = SETTINGS.read_text()
    assert old in text
    path = tmp_path / "settings.mk"
    path.write_text(text.replace(old, new, 1))
    result = run(settings=path)
    assert result.returncode != 0, result.stdout
    assert "FAIL" in result.stdout


LPF_FAULTS = {
    "osc_frequency": ('FREQUENCY PORT "clk_osc" 25.0 MHz;', 'FREQUENCY PORT "clk_osc" 26.0 MHz;'),
    "rxc_frequency_gone": ('FREQUENCY PORT "rgmii_rxc" 125.0 MHz;', ''),
    "unlisted_frequency": ('FREQUENCY PORT "clk_osc" 25.0 MHz;',
                           'FREQUENCY PORT "clk_osc" 25.0 MHz;\nFREQUENCY PORT "phy_mdc" 2.5 MHz;'),
}


@pytest.mark.parametrize("name", sorted(LPF_FAULTS))
def test_faulty_lpf_frequency_fails(tmp_path, name):
    old, new = LPF_FAULTS[name]
    text = LPF.read_text()
    assert old in text
    path = tmp_path / "hil_top.lpf"
    path.write_text(text.replace(old, new, 1))
    result = run(lpf=path)
    assert result.returncode != 0, result.stdout


def test_faulty_clock_table_fails(tmp_path):
    path = tmp_path / "clocks.tsv"
    path.write_text(CLOCKS.read_text().replace("clock\tmhz", "clock\tfrequency", 1))
    assert run(clocks=path).returncode != 0
    path.write_text(CLOCKS.read_text().replace("clk_osc\t25\t", "clk_osc\tfast\t", 1))
    assert run(clocks=path).returncode != 0


def test_missing_file_fails(tmp_path):
    assert run(settings=tmp_path / "absent.mk").returncode != 0
