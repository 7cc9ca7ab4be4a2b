# Encoder, trip, events, MDIO and link loss at the pins

The testbench now checks the encoder and trip lines at every gate clock
edge, flags and models the forced short of each NPC leg, takes the link
away in five ways, runs the four protocol counterexamples that had run only
in the bridge unit bench, and reads back the event log and the PHY over
MDIO against a PHY model at the pins. The runs were made on branch
`tb-pins` at `02ace6a` with the working tree's changes, on the 15-core
machine shared with other jobs.

```
make -C tb lint BUILD=build/tb3/tb                                  # clean
make -C tb short BUILD=build/tb3/tb                                 # 5 min 43 s, 97 passed, 5 failed
bash tb/run_list.sh ... (the lines of this work in the full list)   # 3 passed, 2 failed
```

The five failed short-list lines are the two `drifting_clocks` lines
(SDRAM tRP), `host_protocol`, `capture_stream` and `capture_sdram_reset`.
The 32 lines added here all passed, in 209 s of test time.

## Solver events logged in every cycle

`event_solver` (dense circuit) failed at its first read of the log:

```
    drained: 256 entries 0x03 x256
FAIL event_solver [event] not converged: 0x03 twice at step number 1759
```

`hil_core` raises `core_events[3]` and `core_events[4]` from `nonconv` and
`saturated` of the partitions, which are levels held from the decision or
the write-back until the next step start. The events chapter asks for a
line raised for one cycle, so the log took an entry in many cycles of each
step, filled with nine steps and dropped 94 events within 150 steps. The
unit bench of the events does not load a coefficient set and cannot see
it. In a copy of the RTL outside the repository, both lines were gated with
`outputs_done`, the cycle in which both partitions have written back:

| Test | `hil_core` as committed | lines gated with `outputs_done` |
|---|---|---|
| `event_solver` | 3000 steps: fails, 256 entries from 9 steps | 1000 steps: passes, 12 unconverged steps equal to the model |
| `event_saturated` | 2500 steps: fails, more than 600 entries in one read | 2000 steps: passes, 1087 saturated steps equal to the model |

The change is not in the repository, and both tests stay in the full list
and fail until it is.

## Entries lost after an empty read

The first `event_saturated` run on the gated copy lost the 11 events of
steps 2909 to 2919. The reader stopped at the first pop that read empty,
but the READ request holds 64 pops, and the pops after it had already taken
newer entries off the log. The reader now keeps every pop of a request and
stops only when the last pop of a request reads empty. The check of a
solver entry covers only the steps that ended before that last pop.

## Gate reset on the encoder lines

The encoder checker first failed at the gate reset of `encoder_trip`: the
pins went low one gate cycle before its copy of the line generator did.
The gate reset is asserted at any time and released on the gate clock, and
the checker had taken its level after each edge. It now takes the level
from the evaluation before the edge, and the reset passes with the first
word after the release found among five steps.

## Offsets of a copy in the original's pass

In `proto_duplicate_at_update` the copy's offset in the original's pass
moves by up to three eth cycles from one round to the next, with the
crossings of the slow READ that holds the bridge, so one gap does not give
one offset. The sweep now aims again at every offset that no round reached
and fails on two offsets in a row that stay out. Offset 45 of the WRITE's
52-cycle pass is reached by no round, and every other offset is.

| Sweep | copies at the stored copy | rounds aimed again | offsets not reached |
|---|---|---|---|
| OPEN, 32-cycle pass | 142 | 22 | none |
| WRITE, 52-cycle pass | 168 | 48 | 45 |

## Not run or open

MDC runs at exactly the 400 ns minimum of clause 22, so at +50 ppm it is
399.98 ns and the PHY model's period check would fail. `phy_management`
and the other tests of this work have not been run with drifting clocks or
in the coverage build. A step overrun (`0x05`) and a DAC clamp event
(`0x0D`) are not produced, because no circuit overruns and `0x0D` is not
wired.
