# Accuracy run over 100 ms

Commit: `ba8d9c835eccb159ecb01ad27b01df57bc684d99`, with uncommitted changes in doc, flow, murphi, reference, rtl, runs, scripts, tb, tests

Command: `python3 scripts/accuracy.py --record runs/accuracy/acceptance_100ms.md`

| Circuit | State | Full scale | RMS error, % FS | Largest error, % FS | Result |
|---|---|---|---|---|---|
| boost | A.L1 | 25 A | 0.033 | 0.13 | pass |
| boost | A.C1 | 200 V | 0.029 | 0.13 | pass |
| boost_dcm | A.Cin | 60 V | 0.036 | 0.04 | pass |
| boost_dcm | A.L1 | 40 A | 0.452 | 1.73 | pass |
| boost_dcm | A.C1 | 150 V | 1.114 | 1.17 | pass |
| drive | A.La | 30 A | 0.017 | 0.04 | pass |
| drive | A.Lb | 40 A | 0.016 | 0.04 | pass |
| drive | A.Lc | 30 A | 0.019 | 0.05 | pass |
| drive | A.Cdc | 800 V | 0.009 | 0.03 | pass |
| drive | B.M1.ialpha | 20 A | 0.089 | 0.18 | pass |
| drive | B.M1.ibeta | 20 A | 0.079 | 0.17 | pass |
| drive | B.M1.psialpha | 0.8 Wb | 0.051 | 0.10 | not judged |
| drive | B.M1.psibeta | 0.8 Wb | 0.053 | 0.10 | not judged |
| pv_npc | A.Cpv | 800 V | 0.035 | 0.07 | pass |
| pv_npc | A.Lb | 100 A | 0.029 | 0.08 | pass |
| pv_npc | A.C1 | 600 V | 0.035 | 0.07 | pass |
| pv_npc | A.C2 | 600 V | 0.037 | 0.08 | pass |
| pv_npc | B.La | 40 A | 0.164 | 0.28 | pass |
| pv_npc | B.Lbb | 60 A | 0.085 | 0.15 | pass |
| pv_npc | B.Lc | 60 A | 0.072 | 0.16 | pass |

| Circuit | Non-converged steps A / B | Largest passes A / B | Saturated steps A / B | Reference conduction events |
|---|---|---|---|---|
| boost | 0 / 0 | 0 / 0 | 0 / 0 | 0 |
| boost_dcm | 0 / 0 | 2 / 0 | 0 / 0 | 997 |
| drive | 0 / 0 | 2 / 2 | 0 / 0 | 66 |
| pv_npc | 0 / 0 | 2 / 2 | 0 / 0 | 34 |

Every judged figure is within the 2% target, and no step of any circuit ran
out of correction cycles. The four circuits took 93 s of wall time with three
circuits side by side, and the reference of `drive` was the longest job at 68 s.

The largest figure is `boost_dcm` C1 at 1.114%, a steady 1.7 V above the
reference (100.6 V against 98.9 V). It comes from the switch-function method,
not from fixed point. The switched signals are taken at the start of the
step, so while the diode conducts, the output capacitor is charged with the
current of the step's start, which is about 0.5 A above the step's mean
at a fall of 1 A/us. The same rule run in double precision (exact discretization, the
reference's conduction time per step, signals held at the start of the step,
split to end the current at zero) gives 1.118% on C1 and 0.452% on L1,
against the model's 1.114% and 0.452%. The effect scales with the current's
slope, which is why `boost` (2 mH) shows 0.03%.

The model's trace is aligned with the reference at step k against t = (k + 1) us.
Shifting the model by one step raises `boost_dcm` L1 from 0.452% to 1.481%
(later) or 2.038% (earlier).

Not checked: the machine speed (hilsim does not trace it), the output rows,
the 12-input build, and the RTL.
