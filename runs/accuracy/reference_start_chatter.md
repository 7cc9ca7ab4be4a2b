# Reference stopped at t = 0 on drive and pv_npc

Commit: `2ebcbec9911a45d8ef56ccdabd9358986546f9ca`, with the compiler, the reference and the accuracy script not yet committed

Command: `python3 scripts/accuracy.py --duration 0.1`

`boost` and `boost_dcm` were compared, and the reference ended both other
circuits with the same error:

```
drive: FAILED: reference exited with 1: hilref: error: t = 0.000000000 s: more than 200 conduction events in one interval, the circuit chatters
pv_npc: FAILED: reference exited with 1: hilref: error: t = 0.000000000 s: more than 200 conduction events in one interval, the circuit chatters
```

Both circuits start from rest with phase a of the grid at exactly 0 V and an
empty DC link, so the two diodes of leg a see the same voltage. The leg
started in the positive mode, its current crossed zero at once with a slope
of about 1e-8 A/us, and the conduction choice accepted the same mode again,
because a slope that small was inside its tolerance. The next interval found
the same crossing at its start, and the reference made no progress.

The fix makes the leg whose row crossed zero leave the mode it crossed in,
so every event changes the topology. The test `test_rectifier_starts_from_rest`
(rectifier from rest with phase a at 0 V) failed with the same error before
the change and passes after it. The next full run completed all four
circuits (`acceptance_100ms.md`).

| Circuit | Before | After |
|---|---|---|
| drive | error at t = 0 | 100,000 steps, 66 conduction events |
| pv_npc | error at t = 0 | 100,000 steps, 34 conduction events |
