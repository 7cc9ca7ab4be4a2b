# Full list at the pins

Tree: commit dba4fb8 (branch `tb-pins`, merged into main later), exported
with `git archive` and run as

    make -C tb full JOBS=4

on the 15-core machine while two place-and-route runs and other builds
shared it. The run took 32 min 35 s. At this commit the register bridge still
answered CAPTURE_READ with NOT_BUILT, and tRCD and tRP already took three
SDRAM cycles.

36 of the 41 lines passed. Every acceptance circuit ran 100,000 steps at the
pins and matched the bit-exact model word for word in every state, output
row, broadcast value, counter and DAC code, with zero overruns:

```
[1/41] PASS accept_boost (550.2 s)
[2/41] PASS accept_boost_dcm (553.4 s)
[3/41] PASS accept_drive (549.5 s)
[4/41] PASS accept_pv_npc (544.5 s)
  101749 steps, 100050 compared word for word, 2 fallback steps, 0 DAC frames dropped in resets, 0 frames dropped in resets
36 passed, 5 failed
```

| Test | Edges | Mean latency, ns | Largest latency, ns | Non-converged A / B | Overruns |
|---|---|---|---|---|---|
| accept_boost | 2,001 | 2,219.8 | 2,716.7 | 0 / 0 | 0 |
| accept_boost_dcm | 2,001 | 2,125.9 | 2,716.7 | 0 / 0 | 0 |
| accept_drive | 12,003 | 2,219.9 | 2,716.7 | 0 / 0 | 0 |
| accept_pv_npc | 13,967 | 2,222.8 | 2,716.7 | 0 / 0 | 0 |
| full_capacity (dense circuit, stalls of 24) | 24,012 | 2,119.3 | 2,716.7 | 488 / 589 | 0 |
| latency | 29,616 | 2,220.0 | 2,716.7 | 0 / 0 | 0 |
| saturation | 8,002 | 1,855.9 | 2,716.7 | 0 / 0 | 0 |
| drifting_clocks, 100,000 steps | 402 | 2,223.9 | 2,724.4 | 0 / 0 | 0 |

The largest gate-to-DAC latency of the run is 2,724.4 ns, with drifted
clocks, against the 3,000 ns of the specification. The non-converged steps
of the dense circuit are those of the bit-exact model, step for step.

The reset tests (five `reset_each_domain` seeds, `commit_gate_reset`, two
`gate_reset_realign` seeds, `gate_reset_bank`), the four reset sweeps, the
host and protocol tests, the flash tests, `sdram_checks`,
`capture_triggers`, `encoder_trip`, `shoot_through_npc` and `link_loss`
passed.

## Failures

| Line | Cause |
|---|---|
| `capture_stream 100000` | CAPTURE_READ answered NOT_BUILT, the bridge had no capture port at this commit |
| `capture_stream 20000 --seed 2 --stall 24` | a fault of the bench: it ignored SDRAM writes until the enable write was answered over the link, so record 0, written to slot 0 at 1,720.888 us, was missed and the first write it saw was slot 1. The RTL wrote record 0, step 1708, to slot 0 as the capture chapter requires. Fixed in the bench at a later commit, after which the line passes (20,065 records checked at the pins, records 0 to 20,031 read back once each at 32.0 MB/s) |
| `capture_sdram_reset`, two seeds | NOT_BUILT, as above |
| `capture_lap 1048900` | NOT_BUILT, as above |

The bridge serves CAPTURE_READ from commit 612c887 on. The full-list capture
lines were not run again on that tree in this record, and `capture_lap`
needs about 1.05 s of simulated time, about two hours of one core.

## Second run, commit a63e7ed

The full list without `capture_lap` was run again on commit a63e7ed, where
the bridge serves CAPTURE_READ and the capture checker starts at the enable's
bus response, with `tb/run_list.sh` and five jobs (30 min 41 s on the shared
machine). All 40 lines passed:

```
[34/40] PASS capture_stream (654.7 s)
  SDRAM over 100019.6 us: 1600312 words written (32.0 MB/s), 1600512 read (32.0 MB/s), 150036 rows opened, 13336 refreshes, busy 41.4% of the time
  readback over the link: 100032 records, 32.0 MB/s of records, 1600512 SDRAM reads
  100065 records written at the SDRAM pins, 100065 checked against the model, 0 lost to resets, record 0 is step 1706
  records 0 to 100031 read back once each
40 passed, 0 failed
```

Capture wrote 32.0 MB/s and the host read 32.0 MB/s back over UDP at the
same time as stepping, over 100 ms, with no record lost or read twice, and
the SDRAM was busy 41.4% of the time, against the 43% of the SDRAM chapter's
bandwidth table. The acceptance circuits again matched the model word for
word over 100,000 steps with zero overruns, and the largest latency was
2,724.4 ns with drifted clocks. `capture_lap` (about 1.05 s of simulated
time) was not run.
