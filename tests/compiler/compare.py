# Image against the double model

import argparse
import json
import os
import pathlib
import sys
import tempfile
import time

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1] / "compiler"))
sys.path.insert(0, str(HERE))

from hilc import netlist  # noqa: E402
from hilc.compile import compile_netlist  # noqa: E402
from hilc.output import write_all  # noqa: E402
from test_bitexact import float_run, integer_run  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Run the integer step on a compiled image and compare it with the double model.")
    parser.add_argument("circuit")
    parser.add_argument("--duration", default="100m", help="compile duration, as for the compiler")
    parser.add_argument("--steps", type=int, default=20000)
    args = parser.parse_args()

    name = pathlib.Path(args.circuit).stem
    print(f"compiling {args.circuit} for {args.duration}")
    compiled = compile_netlist(netlist.read(args.circuit), duration=netlist.parse_value(args.duration), log=lambda *a: None)
    with tempfile.TemporaryDirectory() as directory:
        write_all(compiled, directory, name, log=lambda *a: None)
        meta = json.loads(pathlib.Path(directory, f"{name}.meta.json").read_text())
        print(f"integer step over {args.steps} steps")
        start = time.time()
        fixed, scales, partitions = integer_run(os.path.join(directory, f"{name}.img"), os.path.join(directory, f"{name}.stim"), meta, args.steps)
        print(f"  {time.time() - start:.1f} s")
    print(f"double model over {args.steps} steps")
    exact = float_run(compiled, args.steps)
    names = [s["name"] for p in "AB" for s in meta["partitions"][p]["states"]]
    error = fixed - exact
    print(f"{'state':14s} {'full scale':>10s} {'RMS % FS':>9s} {'max % FS':>9s}")
    for j, state in enumerate(names):
        print(f"{state:14s} {scales[j]:10g} {100 * np.sqrt(np.mean(error[:, j] ** 2)) / scales[j]:9.4f} {100 * np.abs(error[:, j]).max() / scales[j]:9.4f}")
    print(f"not converged: A {partitions['A'].nonconverged}, B {partitions['B'].nonconverged}; "
          f"saturated: A {partitions['A'].saturated}, B {partitions['B'].saturated}")
    worst = float((np.sqrt(np.mean(error ** 2, axis=0)) / scales).max())
    print(f"largest RMS error {100 * worst:.4f} % of full scale")
    return 0 if worst < 0.002 else 1


if __name__ == "__main__":
    sys.exit(main())
