# CI in a fresh clone at 6085ef4

`git clone /work/main`, then `env -i PATH=$PATH CI=true HOME= TERM=dumb bash
.ci/run`, on the 15-core machine while one place-and-route seed and the full
testbench list ran beside it. Wall time 9 min 47 s, 578 s of it in `make
test`. 12 of 12 stages passed.

| Stage | Result | Time |
|---|---|---|
| pins | PASS | 2 s |
| flowcheck | PASS | 0 s |
| compiler | PASS | 19 s |
| reference | PASS | 58 s |
| flow-tests | PASS | 62 s |
| model | PASS | 8 s |
| lint | PASS | 5 s |
| flash | PASS | 12 s |
| synth | PASS | 427 s |
| pack | PASS | 48 s |
| tb | PASS | 518 s |
| planted | PASS | 413 s |

```
[tb] 113 passed, 0 failed
[planted] plant_faults: 9 caught, 0 missed, 2 equivalent in 412 s
12 passed, 0 failed
```

The run before it, at 1421710, failed the planted stage
(`clean_clone_1421710.md`).
