# Full list at the pins on f6d27f5

The full list without `capture_lap` ran on a copy of the tree of commit
f6d27f5 (a reset copy per unit, the analog lane code read a cycle ahead, the
overrun hook), seed 1, with `tb/run_list.sh` and four jobs, on the 15-core
machine while six place-and-route seeds and a `capture_lap` run shared it.
It took 36 min 14 s.

    grep -v '^capture_lap' tests/cases/tb/full.list > full_nolap.list
    bash tb/run_list.sh build/tb/obj/Vtb_top full_nolap.list build/tb/cases tests/cases/tb build/tb/logs/full 4

## Result

60 of 60 lines passed, every bad input caught by its own check.

| Figure | 1421710 | f6d27f5 |
|---|---|---|
| acceptance circuits (boost, boost DCM, drive, PV NPC) | 100,045 steps each word for word | 100,045 steps each word for word |
| overruns, fallback steps before the first frame | 0, 2 | 0, 2 |
| capture written and read back over UDP, 100 ms | 32.0 and 32.0 MB/s, SDRAM busy 41.4% | 32.0 and 32.0 MB/s, SDRAM busy 41.4% |
| largest gate-to-DAC latency of any line | 2,744.4 ns | 2,743.3 ns |
| sweeps (gate, dac, rx, sdram, readback, settings) | every offset reached | every offset reached |

```
  101744 steps, 100045 compared word for word, 2 fallback steps, 0 DAC frames dropped in resets, 0 frames dropped in resets
  SDRAM over 100019.7 us: 1600314 words written (32.0 MB/s), 1600512 read (32.0 MB/s), 150036 rows opened, 13336 refreshes, busy 41.4% of the time
  latency: 2001 edges, min 1750.0 ns, mean 2246.4 ns, max 2743.3 ns, bound 3000 ns, 0 edges outside compared windows
60 passed, 0 failed
```

## Not run

`capture_lap` ran alone on the same copy (`capture_lap_pins.md`). The
commits after f6d27f5 give the domain reset and the reset copies a power-up
value of one (needed by the four-state run, and passed by the short list) and
add `counter_clear` and the excused-step
checks to the bench; the full list was not run again on them. Only seed 1 ran.
