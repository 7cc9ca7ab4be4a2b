# Gate capture unit bench, reset handshake

`rtl/gate/tb/run.sh` timed out in 10 of its runs at commit 7904135: all eight
`gate_phase_*` runs and the bad-input runs `negative_incomplete` and
`negative_tag_after_reset`, each after 27 complete frames, just after the gate
reset in mid-window. `rst_gate` stayed high while the gate side's
`in_reset` and the core side's acknowledge stayed low.

## Cause

The testbench wired the gate `domain_reset`'s `crossing_clear` into the core
`crossing_side`'s `partner_in_reset`, where `hil_resets` wires `in_reset`.
Commit 6b92080 made `crossing_clear` wait for the partner's acknowledge
(`in_reset && &ack_sync`), and from then on a reset of the gate domain alone
waited forever in the testbench: the clear waited for the acknowledge and the
acknowledge for the clear. A power-on or core reset forces the acknowledge
high and never showed it. The RTL of the image is wired as the clocks and
resets chapter states, so the image was not affected. The bench is not a CI
stage, which is how the regression went unseen.

A run of the same bench and gate RTL with the `domain_reset` of commit
4a68f1a passed phase 0 with 36,009 checks, which confirms the cause.

## Fix

The bench now wires `in_reset` as `hil_resets` does, and a new `handshake`
check requires exactly one rising acknowledge per gate reset (the 300-cycle
reset and 13 short ones, 14 checks per phase). With the old wiring the new
check fails by name ("acknowledged the gate reset 0 times") before the
time-out.

| Run | Before | After |
|---|---|---|
| `gate_phase_0` to `_7` | time-out at 200 us | 36,023 checks passed at each phase |
| bad inputs of the gate bench | 2 of 27 timed out | 28 of 28 fail as they must, `negative_handshake` included |
| machine unit bench | 2,831 passed | 2,831 passed |

Not checked: the encoder and event log benches feed the partner's reset
state straight into `crossing_side` without a `domain_reset`, so they do not
test the order of `in_reset` against the crossing clear.
