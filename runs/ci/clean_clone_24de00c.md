# CI in a fresh clone at 24de00c

`git clone /work/main`, then `env -i PATH=$PATH CI=true HOME= TERM=dumb bash
.ci/run`, on the 15-core machine with a solver unit bench and the four-state
run beside it. This commit adds attempt 3 of the solver partition to the
tree of 6085ef4. Wall time 11 min 25 s, 675 s of it in `make test`. 12 of 12
stages passed.

| Stage | Result | Time |
|---|---|---|
| pins | PASS | 3 s |
| flowcheck | PASS | 0 s |
| compiler | PASS | 24 s |
| reference | PASS | 94 s |
| flow-tests | PASS | 94 s |
| model | PASS | 15 s |
| lint | PASS | 7 s |
| flash | PASS | 18 s |
| synth | PASS | 495 s |
| pack | PASS | 25 s |
| tb | PASS | 615 s |
| planted | PASS | 419 s |

```
[tb] 113 passed, 0 failed
[planted] plant_faults: 9 caught, 0 missed, 2 equivalent in 418 s
Info:         TRELLIS_COMB:   60560/  83640    72%
12 passed, 0 failed
```

Beside it, on the same commit, `rtl/solver/tb/run.sh` passed 15 of 15 and
`make -C tb icarus` passed (587,219 control samples without X or Z, the
planted reset fault caught). The full list and place and route were not run
on this commit.
