import os
import pathlib
import re
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPTS = ROOT / "scripts"
TOOLS = ("yosys", "nextpnr-ecp5", "ecppack", "ecpmulti")


def settings():
    values = {}
    for line in (ROOT / "flow" / "settings.mk").read_text().splitlines():
        match = re.match(r"^([A-Z][A-Z0-9_]*)\s*=\s*(.*?)\s*$", line.split("#", 1)[0])
        if match:
            values[match.group(1)] = re.sub(r"\$\((\w+)\)", lambda ref: values.get(ref.group(1), ""), match.group(2))
    return values


def script(name, *args, cwd=ROOT):
    return subprocess.run([sys.executable, str(SCRIPTS / name), *map(str, args)], capture_output=True, text=True,
                          cwd=cwd)


def require_tools():
    # a missing tool fails the test, it never skips it
    missing = [tool for tool in TOOLS if shutil.which(tool) is None]
    assert not missing, f"tools missing from PATH: {', '.join(missing)}"


@pytest.fixture(scope="session")
def flow_settings():
    return settings()


@pytest.fixture(scope="session")
def blink_build(tmp_path_factory):
    # build the blink flash image through the Makefile's own recipe
    require_tools()
    build = tmp_path_factory.mktemp("blink") / "build"
    env = dict(os.environ, TMPDIR="/tmp")
    env.pop("MAKEFLAGS", None)
    env.pop("MAKELEVEL", None)
    result = subprocess.run(["make", "--no-print-directory", "-C", str(ROOT), f"BUILD={build}",
                             f"PYTHON={sys.executable}", "test-flash"], capture_output=True, text=True, env=env)
    assert result.returncode == 0, result.stdout + result.stderr
    return build / "blink"


@pytest.fixture(scope="session")
def blink_run(blink_build, tmp_path_factory, flow_settings):
    # one run folder laid out as the pnr target writes it
    folder = tmp_path_factory.mktemp("run") / "seed1"
    folder.mkdir()
    command = ["nextpnr-ecp5", "-q", f"--{flow_settings['DEVICE']}", "--package", flow_settings["PACKAGE"],
               "--speed", flow_settings["SPEED"], "--lpf", str(ROOT / flow_settings["LPF"]),
               *flow_settings["PNR_OPTIONS"].split(), "--seed", "1", "--json", str(blink_build / "blink.json"),
               "--write", str(folder / "routed.json"), "--report", str(folder / "report.json"),
               "-l", str(folder / "nextpnr.log")]
    (folder / "command.txt").write_text(" ".join(command) + "\n")
    result = subprocess.run(command, capture_output=True, text=True)
    (folder / "status").write_text(f"{result.returncode}\n")
    assert result.returncode == 0, result.stderr
    clocks = folder.parent / "clocks.tsv"
    clocks.write_text("clock\tmhz\tlpf_port\treport\tnames\nclk_osc\t25\tclk_osc\trequired\tclk_osc\n")
    return folder, clocks
