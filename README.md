# aventurine-hil

Production image of a power-electronics hardware-in-the-loop simulator on a
Lattice LFE5U-85F (speed grade 8, CABGA381). Two solver partitions step
coupled converter models once per microsecond from gate signals captured at
150 MHz, and 16 DACs show the result within 3 us of a gate edge.

The specification starts at `doc/specification.rst`.

## Test command

```
make test
```

`.ci/run` installs what the tests use and calls this command.

## Status

Work in progress. The tables below are filled from the runs in `runs/`.
