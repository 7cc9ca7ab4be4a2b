# Machine speed against the reference

Tree: `468c363` with uncommitted changes in compiler, doc, model, reference,
scripts and tests, among them the speed row of `scripts/accuracy.py` and the
`speed` column of the `hilsim` trace (the signed MACHINE_SPEED word after each
step). A build of `468c363` with only that column added gave the same speed
words at every step.

Command: `python3 scripts/accuracy.py --cases drive pv_npc --jobs 2`

## Cause

`hilsim` did not trace the speed, so the accuracy runs had no speed figure
and the speed of the `drive` machine was never compared with the reference.
The reference already traced `M1.speed` in rad/s.

## Fix

The script now lists `M1.speed` beside the judged states of a circuit with a
machine. It scales the trace word by the speed full scale of `meta.json`
(200 rad/s for `drive`, so one LSB is 9.3e-8 rad/s) and does not judge it,
because the 2% target covers inductor currents and capacitor voltages. A
trace without the `speed` column or a reference without `M1.speed` fails the
run. With the `hilsim` of `468c363`, which has no such column, the run stops
with:

```
accuracy: failed: drive: model trace has no column speed for M1.speed
```

## Results, drive over 100 ms

```
accuracy: drive: B.M1.ialpha    RMS   0.089 % of 20 A, largest    0.18 %
accuracy: drive: B.M1.speed     RMS   0.007 % of 200 rad/s, largest    0.01 % (not judged)
accuracy: drive: non-converged steps A 0 B 0, largest passes A 2 B 2
```

| State | Full scale | RMS error, % FS | Largest error, % FS | Result |
|---|---|---|---|---|
| A.La | 30 A | 0.017 | 0.04 | pass |
| A.Lb | 40 A | 0.016 | 0.04 | pass |
| A.Lc | 30 A | 0.019 | 0.05 | pass |
| A.Cdc | 800 V | 0.009 | 0.03 | pass |
| B.M1.ialpha | 20 A | 0.089 | 0.18 | pass |
| B.M1.ibeta | 20 A | 0.079 | 0.17 | pass |
| B.M1.psialpha | 0.8 Wb | 0.051 | 0.10 | not judged |
| B.M1.psibeta | 0.8 Wb | 0.053 | 0.10 | not judged |
| B.M1.speed | 200 rad/s | 0.007 | 0.012 | not judged |

| Speed | Before | After |
|---|---|---|
| Traced by `hilsim` | no | yes, column `speed` |
| RMS error | not measured | 0.0132 rad/s |
| Largest error | not measured | 0.0241 rad/s at step 85115 |
| Mean error | not measured | +0.0094 rad/s |

The speed falls from 150.0 to 140.9 rad/s and recovers to 149.6 rad/s at 100
ms. The error grows slowly over the run (0.0002 rad/s at 10 ms, 0.019 rad/s at
100 ms). Shifting the model trace by one step against the reference moves the
RMS error only from 0.0132 to 0.0131 or 0.0133 rad/s, so the figure does not
depend on the alignment.

## Open

The speed is listed and not judged, and no bar is set for it. The source of
the slow growth of the error was not looked into.
