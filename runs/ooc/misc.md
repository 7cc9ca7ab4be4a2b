# Out-of-context timing of the flash controller, event log and encoder

`sh flow/ooc_misc/run.sh` synthesizes each unit alone with `synth_ecp5` and
places and routes it with `nextpnr-ecp5 --85k --package CABGA381 --speed 8
--out-of-context` on seeds 1, 2 and 3. The units on `clk_core` run at
`--freq 120`, and the gate-domain half of the encoder (`encoder_lines`) at
`--freq 200`. `flow/ooc_misc/summary.py` fails on a missing figure or on any
seed below its target, and `flow/ooc_misc/check_summary.sh` shows it failing
on made-up reports (missing, slow seed, no LUT count). The tree was at
commit `d40239b2f6d3996374d41634808ab6d7e98f8a12`, with `rtl/flash`,
`rtl/events`, `rtl/encoder` and `flow/ooc_misc` not yet committed.

## Result

| Unit | Clock | Target, MHz | Seed 1 | Seed 2 | Seed 3 | LUT4 | FF | CCU2C | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|---|---|---|
| flash_controller | clk_core | 120 | 126.7 | 123.7 | 128.4 | 441 | 298 | 25 | 1 | 0 |
| event_log | clk_core | 120 | 138.1 | 131.3 | 123.7 | 1287 | 863 | 42 | 2 | 0 |
| encoder_rate | clk_core | 120 | 142.3 | 135.7 | 138.6 | 432 | 425 | 83 | 0 | 0 |
| encoder_lines | clk_gate | 200 | 217.2 | 215.0 | 216.8 | 236 | 126 | 52 | 0 | 0 |

```
Info: Max frequency for clock 'clk_core': 138.10 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock 'clk_gate': 217.25 MHz (PASS at 200.00 MHz)
every unit meets its clock on every seed
```

The event log counts every source port, because nothing is tied off out of
context. In `hil_core` most core lines and all domain words are constant
until their units report, so the log will be smaller there.

## Event log below 120 MHz

The first run gave 98.6, 99.1 and 98.8 MHz. The critical path ran from the
waiting flags through a priority encoder to a source index, then through a
21-way mux of the word and the late flag, a 40-bit subtraction for the step
correction, and a population count into the 32-bit drop counter. The entry
is now registered before the memory write, the step correction selects a
held step instead of subtracting, the drops are counted from registered
flags, and the source is chosen one-hot (`pending & -pending`) with an
AND-OR mux.

## Encoder lines below 200 MHz

The first run gave 182.0, 183.2 and 178.0 MHz, on the path from the lines
count through `lines - 1`, the wrap compare and the position adders. The last
quarter of a revolution is now computed when a word arrives, and the carry of
the fraction is registered as up and down flags. A later change for a new
lines count put an 18-bit compare into the position path (188.8, 193.7 and
206.6 MHz), and that compare is now registered as well.

| Unit | First run, seeds 1 to 3 | Final |
|---|---|---|
| event_log | 98.6, 99.1, 98.8 | 138.1, 131.3, 123.7 |
| encoder_lines | 182.0, 183.2, 178.0 | 217.2, 215.0, 216.8 |

## Not checked

These runs time each clock domain alone, so the paths of the encoder's
buffer words into `clk_gate` and of the event toggles and words into
`clk_core` are not timed, and their placement inside the full design may
differ. Hold is not reported by these runs. The flash pins, `USRMCLK` and
their I/O delays are outside the out-of-context netlist.
