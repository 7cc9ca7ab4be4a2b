# Reset sweeps of the SDRAM, readback and settings crossings

Tree: commit a0a3c41 with the working tree's changes to the testbench (branch
`sweeps`), on the 15-core machine while place-and-route runs and other
testbench runs shared it (load average 15 to 20). Commands:

```
make -C tb lint BUILD=build/tb
make -C tb short BUILD=build/tb JOBS=3
bash tb/run_list.sh build/tb/obj/Vtb_top new_full.list build/tb/cases \
    tests/cases/tb build/tb/logs/new_full 3
```

`new_full.list` holds the full-list lines of the tests below, the positive
ones and every bad input. It ran in 7 min 5 s with three jobs, the sdram
sweep taking 424.8 s and the readback sweep 302.2 s of it.

## What the sweeps show

Every offset of the swept transfers was reached and every check held after
every reset, so the sweeps found no fault in the capture, readback, gate
settings or DAC code crossings. A reset of the sdram domain loses the
records from the struck one to the floor, 208 or 209 of them, because the
capture FIFO fills while the SDRAM initializes, as the capture chapter
allows. No record read back differed from the model or came twice.

```
  sweep of the sdram reset against the capture crossing: all 90 offsets reached in 195 attempts
  7244 records read back and checked
  82458 steps, 80759 compared word for word, 284 fallback steps, 217 DAC frames dropped in resets, 10 frames dropped in resets
  cut answers with the reset at SDRAM cycles 32 to 92 of the pass
  local answers with the reset at SDRAM cycles 0 to 45 of the pass
  whole answers with the reset at SDRAM cycles 74 to 119 of the pass
  a SOFT_RESET write right behind a TRIP_CONTROL write is accepted 20 core cycles after it, the gate reset starts 35 gate cycles after that accept, and the new level reached the trip lines after 9 gate cycles
```

The ranges of the readback outcomes overlap because the pass waits a
varying time for the SDRAM port, which the capture writes and the refresh
share.

## Causes and fixes in the testbench

The first sdram sweep counted offsets so that no reset could reach offset 0,
and it spent 300 attempts on that offset. Offset 0 is now the first SDRAM edge after the core edge at which
the capture unit takes `outputs_done`. PLL A and PLL B also keep their phase
between locks and 9 core cycles span 10 SDRAM cycles, so a SOFT_RESET write,
which acts at a core edge, cannot reach one SDRAM offset in ten until the
phase changes. The sweep therefore relocks PLL B, which takes a new random
phase, whenever a target has been missed twice (52 relocks in the full run).

A PLL A loss aimed by time at core offset 4 of the settings transfer
reached 3 or 5 in 41 attempts in a row. The PLL model stops at a rising edge
of the oscillator as well as at its primary output. A PLL loss is now aimed
at an edge of the primary output and lets an earlier oscillator rise pass
first, and every offset was then reached in one or two attempts.

The harness failed a core reset that caught an accepted bus transfer before
its answer. A core reset holds the eth domain too, so the bridge forgets the
transfer, and the harness now drops it and prints a line. A step that a core
reset cut before its outputs stayed at the head of the step log, which
stopped `reset_sweep_core_settings` after 4096 steps with "DAC frames stopped
following the steps". Such a step now owes no frame.

## What fails

`shoot_through_incomplete` fails on this image. The gate capture chapter
has the step that takes a frame count its shoot-through and the scheduler
takes no incomplete frame, and the bit-exact model counts complete frames
only. The RTL counts and logs the shortened window's short. The trip itself
is as the chapter says.

```
    short of leg a at ticks 40 to 54 of a window marked incomplete
    trip_out[0] rose 8 gate cycles after the first shorting sample, groups 0x0002
    TRIP_STATUS 0x00020001
    SHOOT_THROUGH_COUNT 0 before the reset, 1 after it, model 0
      0x0A trip line (argument 0x1) at step 1783
      0x02 shoot-through (argument 0x2) at step 1783
FAIL shoot_through_incomplete [counter] SHOOT_THROUGH_COUNT went from 0 to 1 over the shortened window, the model counted 0
```

`event_dac_clamp` fails because the analog output unit logs no `0x0D` yet,
and its bad input fails as a setup error for the same reason:

```
FAIL event_dac_clamp [event] the model clamped channels 0x0008 at step number 1978, the log has no 0x0D
```

| Test | Before | After |
|---|---|---|
| sdram reset against the capture crossing | no test | 90 of 90 offsets, pass |
| reset against the readback crossing | no test | 120 of 120 offsets (PLL B), pass |
| gate settings crossing | no test | 16 of 16 offsets (PLL B), pass |
| DAC code crossing, dac side | 22 offsets from 4 DAC cycles before `dac_sync_n` falls | 28 offsets from 10 DAC cycles before, settings read back, pass |
| gate settings and DAC codes, core side | no test | 10 of 10 and 50 of 50 offsets (PLL A), pass |
| shoot-through in a shortened window | no test | fails, counted and logged by the RTL |
| `0x0D` | no test | fails, no producer |
| `make -C tb short`, JOBS=3 | 107 lines, not run here | 111 passed, 0 failed, 9 min 30 s |

## Not run or not checked

A reset of the sdram domain alone cannot meet a readback pass, and a gate
reset through SOFT_RESET cannot meet a settings transfer, so those two
sweeps reset the gate, dac and sdram domains together through PLL B. The
core domain cannot be reset alone. The sdram sweeps judge capture by
readback and WRITE_HEAD, not at the SDRAM pins. The sweeps ran on seed 1
only, with the default bus stalls and without drifting clocks. `make test`
and the full list beyond these lines were not run.
