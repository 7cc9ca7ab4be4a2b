# CI run in a fresh clone at 1bfcc48

Command: `git clone /work/main /tmp/ci-clone2`, then in the clone
`env -i PATH=$PATH CI=true HOME= TERM=dumb bash .ci/run`, with no build
cache.

| Stage | Result | Seconds |
|---|---|---|
| synth | pass | 493 |
| tb | pass, 28 of 28 | 290 |
| pins | pass | 2 |
| flowcheck | pass | 0 |
| compiler | pass | 16 |
| reference | pass | 32 |
| flow-tests | pass | 44 |
| model | pass, 31 of 31 | 7 |
| lint | pass | 4 |
| pack | pass | 24 |
| flash | pass | 10 |
| planted | pass, 7 caught, 0 missed, 1 equivalent | 436 |

```
wall time 550 s, logs in build/flow/stages
12 passed, 0 failed
```

Every planted fault was caught, each RTL fault by the planted testbench
list, and the lint baseline now passes as well:

```
plant_faults: F007 rtl/top/hil_resets.sv:115 swap_logic_operator: caught by tb
plant_faults: F008 rtl/regs/reg_bus.sv:45 swap_logic_operator: caught by tb
plant_faults: F009 rtl/solver/solver_source.sv:290 change_constant: caught by tb
plant_faults: 7 caught, 0 missed, 1 equivalent
```

The largest gate-to-DAC latency of the short list in this run was 2718.3 ns.
