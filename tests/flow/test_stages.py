import os
import shutil
import subprocess
import sys

import pytest

from conftest import ROOT

sys.path.insert(0, str(ROOT / "scripts"))
import plant_faults  # noqa: E402


@pytest.fixture(scope="module")
def tree(tmp_path_factory):
    target = tmp_path_factory.mktemp("tree") / "main"
    plant_faults.copy_tree(str(ROOT), str(target))
    return target


def make(tree, target, build, *extra):
    env = dict(os.environ)
    env.pop("MAKEFLAGS", None)
    env.pop("MAKELEVEL", None)
    return subprocess.run(["make", "--no-print-directory", "-C", str(tree), target, f"BUILD={build}",
                           f"PYTHON={sys.executable}", *extra], capture_output=True, text=True, env=env)


@pytest.mark.parametrize("output, passes", [
    ("5 passed, 0 failed", True),
    ("model: 5 passed, 0 failed", True),
    ("3 passed, 1 failed", False),
    ("0 passed, 0 failed", False),
    ("all good", False),
])
def test_model_stage_reads_the_count(tree, tmp_path, output, passes):
    model = tree / "model"
    saved = (model / "Makefile").read_text() if (model / "Makefile").exists() else None
    (model / "Makefile").write_text(f"test:\n\t@echo checking\n\t@echo '{output}'\n")
    try:
        result = make(tree, "test-model", tmp_path / "build")
    finally:
        if saved is not None:
            (model / "Makefile").write_text(saved)
    assert (result.returncode == 0) == passes, result.stdout + result.stderr


def test_empty_test_folder_fails(tree, tmp_path):
    folder = tree / "tests" / "compiler"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir()
    result = make(tree, "test-compiler", tmp_path / "build")
    assert result.returncode != 0
    assert "collected no test" in result.stdout


def test_missing_test_folder_fails(tree, tmp_path):
    shutil.rmtree(tree / "tests" / "reference", ignore_errors=True)
    result = make(tree, "test-reference", tmp_path / "build")
    assert result.returncode != 0
    assert "tests/reference is missing" in result.stdout


def test_missing_file_list_fails(tree, tmp_path):
    for target in ("test-lint", "test-synth"):
        result = make(tree, target, tmp_path / "build", "RTL_FILES=rtl/absent.f")
        assert result.returncode != 0
    assert "rtl/absent.f is missing" in result.stdout


def test_missing_testbench_fails(tree, tmp_path):
    shutil.rmtree(tree / "tb", ignore_errors=True)
    result = make(tree, "test-tb", tmp_path / "build")
    assert result.returncode != 0
    assert "tb/Makefile is missing" in result.stdout
