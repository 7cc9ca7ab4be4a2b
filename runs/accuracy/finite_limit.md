# Accuracy after the reference's finite-mode limit moved to 1e6

On a new machine with NumPy 2.4.6 and SciPy 1.17.1 from PyPI, four
rectifier tests of `tests/reference` failed in the fresh-clone CI of
18df243: with every diode open, one QZ ordering of the topology
left an infinite mode at 3.07e8 per us (beta 2.3e-14), which the limit of
1e9 counted as finite, while the other ordering counted it infinite, and
the reference refused the topology ("finite and infinite modes do not
separate"). The fastest physical mode of the test circuits is about 150
per us, and the limit moved to 1e6 per us (`reference/hilref/topology.py`).

`tests/reference` then passes (78 of 78). The accuracy record was run
again on commit 1bd7927 with this change to see whether any judged
figure moved:

    python3 scripts/accuracy.py --jobs 3 --inputs 8 --work ... --record ...
    python3 scripts/accuracy.py --jobs 3 --inputs 12 --work ... --record ...

Every figure equals the record *Accuracy on the revised solver schedule*,
at 40 and at 44 columns:

| Circuit | Largest RMS error, % FS | Non-converged A / B | Latest pass end A / B |
|---|---|---|---|
| boost | 0.033 (L1) | 0 / 0 | 36 / 36 |
| boost_dcm | 1.114 (C1) | 0 / 0 | 71 / 36 |
| drive | 0.089 (M1.ialpha) | 0 / 0 | 71 / 71 |
| pv_npc | 0.143 (La) | 0 / 0 | 73 / 71 |

```
accuracy: 4 of 4 circuits compared in 61 s, 0 figures above 2.0 % of full scale or with non-converged steps
```

The dense circuit and the 100 ms records of the other runs in
`runs/accuracy` were not run again.
