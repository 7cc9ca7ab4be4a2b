# CI in a fresh clone at 18df243 (failed)

`git clone /work/main`, then `env -i PATH=$PATH CI=true HOME= TERM=dumb bash
.ci/run`, on a newly provisioned 15-core machine (empty build cache, NumPy
2.4.6 and SciPy 1.17.1 installed from PyPI by `.ci/run`), with two
place-and-route seeds and the full list beside it. Wall time 503 s.
10 of 12 stages passed.

| Stage | Result | Time |
|---|---|---|
| synth | pass | 277 s |
| tb | pass | 485 s |
| pins | pass | 1 s |
| flowcheck | pass | 0 s |
| compiler | pass | 13 s |
| reference | FAIL | 45 s |
| flow-tests | FAIL | 51 s |
| model | pass | 7 s |
| lint | pass | 4 s |
| pack | pass | 25 s |
| flash | pass | 15 s |
| planted | pass | 338 s |

```
[tb] 121 passed, 0 failed
[planted] plant_faults: 9 caught, 0 missed, 2 equivalent in 337 s
10 passed, 2 failed
```

Causes and fixes:

- **reference**: four tests of `tests/reference/test_rectifier.py` failed
  with "topology Xa:open Xb:open Xc:open: finite and infinite modes do not
  separate". One QZ ordering left an infinite mode at 3.07e8 per us, under
  the finite limit of 1e9. Fixed in 70bc02e (limit 1e6 per us, record
  `runs/accuracy/finite_limit.md`).
- **flow-tests**: three tests looked for `SEED = 1` in `flow/settings.mk`,
  which 18df243 changed to `SEED = 4`. Fixed in 1bd7927 (the tests read the
  committed seed line).
