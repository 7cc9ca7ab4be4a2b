import pathlib
import sys

import numpy as np
import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "reference"))
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import hilref  # noqa: E402

STEP = 1e-6


class Result:
    def __init__(self, columns, rows, simulation):
        self.columns = columns
        self.data = np.array(rows)
        self.simulation = simulation
        self.time = (np.arange(len(rows)) + 1) * STEP

    def __getitem__(self, name):
        return self.data[:, self.columns.index(name)]


def simulate(netlist, edges, steps):
    circuit = hilref.parse_netlist(netlist, "test.cir")
    text = "# aventurine stimulus 1\n" + "".join(f"{tick} {level:08x}\n" for tick, level in edges)
    stimulus = hilref.parse_stimulus(text, "test.stim")
    print(f"simulating '{circuit.title}' for {steps} steps")
    return Result(*hilref.run(circuit, stimulus, steps))


@pytest.fixture
def run():
    return simulate
