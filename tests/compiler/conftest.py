# Compiler test fixtures

import os
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "compiler"))
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from hilc import netlist  # noqa: E402
from hilc.compile import compile_netlist  # noqa: E402
from hilc.output import write_all  # noqa: E402


def quiet(*args):
    pass


def compile_text(text, duration=2e-3, inputs=8, path="case.cir"):
    return compile_netlist(netlist.parse(text, path), inputs=inputs, duration=duration, log=quiet)


def compile_case(name, directory, duration="2m", extra=()):
    result = run_cli([str(CASES / f"{name}.cir"), "-o", str(directory), "--duration", duration, *extra])
    assert result.returncode == 0, result.stderr
    return directory / f"{name}.img", directory / f"{name}.meta.json", directory / f"{name}.stim"


def run_cli(args):
    environment = dict(os.environ, PYTHONPATH=str(ROOT / "compiler"))
    return subprocess.run([sys.executable, "-m", "hilc", *args], capture_output=True, text=True, env=environment, cwd=ROOT)


@pytest.fixture(scope="session")
def compiled_cases(tmp_path_factory):
    directory = tmp_path_factory.mktemp("cases")
    built = {}
    for name in ("boost", "boost_dcm", "drive", "pv_npc", "dense", "saturation"):
        print(f"compiling {name}")
        built[name] = compile_case(name, directory)
    return built
