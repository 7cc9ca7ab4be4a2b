# Paths between the units of clk_core

The out-of-context runs place one unit at a time and leave its ports
unconstrained, so a path that leaves one unit of `hil_core` and enters
another is timed in none of them. The only routed run of a whole image
(run A) had such a path as its worst: `frame_valid` of the gate unit,
through the scheduler's combinational start, into the enables and resets of
a partition. This record lists the `clk_core` signals between the units,
times the paths between units in a placed `hil_core`, and gives the changes
that removed the worst of them.

## How the paths were timed

`hil_core` was synthesized flat as the image flow does (`read_slang`,
`synth_ecp5 -widelut`, Yosys 0.69) and placed by nextpnr 0.11.1 out of
context (`--out-of-context --placer static --threads 1`, seeds 1 and 2), with
every clock at its target and the two bands of `flow/floorplan_wide.tsv`
applied by `flow/floorplan.py` under the names of an out-of-context
`hil_core` (`u_partition_a`, `u_partition_b`). Routing the whole design does
not finish (run record *Floorplan attempt 2*), so the figures are nextpnr's
predicted delays after placement. A script run by nextpnr with `--pre-route`
adds the predicted delay of every net arc (`getNetinfoRouteDelay`) to cell
delays of speed grade 8 read from a routed report (0.40 ns clock to output,
0.18 to 0.36 ns a LUT or carry input, 0.10 to 0.29 ns setup) and finds the
worst path from a register of one unit to a register of another. The unit of
a register is taken from its source file. On the tree before the changes
its worst path is 21.67 ns, where nextpnr's own estimate for `clk_core` is
46.16 MHz (21.66 ns). On the machine unit alone it gives 7.63 ns against
nextpnr's 7.02 ns, so its figures lean to the pessimistic side. The script,
the renamed region table and the clock targets are not in the repository.

| Tree | Contents |
|---|---|
| before | commit a0a3c41 |
| start | a0a3c41 with the registered outputs of the step scheduler |
| copies | also the per-unit copies of the register bus request |
| final | also the shallower start decision, the tree of this record |

## Signals between the units

Levels are LUT levels counted in the synthesized netlist of the final tree,
fanout the most loads on one bit of the net. A unit without a region may be
placed anywhere, so every band crossing below is a possible one.

| Signal | From | To | Sender | Receiver | Fanout | Change |
|---|---|---|---|---|---|---|
| `step_start` | scheduler | partitions, machine unit, encoder | was 5 levels from `frame_valid`, now a register per unit | partitions up to 9, machine 2, encoder 3 | was 1,289, now 412, 414, 722, 86 | registered, one copy per unit |
| `step_bank` | scheduler | partitions, machine unit | was 5 levels, now a register per unit | up to 7 | was 81, now 79 | registered, one copy per unit |
| `step_clear` | scheduler | partitions | register | 2 | 33 | one copy per partition |
| `commit_taken` | scheduler | system registers, event log | was 5 levels, now a register | 2 | 6 | registered |
| `missing_frame`, `overrun` | scheduler | event log | were 3 and 5 levels, now registers | 1 | 3 | registered |
| `outputs_done` | scheduler | analog output, capture, event lines | was 3 levels from both `step_done`, now a register per unit | 1 to 3 | was 24, now 2 | registered, one cycle charged to the latency |
| `step_marker` | scheduler | gate | register | synchronizer | 1 | none |
| `step_count`, counters, `latency_max`, status | scheduler | system registers, event log | register | up to 4 | 6 | none |
| `step_done_a`, `step_done_b` | partitions | scheduler | register | 4 | 97 | none |
| `dac_load` | analog output | scheduler | register | 1 | 2 | none |
| `frame_valid`, `frame_complete`, `frame_bank` | gate, core side | scheduler, event lines | register | to the start registers was 5, now 4, to the bank registers was 5, now 2 | 3 | shallower decision |
| `frame_shoot_through` | gate | scheduler, event lines | register | 5 | 2 | none |
| `frame_group_a`, `frame_group_b` | partitions | frame buffer | register | 2 | 64 | none, the schedule reads the counts the cycle after |
| `frame_counts_a`, `frame_counts_b` | frame buffer | partitions | register | 10 | 7 | none, the schedule has no cycle for it |
| `out_rows_a`, `out_rows_b` | partitions | other partition, analog output, capture | register | 0, 6 and 6 | 8 | none |
| `state_bcast_a`, `state_bcast_b` | partitions | machine unit, analog output, capture | 2 levels (zero in a clearing step's cycle 0) | 0, 6 and 5 | 5 | none, needs a partition change |
| `machine_out` | machine unit | partitions, encoder | register | 0, encoder 10 | 21 | none |
| `nonconv`, `saturated` | partitions | event lines | register | 3 | 3 | none |
| bank state, `clear_states`, `clear_counters` | system registers | scheduler, bus, gate, partitions, analog output | register | up to 4 | 16 | none |
| `reg_write`, `reg_addr`, `reg_wdata` | register bus | every unit | register | up to 13 | was 767 and 192, now a copy per unit slot, 678 inside the gate unit | copied per unit slot |
| `reg_valid` | register bus | each unit | register per unit | up to 6 | 7 | none |
| `reg_ready`, `reg_rdata`, `reg_error` | every unit | register bus | register | 4 to 6 | 2 | none |
| `busy_answer`, `soft_reset` | bus, system registers | system registers, event log, resets | register | up to 3 | 35 | none |
| event lines | scheduler, gate, partitions, system, bus, capture, sources | event log | registers, the shoot-through line 5 levels | 1 to 2 | 3 | none, a register would move entries into the next step |
| `rst_core` | resets | every unit | register | up to 3 | was 4,287, now 4,679 | none, belongs to the resets |

## Result

nextpnr's estimate for `clk_core` after placement, the worst path inside a
unit, and the worst predicted slack between each pair of units that was
below -5 ns before or is below 0.5 ns now, in ns for seeds 1 and 2. A dash
means that no path joins the pair.

| Pair | before 1 | before 2 | start 1 | copies 1 | copies 2 | final 1 | final 2 |
|---|---|---|---|---|---|---|---|
| `clk_core` estimate, MHz | 46.16 | 46.30 | 59.34 | 60.61 | 61.55 | 52.39 | 60.44 |
| inside one unit | -5.60 | -7.34 | -5.04 | -5.67 | -5.48 | -8.26 | -5.72 |
| gate to partition B | -10.56 | -8.51 | -0.20 | 0.29 | 0.85 | 0.60 | 0.28 |
| gate to capture | -10.41 | -10.48 | - | - | - | - | - |
| gate to analog output | -9.42 | -10.72 | - | - | - | - | - |
| gate to partition A | -9.81 | -9.13 | -0.33 | 1.09 | 1.15 | 0.35 | 0.10 |
| gate to scheduler | -8.64 | -9.57 | -2.57 | -1.63 | -3.24 | 1.96 | -0.59 |
| bus to flash | -9.92 | -8.81 | -6.02 | -1.22 | -0.23 | -2.29 | -0.66 |
| bus to analog output | -9.69 | -9.13 | -5.42 | -1.40 | -1.34 | -2.95 | 1.90 |
| bus to gate | -9.52 | -9.08 | -6.02 | -2.77 | -4.01 | -3.89 | -3.08 |
| bus to system registers | -9.07 | -8.14 | -3.04 | 2.22 | 1.97 | 1.78 | 0.73 |
| bus to MAC | -8.02 | -7.09 | -4.90 | 1.09 | 1.22 | -0.14 | 1.29 |
| scheduler to partition B | -7.40 | -6.28 | -0.66 | -0.47 | 0.72 | -2.51 | 0.21 |
| scheduler to partition A | -6.65 | -6.90 | -0.59 | 0.46 | 0.48 | -0.64 | -1.83 |
| scheduler to analog output | -6.26 | -8.50 | -0.02 | 0.23 | -2.19 | -3.05 | -0.26 |
| scheduler to capture | -7.26 | -8.25 | 1.28 | 1.23 | 1.78 | 1.04 | 1.35 |
| partition B to capture | -5.23 | -1.14 | 5.00 | 4.88 | 2.70 | 4.50 | 3.33 |
| partition B to analog output | -4.56 | -4.81 | 3.45 | 4.19 | 1.03 | -0.02 | 2.45 |
| gate to bus | -2.63 | -1.34 | -0.78 | -1.52 | -2.88 | -2.01 | -1.03 |
| resets to gate | -1.11 | -2.97 | -2.90 | -0.49 | -1.91 | -1.85 | -1.73 |
| resets to partition B | -0.61 | -0.23 | -3.27 | 0.27 | 1.31 | 0.01 | -1.35 |
| resets to partition A | -0.61 | -1.46 | -0.92 | -0.91 | 0.77 | 0.63 | -0.61 |

The worst path before the changes, seed 1, has the shape of the path of run A:

```
slack -10.56 ns, gate -> partition B
    0.40  gate         u_gate.u_frame.frame_valid_TRELLIS_FF_Q.Q at (82, 49)
    0.95  scheduler    u_scheduler.frame_now_LUT4_Z.F at (82, 49) (from D)
    4.60  scheduler    u_scheduler.frame_ready_LUT4_Z.F at (105, 32) (from D)
    5.40  scheduler    u_scheduler.go_frame_LUT4_Z.F at (107, 32) (from C)
   10.30  scheduler    u_scheduler.go_frame_LUT4_D.F at (60, 45) (from D)
   11.59  scheduler    u_scheduler.step_clear_LUT4_C.F at (67, 45) (from D)
   15.37  scheduler    u_scheduler.step_clear_LUT4_C_Z_LUT4_D.F at (97, 33) (from D)
  net 6.01 ns to partition B u_partition_b.broadcast_TRELLIS_FF_Q_1.LSR at (46, 63)
```

## Cause and fix

The start was decided from `frame_valid` in the cycle of the frame and went
unregistered to both partitions, the machine unit and the encoder, 1,289
loads spread over both bands, and `step_bank`, `commit_taken`,
`missing_frame` and `overrun` came from the same logic. The scheduler now
registers them, with one `keep` copy of `step_start`, `step_bank` and
`step_clear` per receiving unit, so every unit starts one cycle after the
decision and all units in the same cycle. The partitions' `step_done` at
their cycle 88 reaches the scheduler at its cycle 89, so the overrun check
moved to 89 (`DONE_BY`) and no longer skips a cycle that also decides a
start. `outputs_done` joined the two partitions' `step_done` and fanned out
to the analog output, the capture unit and the event lines, so it is
registered too, with a copy each for the analog output and the capture unit.
The two registers add 22.2 ns to every gate-to-DAC latency, which the
latency table of the specification now carries (2756 ns against 3000 ns).

With the start registered, the register bus came next. One register of
`reg_addr` fed the address decoders and read multiplexers of every unit,
767 loads on one bit, and synthesis shared decoder logic between units. The
bus now keeps one `keep` copy of the request per unit slot. The decision
from `frame_valid` into the start and bank registers was then the worst
path of the scheduler (-1.63 and -3.24 ns). It is now formed once with a
frame in the cycle and once without, which brings `frame_valid` to 2 levels
before the bank registers. Synthesis still joins the start through the
frame-ready term, 4 levels (5 before), and the path is at 1.96 and
-0.59 ns.
A netlist check found every copy in its own flip-flop in the image netlist
of `make synth`, and the same check fails on the scheduler and the bus
synthesized without the attribute, where synthesis merges the copies.

## Left as they are

The worst paths of the final tree, and why each stays:

* `reg_valid` to the gate unit and the analog output (-3.9 and -3.0 ns):
  the valid register of each slot sits next to the bus, 9 ns of predicted
  routing from the gate unit. A second request stage at each unit would
  cost a bus cycle.
* `state_bcast` into the analog output (-3.1 ns): the partition zeroes it in
  cycle 0 of a clearing step from its `step_start` and `step_clear`, so it
  is not a register. Only the machine unit reads it in that cycle, so the
  zeroing can move into the machine unit, but that changes the partition.
* `step_start` inside partition B (-2.5 ns in seed 1): the partition's copy
  drives 414 loads across the whole band, and nextpnr placed it at row 39,
  outside the band. The partition can take more than one copy.
* The responses into the register bus (up to -2.0 ns): registers in every
  unit, then the slot multiplexers of `hil_core` and the nine-way
  multiplexer of the bus. A register stage would cost a bus cycle.
* Bus to flash (-2.3 ns in seed 1): the copy sits next to the flash
  controller, and the 11 levels behind it are the unit's own decoding, which
  its out-of-context run does not time.
* `rst_core` (up to -1.9 ns): 4,679 synchronous resets on one register of
  the reset unit, 392 more than before, 378 of them on the bus copies.
* The worst path overall of the final tree, seed 1, is inside the analog
  output (-8.26 ns): the selection multiplexer of the 64 partition signals
  is spread between the bands. The analog output has no out-of-context run
  and no region in these bands.
* `frame_counts` into the partitions (0.1 to 0.35 ns): 10 levels of the slot
  quarter sums, and the schedule has no cycle to register it.

## Tests

The scheduler bench (`rtl/sched/tb`) checks the new timing, the copies and
the commit of a held frame, and catches each of 16 faults planted in a copy
of the scheduler, among them the overrun check hidden by a start in its
cycle, a copy fed from the wrong signal and the step counter counting the
decision. The register bus bench now changes the request lines once a
transfer is accepted and compares the copies. `make test-lint synth` passes.

The top-level testbench builds, and its short list fails 104 of 107 lines on
the final tree with `step 1 ended without the write-back of both
partitions`: the bench takes `outputs_done` after `step_start` in a cycle,
and with the registered `outputs_done` a step of 89 cycles has both in the
same cycle. With the bench changed to take the write-back before the start,
the frame after the start, and frames from cycle 88 on to start the step in
the next cycle, in a copy outside the repository, 106 of 107 lines pass:

```
         latency: 744 edges, min 1743.3 ns, mean 2137.8 ns, max 2736.7 ns, bound 3000 ns, 0 edges outside compared windows
[107/107] FAIL event_saturated [event] the log gave more than 600 entries (24.0 s)
106 passed, 1 failed
```

The largest latency of that list is 2743.2 ns (`drifting_clocks`).
`event_saturated` fails on seeds 1, 2 and 3 and with the scheduler change
alone. Its entries match the model, but its reader stops only when the last
of 64 pops reads empty, and with one saturated step a microsecond the third
read does not end within 600 entries. On other trees it passed with 496 and
500 entries in its third and fourth reads.

## Not checked

Nothing here is routed, and only seeds 1 and 2 were placed, one seed for the
start tree. The same netlist moves by up to 5 ns from seed to seed on a
pair. The delays are nextpnr's predictions with fixed cell delays, so
the slacks rank the paths and do not predict the routed timing. Paths
between clocks, hold, and the paths of `hil_top` outside `hil_core` are not
covered. The full list was not run, so the largest latency of the changed
tree at the pins is known from the short list only.
