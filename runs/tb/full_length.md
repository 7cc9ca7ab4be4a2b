# Full-length testbench runs and coverage

Tree: commit e1a7f4f with `rtl/solver/solver_partition.sv` and
`rtl/solver/solver_registers.sv` modified (register reads from registered
table outputs, which the next solver commit carries).

Commands: `make -C tb full JOBS=3` (18 tests, 8 min 30 s) and
`make -C tb coverage` (the short list with Verilator line coverage).

Every test of the full list passed. Each acceptance circuit and the dense
circuit ran 100,000 steps and matched the bit-exact model word for word in
every state, output row, broadcast value and DAC code:

```
[1/18] PASS accept_boost (259.5 s)
[3/18] PASS accept_drive (265.5 s)
[4/18] PASS accept_pv_npc (236.2 s)
[5/18] PASS full_capacity (238.6 s)
  100371 steps, 100005 compared word for word, 2 fallback steps, 0 DAC frames dropped in resets, 0 frames dropped in resets
  OVERRUN_COUNT               0          0
  A.NONCONV_COUNT             0          0
  B.NONCONV_COUNT             0          0
18 passed, 0 failed
```

The two fallback steps of each run are the start-up steps before the first
frame. Gate-to-DAC latency, every edge:

| Test | Edges | Mean, ns | Largest, ns |
|---|---|---|---|
| accept_boost | 2,001 | 2219.3 | 2716.2 |
| accept_boost_dcm | 2,001 | 2125.5 | 2716.2 |
| accept_drive | 12,003 | 2219.4 | 2716.2 |
| accept_pv_npc | 13,967 | 2222.4 | 2716.2 |
| full_capacity | 24,012 | 2118.8 | 2716.2 |
| latency | 29,616 | 2219.5 | 2716.2 |
| drifting_clocks | 2,001 | 2222.1 | 2733.2 |

The largest latency is 2733.2 ns, with drifted clocks, against 3000 ns.

Line coverage of the RTL over the short list is 1243 of 1535 lines, 81.0%,
against the 90% target, so `make -C tb coverage` fails. The solver, gate
capture, scheduler and resets are covered at 86% to 100%. The shortfall is
in units that the top-level testbench does not drive yet: the Ethernet MAC
(26% to 63%, no Ethernet traffic at the pins), the flash controller (46%),
and the capture unit (55% to 78%). The UDP bridge sits in `hil_top`, outside
the testbench, and is not counted.
