# CI in a fresh clone at cfe41f4

`git clone /work/main`, then `env -i PATH=$PATH CI=true HOME= TERM=dumb bash
.ci/run`, on the 15-core machine while four place-and-route seeds and other
builds ran beside it. Wall time 17 min 4 s, 1,011 s of it in `make test`.
11 of 12 stages passed.

| Stage | Result | Time |
|---|---|---|
| pins | PASS | 8 s |
| flowcheck | PASS | 0 s |
| compiler | PASS | 26 s |
| reference | PASS | 91 s |
| flow-tests | PASS | 86 s |
| model | PASS | 13 s |
| lint | PASS | 6 s |
| flash | PASS | 16 s |
| synth | PASS | 486 s |
| pack | PASS | 25 s |
| tb | PASS | 535 s |
| planted | FAIL | 766 s |

The short list at the pins passed all 107 lines, six at a time.

```
[tb] 107 passed, 0 failed
[planted] plant_faults: F007 rtl/top/hil_resets.sv:115 swap_logic_operator: caught by tb
[planted] plant_faults: F008 rtl/regs/reg_bus.sv:45 swap_logic_operator: MISSED by lint tb (logs in build/flow/planted/F008)
[planted] plant_faults: 5 caught, 1 missed, 1 equivalent
```

F008 makes `req_ready` of the register bus true whenever the bus is out of
reset. The earlier testbench drove the bus directly and caught it. At the
pins the only master is the bridge's core side, which issues a request only
from idle after the previous answer and shares `rst_core` with the bus, so
the fault cannot be seen. Commit dd7d2dd marks the row equivalent with that
reason and adds F010, drawn by the script in the register bridge. A run of
F001, F005 and F010 alone caught all three (baseline testbench 419 s).
