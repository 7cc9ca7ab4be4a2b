# CI in a fresh clone at 404d973

`git clone /work/main`, then `env -i PATH=$PATH CI=true HOME= TERM=dumb bash
.ci/run`, on the 15-core machine while four place-and-route seeds, the
netlist smoke test and a full testbench list ran beside it. Wall time
18 min 3 s, 1,069 s of it in `make test`. 12 of 12 stages passed.

| Stage | Result | Time |
|---|---|---|
| pins | PASS | 4 s |
| flowcheck | PASS | 0 s |
| compiler | PASS | 27 s |
| reference | PASS | 105 s |
| flow-tests | PASS | 90 s |
| model | PASS | 15 s |
| lint | PASS | 6 s |
| flash | PASS | 17 s |
| synth | PASS | 550 s |
| pack | PASS | 29 s |
| tb | PASS | 621 s |
| planted | PASS | 806 s |

```
[tb] 107 passed, 0 failed
[planted] plant_faults: F007 rtl/top/hil_resets.sv:115 swap_logic_operator: caught by tb
[planted] plant_faults: F010 rtl/eth/bridge_protocol.sv:474 change_constant: caught by tb
[planted] plant_faults: 6 caught, 0 missed, 2 equivalent
12 passed, 0 failed
```

The planted stage is the longest. Its baseline builds and runs the planted
list on an unplanted copy (436 s) before the two RTL rows run side by side,
so each further RTL row adds a testbench build to it.
