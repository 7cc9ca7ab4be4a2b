# CI in a fresh clone at ec1ea54

`git clone /work/main`, then `env -i PATH=$PATH CI=true HOME= TERM=dumb bash
.ci/run`, on the 15-core machine with three place-and-route seeds beside it.
The commit holds the landed RTL of b60291c (crossing clear copies RI-8,
flash poll counter RI-9, SDRAM power-up flag RI-10), the SDRAM models'
cycle budget checks and the corrected capture bench. NumPy 2.4.6, SciPy
1.17.1, pytest 9.2.0. Wall time 454 s, 440 s of it in `make test`. 12 of 12
stages passed.

| Stage | Result | Time |
|---|---|---|
| synth | pass | 326 s |
| tb | pass | 438 s |
| pins | pass | 1 s |
| flowcheck | pass | 0 s |
| compiler | pass | 12 s |
| reference | pass | 51 s |
| flow-tests | pass | 64 s |
| model | pass | 9 s |
| lint | pass | 4 s |
| pack | pass | 20 s |
| flash | pass | 17 s |
| planted | pass | 282 s |

```
[tb] 127 passed, 0 failed
[planted] plant_faults: 9 caught, 0 missed, 2 equivalent in 282 s
[pack] Info: 	        TRELLIS_COMB:   59304/  83640    70%
12 passed, 0 failed
```
