# CI in a fresh clone at 1421710, failed

`git clone /work/main`, then `env -i PATH=$PATH CI=true HOME= TERM=dumb bash
.ci/run`, on the 15-core machine while four place-and-route seeds and the
full testbench list ran beside it. Wall time 14 min 21 s, 844 s of it in
`make test`. 11 of 12 stages passed and the planted stage failed.

| Stage | Result | Time |
|---|---|---|
| pins | PASS | 4 s |
| flowcheck | PASS | 0 s |
| compiler | PASS | 42 s |
| reference | PASS | 124 s |
| flow-tests | PASS | 96 s |
| model | PASS | 14 s |
| lint | PASS | 6 s |
| flash | PASS | 16 s |
| synth | PASS | 592 s |
| pack | PASS | 34 s |
| tb | PASS | 777 s |
| planted | FAIL | 542 s |

```
[tb] 113 passed, 0 failed
plant_faults: F012 rtl/capture/capture_answer.sv:310 change_constant: MISSED by lint, tb
plant_faults: 8 caught, 1 missed, 2 equivalent in 541 s
```

F012 was drawn at line 309, a `current_last <= 1'b0;` in the E_RECORDS
state of the capture answer. The answer's fetch change moved that statement
to line 327, and the locator took the nearest line with the same text, line
310 in E_IDLE, where the planted value is never seen. The row now names line
327. A copy with that line planted fails `capture_stream 300` ("CAPTURE_READ
answer of 2 bytes has no readback trailer"). The next CI run is in
`clean_clone_6085ef4.md`.
