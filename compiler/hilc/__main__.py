# Command line

import argparse
import os
import sys

# Pin BLAS to one thread before numpy loads, because every matrix here is tiny.
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

from . import netlist as netlist_module
from .compile import compile_netlist
from .errors import CompileError
from .output import write_all


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m hilc", description="Compile a circuit netlist into a coefficient image.")
    parser.add_argument("circuit", help="netlist (.cir)")
    parser.add_argument("-o", "--output", default=".", help="directory for the image, description and stimulus")
    parser.add_argument("--name", help="base name of the files, default the netlist's")
    parser.add_argument("--duration", default="100m", help="stimulus length in seconds, SPICE suffixes allowed (default 100m)")
    parser.add_argument("--estimate", help="length of the full-scale estimate run, default the duration")
    parser.add_argument("--inputs", type=int, choices=(8, 12), default=8, help="external inputs per partition (default 8)")
    args = parser.parse_args(argv)

    name = args.name or os.path.splitext(os.path.basename(args.circuit))[0]
    try:
        duration = netlist_module.parse_value(args.duration, what="duration")
        estimate = netlist_module.parse_value(args.estimate, what="estimate length") if args.estimate else None
        netlist = netlist_module.read(args.circuit)
        compiled = compile_netlist(netlist, inputs=args.inputs, duration=duration, estimate=estimate)
        write_all(compiled, args.output, name)
    except CompileError as error:
        print(str(error), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
