# Full list at the pins on b60291c

The full list without `capture_lap` ran on a copy of the tree of commit
b60291c (the crossing clear copies of design review RI-8, the flash poll
counter of RI-9, the SDRAM power-up flag of RI-10, and the SDRAM model's
cycle budget check), seed 1, with `tb/run_list.sh` and five jobs, on the
15-core machine beside six place-and-route seeds. It took 30 min 24 s with
the testbench build.

    grep -v '^capture_lap' tests/cases/tb/full.list > full_nolap.list
    bash tb/run_list.sh build/tb/obj/Vtb_top full_nolap.list build/tb/cases tests/cases/tb build/tb/logs/full 5

## Result

61 of 61 lines passed, every bad input caught by its own check.

| Figure | f6d27f5 | b60291c |
|---|---|---|
| acceptance circuits (boost, boost DCM, drive, PV NPC) | 100,045 steps each word for word | 100,050 steps each word for word |
| overruns, fallback steps before the first frame | 0, 2 | 0, 2 |
| capture written and read back over UDP, 100 ms | 32.0 and 32.0 MB/s, SDRAM busy 41.4% | 32.0 and 32.0 MB/s, SDRAM busy 41.4% |
| largest gate-to-DAC latency of any line | 2,743.3 ns | 2,751.1 ns (`reset_sweep_readback`), 2,750.0 ns in `latency` |
| sweeps (gate, dac, rx, eth, sdram, readback, settings) | every offset reached | every offset reached |

```
  101749 steps, 100050 compared word for word, 2 fallback steps, 0 DAC frames dropped in resets, 0 frames dropped in resets
  SDRAM over 100019.7 us: 1600315 words written (32.0 MB/s), 1600512 read (32.0 MB/s), 150036 rows opened, 13336 refreshes, busy 41.4% of the time
  latency: 29616 edges, min 1756.7 ns, mean 2253.3 ns, max 2750.0 ns, bound 3000 ns, 0 edges outside compared windows
  sweep of the sdram reset against the capture crossing: all 90 offsets reached in 196 attempts
  sweep of the PLL B reset against the readback crossing: all 120 offsets reached in 213 attempts
61 passed, 0 failed
```

The largest latency grew with the gate pattern register of RI-5 (nominal
2,763 ns); it stays below the 3,000 ns bound.

## Earlier runs of this session

- 1bd7927 (RI-8 and the cycle budget check, before its clock-stop rule):
  60 of 61. `reset_sweep_readback` failed the new check, `WRITE 2 cycles
  after ACTIVE, the controller's tRCD is 3 cycles`, five times, each in the
  microsecond after PLL B restarted. The clock pin and the controller's
  clock stop at different edges when PLL B is lost, and a command held on
  the pins met the first edge after the restart one edge early in the
  count, long after its figure in ps. d1e35e2 judges pairs across a clock
  stop in ps only; `reset_sweep_readback`, `_gate`, `_dac` and `_sdram`
  then passed, and the six budget bad inputs were still caught.
- d1e35e2: stopped after 16 lines, none failed, when RI-9 was made.
- 815672c (RI-9): stopped after 40 lines, none failed, when RI-10 was made.
- 18df243: stopped after 7 lines when the crossing clear copies were made.

## Not run

`capture_lap` is in `runs/tb/capture_lap_pins.md` (1bd7927). Seeds other
than 1 were not run.
