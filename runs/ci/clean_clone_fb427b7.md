# CI in a fresh clone at fb427b7

`git clone /work/main`, then `env -i PATH=$PATH CI=true HOME= TERM=dumb bash
.ci/run`, on the 15-core machine with six place-and-route seeds and a
`capture_lap` run beside it. The commit holds the reset copies, the analog
lane code read a cycle ahead, the bridge's capture flags, `event_overrun`,
`counter_clear` and the planted-fault locator that refuses ambiguous rows.
Wall time 10 min 33 s, 622 s of it in `make test`. 12 of 12 stages passed.

| Stage | Result | Time |
|---|---|---|
| pins | PASS | 4 s |
| flowcheck | PASS | 0 s |
| compiler | PASS | 24 s |
| reference | PASS | 89 s |
| flow-tests | PASS | 84 s |
| model | PASS | 12 s |
| lint | PASS | 6 s |
| flash | PASS | 12 s |
| synth | PASS | 463 s |
| pack | PASS | 29 s |
| tb | PASS | 591 s |
| planted | PASS | 391 s |

```
[tb] 121 passed, 0 failed
[planted] plant_faults: 9 caught, 0 missed, 2 equivalent in 390 s
[pack] Info:         TRELLIS_COMB:   59385/  83640    71%
12 passed, 0 failed
```
