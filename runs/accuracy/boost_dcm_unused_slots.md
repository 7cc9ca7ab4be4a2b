# Boost in discontinuous conduction: 41,524 non-converged steps

Commit: `2008432cb7bc18b90b95c10275ad7529f55b757b`, with the compiler and the model not yet committed

Command: `python3 scripts/accuracy.py --cases boost boost_dcm --duration 0.1`

The first 100 ms comparison passed the 2% target, but 41,524 of the 100,000
steps of `boost_dcm` ran out of correction cycles. While the diode blocked,
the model's inductor current dithered by about 1 A around zero, and the
output voltage sat 1.5 V above the reference.

```
A.nonconv 41524
A.worst_passes 2
A.worst_cycle 77
```

The image wrote SLOT 0x00000000 for the 14 unused source slots of partition A.
Such a slot reads state 0 (the inductor current) through group 0, so every
change of the split fraction also changed those 14 columns. The first
correction pass then carried 16 columns and ended at cycle 75, which left no
room for the interpolation pass. Parking the unused slots on the constant
(SLOT 0x00003f00, constant 0) in a copy of the same image, with the same
model and stimulus, removed every non-converged step:

| boost_dcm, 100 ms | Non-converged steps | L1 RMS, % of 100 A | C1 RMS, % of 150 V |
|---|---|---|---|
| image as compiled | 41,524 | 0.818 | 1.018 |
| unused slots parked | 0 | 0.327 | 0.159 |

The compiler now parks unused slots on the constant, and the non-convergence
count of `boost_dcm` is zero in `acceptance_100ms.md`. The circuit itself
was changed between the two runs (input capacitor, 300 mohm source
resistance, duty 0.26), so the figures of the two records are not directly
comparable.
