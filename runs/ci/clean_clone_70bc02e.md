# CI in a fresh clone at 70bc02e

`git clone /work/main`, then `env -i PATH=$PATH CI=true HOME= TERM=dumb bash
.ci/run`, on the 15-core machine with six place-and-route seeds, the full
list and `capture_lap` beside it. The commit adds the crossing clear copies
(design review RI-8), the SDRAM model's cycle budget check with its six bad
inputs, the flow tests that read the committed seed, and the reference's
finite-mode limit of 1e6 per us. Wall time 484 s, 470 s of it in
`make test`. 12 of 12 stages passed.

| Stage | Result | Time |
|---|---|---|
| synth | pass | 310 s |
| tb | pass | 464 s |
| pins | pass | 1 s |
| flowcheck | pass | 0 s |
| compiler | pass | 13 s |
| reference | pass | 46 s |
| flow-tests | pass | 42 s |
| model | pass | 6 s |
| lint | pass | 3 s |
| pack | pass | 32 s |
| flash | pass | 10 s |
| planted | pass | 349 s |

```
[tb] 127 passed, 0 failed
[planted] plant_faults: F011 rtl/sdram/sdram_controller.sv:238 change_constant: caught by tb (accept_boost, accept_drive, capture_stream, commit_gate_reset, drifting_clocks, flash_update, full_capacity, gate_reset_bank, gate_reset_realign, reset_each_domain)
[planted] plant_faults: 9 caught, 0 missed, 2 equivalent in 349 s
[pack] Info: 	        TRELLIS_COMB:   59314/  83640    70%
12 passed, 0 failed
```

Planted fault F011 (the precharge counter started a cycle ahead), which at
fb427b7 only `drifting_clocks` caught, is now caught by every line of the
planted list that has SDRAM traffic, through the cycle budget check.
