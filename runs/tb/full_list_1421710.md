# Full list at the pins on 1421710

The full list without `capture_lap` ran on a copy of the tree of commit
1421710 (registered step start, capture floor and answer changes, DAC clamp
event, the new sweeps), seed 1, with `tb/run_list.sh` and five jobs, on the
15-core machine while place-and-route seeds and a CI run shared it. It took
27 min 28 s. `capture_lap` ran alone on a0a3c41 (`capture_lap_pins.md`);
the capture and readback RTL changed after that run, and it was not rerun.

    grep -v '^capture_lap' tests/cases/tb/full.list > full_nolap.list
    bash tb/run_list.sh build/tb/obj/Vtb_top full_nolap.list build/tb/cases tests/cases/tb build/tb/logs/full 5

## Result

60 of 60 lines passed, every bad input caught by its own check.

| Figure | Value |
|---|---|
| acceptance circuits (boost, boost DCM, drive, PV NPC) | 100,045 steps each word for word, 0 overruns, 2 fallback steps before the first frame |
| capture written and read back over UDP, 100 ms | 32.0 MB/s and 32.0 MB/s, SDRAM busy 41.4% |
| largest gate-to-DAC latency of any line | 2,744.4 ns (bound 3,000 ns) |
| sdram, readback and settings sweeps | every offset reached |
| `event_dac_clamp`, `shoot_through_incomplete` | pass |

```
  101744 steps, 100045 compared word for word, 2 fallback steps, 0 DAC frames dropped in resets, 0 frames dropped in resets
  SDRAM over 100019.7 us: 1600314 words written (32.0 MB/s), 1600512 read (32.0 MB/s), 150036 rows opened, 13336 refreshes, busy 41.4% of the time
60 passed, 0 failed
```

The largest latency is 20 ns above the 2,724.4 ns of the run at a63e7ed,
which is about the two registers that the registered start added (22.2 ns).

## Not checked

`capture_lap` on this tree, other seeds, and line coverage on this tree
(last measured at a4aeecc).
