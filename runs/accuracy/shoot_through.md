# Shoot-through on every leg of pv_npc

Tree: `468c363` with this landing's changes to the NPC pattern rule
(`compiler/hilc/legs.py`, `reference/hilref/topology.py`) and to
`tests/cases/pv_npc.cir`. The bit-exact model and the testbench are those of
`468c363`.

## Cause

The pattern table treated every NPC pattern outside the six switching states
as a shoot-through, so `s1` alone, which shorts nothing, would have tripped
and been modeled as a short. `pv_npc` also kept all three legs in partition B,
where they need 21 source slots with their shoot-through terms, and the
compiler dropped the terms of two legs:

```
  partition B: 5 states, 3 inputs, 15 sources, 3 tests, 6 outputs
  warning: Xc: shoot-through terms dropped for lack of source slots; during a shoot-through its output sits at node 0 and its rails carry no current
  warning: Xb2: shoot-through terms dropped for lack of source slots; during a shoot-through its output sits at node 0 and its rails carry no current
```

## Fix

A pattern is now a shoot-through only when `s2` and `s3` are on together with
`s1` or `s4` (patterns 7, 14 and 15, mask `0xC080`). The compiler states the
rule directly. The reference finds its table on its own by tracing forward
paths through the ten devices of the leg, and both agree on all 16 patterns.
Leg `a` moved to partition A with the boost, so every leg keeps its
shoot-through slots:

```
  partition A: 7 states, 4 inputs, 10 sources, 2 tests, 6 outputs
  partition B: 4 states, 3 inputs, 14 sources, 2 tests, 6 outputs
```

| | Before | After |
|---|---|---|
| NPC patterns flagged as shoot-through | 10 of 16 | 3 of 16 |
| Legs of pv_npc with shoot-through terms | 1 of 3 | 3 of 3 |
| Source slots A / B | 3 / 15 | 10 / 14 |
| Largest judged RMS error, 100 ms | 0.164% (La) | 0.143% (La) |
| Non-converged steps A / B | 0 / 0 | 0 / 0 |

The after figures come from
`python3 scripts/accuracy.py --cases pv_npc --jobs 1`, 100 ms, with every
state within 2%: Cpv 0.036%, Lb 0.031%, C1 0.035%, C2 0.038%, La 0.143%,
Lbb 0.100%, Lc 0.082%, at most 2 passes in a step. The before figures are
those of the acceptance run over 100 ms. The working tree of `468c363` with
the revised model, still uncommitted, gave the same after figures
(`python3 scripts/accuracy.py --cases drive pv_npc --jobs 2`).

## Shoot-through in the step

`tests/cases/tb/shoot_through_npc.stim` forces patterns 7, 14 and 15 on legs
a, b and c for 15 ticks and patterns 1, 9 and 5 on the same legs 150 steps
later. `python3 -m pytest tests/reference/test_shoot_through.py` runs `hilsim`
over 3000 steps on it and on the plain PWM and compares the two (6 passed):

| Step | Leg, pattern | SHOOT_THROUGH_COUNT | Leg output row, got / expected | Rail current in the step |
|---|---|---|---|---|
| 2100 | a, 0111 | 0 -> 1 | -20.947 / -20.947 V | C1 and C2 -0.385 V each |
| 2250 | a, 0001 | 1 -> 1 | | |
| 2400 | b, 1110 | 1 -> 2 | -3.319 / -3.318 V | +13.15 A from C1, +8.55 A from C2 |
| 2550 | b, 1001 | 2 -> 2 | | |
| 2700 | c, 1111 | 2 -> 3 | -25.562 / -25.552 V | +13.61 A from C1 and from C2 |
| 2850 | c, 0101 | 3 -> 3 | | |

The same checks failed where they must, on an image with the shoot-through
mask of leg c's group cleared (step 2700) and on one that sends pattern 1110
of leg b to `o` (step 2400).

The testbench was built from the same tree with a `shoot_through_npc` test
added to a copy of `tb/tests.cpp` and a SHOOT_THROUGH_COUNT comparison in
`Bench::check_counters`. It compared 3005 steps word for word, and the image
and the model both counted 3 shoot-through frames with TRIP_STATUS
`0x00020001`. With the model's mask of group 3 cleared, the run failed as
`[counter] SHOOT_THROUGH_COUNT is 3, the model counted 2`. The short list
with these two runs added passed, 30 of 30 (`make -C tb short`).

## Open

The short discharges the link far less than the circuit would, because the
shoot-through coefficients are clipped in the state rows of C1 and C2 and in
the coupling rows `C1.i` and `C2.i` of partition B:

| Step | Model link drop | Reference link drop |
|---|---|---|
| 2100 (leg a, partition A) | 0.770 V in the step | 17.45 V |
| 2400 (leg b, partition B) | 0.046 V one step later | 18.62 V |
| 2700 (leg c, partition B) | 0.058 V one step later | 19.57 V |

The drop of a partition B leg reaches the capacitors one step late through
the coupling, like every other rail current. Patterns 7 and 14 short only one
half of the link but are modeled as the full short, as the reference also
does. The testbench test is not yet in `tb/tests.cpp`, the testbench does not
compare `frame_shoot_through` frame by frame, and the trip line was not
checked in this run.
