# CI run in a fresh clone at e2518ba

Command: `git clone /work/main /tmp/ci-clone`, then in the clone
`env -i PATH=$PATH CI=true HOME= TERM=dumb bash .ci/run`. The clone has no
build cache, so every stage ran cold.

| Stage | Result | Seconds |
|---|---|---|
| synth | pass | 526 |
| tb | pass, 28 of 28 | 332 |
| pins | pass | 2 |
| flowcheck | pass | 0 |
| compiler | pass | 24 |
| reference | pass | 44 |
| flow-tests | pass | 62 |
| model | pass | 11 |
| lint | FAIL | 5 |
| pack | pass | 18 |
| flash | pass | 13 |
| planted | pass, 7 caught, 0 missed, 1 equivalent | 405 |

Wall time 565 s with three stages at a time. Lint failed on three
VARHIDDEN warnings in `rtl/solver/solver_split.sv` and
`rtl/solver/solver_writeback.sv`, function arguments named like module
signals. They were renamed in the next commit, and the whole design then
lints clean. Because the lint baseline failed, the planted faults were judged
by the testbench alone in this run:

```
plant_faults: F007 rtl/top/hil_resets.sv:115 swap_logic_operator: caught by tb
plant_faults: F008 rtl/regs/reg_bus.sv:45 swap_logic_operator: caught by tb
plant_faults: F009 rtl/solver/solver_source.sv:289 change_constant: caught by tb
plant_faults: 7 caught, 0 missed, 1 equivalent
```

The largest gate-to-DAC latency of the short list in this run was 2722.9 ns.
