# Double-precision ideal-switch reference

import os

# keep BLAS to one thread because the matrices are small and the cores are shared
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

from .netlist import NetlistError, load as load_netlist, parse as parse_netlist
from .simulate import Simulation, SimulationError
from .stimulus import StimulusError, load as load_stimulus, parse as parse_stimulus
from .topology import TopologyError

__all__ = ["NetlistError", "Simulation", "SimulationError", "StimulusError", "TopologyError",
           "load_netlist", "load_stimulus", "parse_netlist", "parse_stimulus", "run"]


def run(circuit, stimulus, steps, log=None):
    simulation = Simulation(circuit, stimulus, log=log)
    rows = []
    simulation.run(steps, lambda step, sim: rows.append(sim.values()))
    return simulation.columns(), rows, simulation
