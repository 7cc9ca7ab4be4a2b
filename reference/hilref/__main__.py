# Reference command line

import argparse
import json
import sys
import time

from . import NetlistError, SimulationError, StimulusError, TopologyError
from .netlist import load as load_netlist
from .simulate import Simulation
from .stimulus import load as load_stimulus


def main(argv=None):
    parser = argparse.ArgumentParser(prog="hilref", description="ideal-switch reference simulation")
    parser.add_argument("circuit", help="netlist (.cir)")
    parser.add_argument("stimulus", help="gate stimulus (.stim)")
    length = parser.add_mutually_exclusive_group(required=True)
    length.add_argument("--steps", type=int, help="number of 1 us steps")
    length.add_argument("--duration", type=float, help="simulated time in seconds")
    parser.add_argument("--trace", required=True, help="CSV trace to write")
    parser.add_argument("--summary", help="JSON file for the event counts")
    parser.add_argument("--progress", type=int, default=10000, help="report every N steps")
    options = parser.parse_args(argv)

    steps = options.steps if options.steps is not None else int(round(options.duration / 1e-6))
    if steps <= 0:
        parser.error("the run must have at least one step")

    def log(text):
        print(f"hilref: {text}", flush=True)

    try:
        circuit = load_netlist(options.circuit)
        stimulus = load_stimulus(options.stimulus)
        log(f"{options.circuit}: '{circuit.title}', {len(circuit.elements)} elements, "
            f"{len(circuit.legs)} legs, {len(circuit.machines)} machines")
        simulation = Simulation(circuit, stimulus, log=log)
        started = time.monotonic()
        with open(options.trace, "w") as trace:
            trace.write(",".join(["step", "time"] + simulation.columns()) + "\n")

            def sample(step, sim):
                values = ",".join(f"{value:.12g}" for value in sim.values())
                trace.write(f"{step},{(step + 1) * 1e-6:.6e},{values}\n")

            def progress(done, sim):
                log(f"step {done} of {steps}, {sim.counts['diode_events']} conduction events, "
                    f"{sim.counts['topologies']} topologies, {time.monotonic() - started:.1f} s")

            simulation.run(steps, sample, (options.progress, progress))
    except (OSError, NetlistError, StimulusError, SimulationError, TopologyError) as error:
        print(f"hilref: error: {error}", file=sys.stderr)
        return 1

    counts = simulation.counts
    if options.summary:
        with open(options.summary, "w") as handle:
            json.dump(dict(counts, steps=steps, seconds=round(time.monotonic() - started, 3)), handle, indent=1)
    log(f"done: {steps} steps in {time.monotonic() - started:.1f} s, {counts['gate_edges']} gate edges, "
        f"{counts['diode_events']} conduction events, {counts['topologies']} topologies, "
        f"{counts['impulsive']} impulsive changes, {counts['unresolved']} unresolved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
