# Accuracy on the revised solver schedule

These runs were made on commit `468c363` with the uncommitted model, compiler
and script changes of the column mask and schedule version 1
(`kScheduleVersion` in `model/hil_model.h`), and with the uncommitted
`tests/cases/pv_npc.cir` that moves leg a and its filter into partition A. The
commands were:

    python3 scripts/accuracy.py --jobs 2 --work build/model2/r2_40 --record ...
    python3 scripts/accuracy.py --jobs 2 --inputs 12 --work build/model2/r2_44 --record ...
    python3 scripts/accuracy.py --cases dense --inputs 8 --jobs 1 --work build/model2/r2_dense_8 --record ...
    python3 scripts/accuracy.py --cases dense --inputs 12 --jobs 1 --work build/model2/r2_dense_12 --record ...

The first-schedule figures of latest pass end and non-converged steps come
from `hilsim` of commit `468c363` (its own compiler, model and netlists) on
100 ms of each circuit at `--inputs 8` and `--inputs 12`. The RMS figures of
the first schedule are those of `acceptance_100ms.md`.

## Results

Every acceptance circuit meets both bars at both widths, with no judged RMS
error above 2% of full scale and no non-converged step.

| Circuit | Columns | Largest RMS error, % FS | Non-converged A / B | Latest pass end A / B | First schedule: RMS, non-converged, pass end |
|---|---|---|---|---|---|
| boost | 40 | 0.033 (L1) | 0 / 0 | 36 / 36 | 0.033, 0 / 0, 48 / 48 |
| boost | 44 | 0.033 (L1) | 0 / 0 | 36 / 36 | not run, 0 / 0, 52 / 52 |
| boost_dcm | 40 | 1.114 (C1) | 0 / 0 | 71 / 36 | 1.114, 0 / 0, 79 / 48 |
| boost_dcm | 44 | 1.114 (C1) | 0 / 0 | 71 / 36 | not run, 0 / 0, 83 / 52 |
| drive | 40 | 0.089 (M1.ialpha) | 0 / 0 | 71 / 71 | 0.089, 0 / 0, 79 / 79 |
| drive | 44 | 0.089 (M1.ialpha) | 0 / 0 | 71 / 71 | not run, 0 / 0, 83 / 83 |
| pv_npc | 40 | 0.143 (La) | 0 / 0 | 73 / 71 | 0.164, 0 / 0, 81 / 79 |
| pv_npc | 44 | 0.143 (La) | 0 / 0 | 73 / 71 | not run, **79** / 0, 84 / 83 |
| dense | 40 | 0.076 (LB3) | **507 / 567** | 84 / 84 | not run, 10 / 40, 84 / 84 |
| dense | 44 | 0.076 (LB3) | **507 / 567** | 84 / 84 | not run, 507 / 567, 84 / 84 |

Lines from the runs:

    accuracy: pv_npc: non-converged steps A 0 B 0, largest passes A 2 B 2, latest pass end A 73 B 71
    accuracy: drive: non-converged steps A 0 B 0, largest passes A 2 B 2, latest pass end A 71 B 71
    accuracy: 4 of 4 circuits compared in 140 s, 0 figures above 2.0 % of full scale or with non-converged steps
    accuracy: miss: dense 507 / 567 non-converged steps

## What changed and why

Every acceptance circuit reaches its first decision at cycle 36, which is the
floor set by the diode-decided tick flags. The column mask leaves at most 22
columns per partition (drive B), and the last of them issues by cycle 28, so
the floor and not the column count sets the first decision. The first schedule
decided at 48 with 40 columns and at 52 with 44. The acceptance images are
identical at both widths, because no circuit uses more than 8 inputs and the
mask never opens columns 24 to 27. The model traces at 40 and 44 columns are
therefore identical as well.

The two passes that the circuits need at most end by cycle 73, which leaves 11
cycles. An end-point pass now costs n + 8 instead of n + 11, and a split pass
n + k + 22 instead of n + 16, so the 12 cycles won before the first decision
(16 at 44 columns) pay for the slower split pass. For boost, boost_dcm and
drive every state, output row and DAC code over the 100 ms is word for word
the one of the first schedule at 40 columns, because every step converged in
both with the same passes. The pv_npc figures differ from the first record
because its netlist changed, not because of the schedule. The committed pv_npc
netlist, compiled by the current compiler and run on schedule version 1, also
has no non-converged step (latest pass end 73 / 71, `hilsim` only).

With the first schedule at 44 columns, pv_npc partition A (committed netlist)
ran out of cycles on 79 steps, so the revised schedule removes a failure that
the later change to 12 inputs would have met.

The dense circuit issues 39 columns, so its first decision is at 48. Every
non-converged step is a split decision at cycle 59 to 64 after one end-point
pass of 3 to 8 columns. At 40 columns 372 steps of A and 365 of B are
unresolved (no room for even one column after the split) and the others have a
split pass that would end after 84. All of them fall in the first 9.5 ms,
while the circuit starts from zero states. The first schedule had the same
count at 44 columns (decision at 52), but only 10 / 40 at 40 columns, because
its split pass cost 16 + n. The dense circuit is not an acceptance circuit and
has no bar, so this is reported and not fixed.

## Not checked

The RTL of the revised schedule does not exist yet, so the model has not been
compared with it. The RMS figures of the first schedule at 44 columns were not
run. The machine speed of the drive is listed (0.007% of 200 rad/s RMS) and
not judged, and the output rows are not compared with the reference.
