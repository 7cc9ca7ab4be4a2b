# Out-of-context timing of gate_capture and machine_unit

Tree at commit a451515, with `rtl/gate` and `flow/ooc_gate` as committed
together with this record. Yosys 0.69 (`read_slang`, `synth_ecp5`),
nextpnr-ecp5 0.11.1, LFE5U-85F, CABGA381, speed 8, `--out-of-context
--placer static`. The clock targets are set by `flow/ooc_gate/clocks_*.py`
through `ctx.addClock`: `clk_gate` 200 MHz and `clk_core` 120 MHz for
gate_capture, `clk` 120 MHz for machine_unit, a third above 150 and 90 MHz.
Command: `SEED=n flow/ooc_gate/run.sh`, which fails if a target is missed.

## Result

| Seed | clk_gate MHz | clk_core MHz | machine clk MHz |
|---|---|---|---|
| 1 | 213.31 | 153.35 | 144.53 |
| 2 | 213.36 | 158.81 | 145.33 |
| 3 | 227.01 | 147.80 | 147.69 |

Seed 1 lines from the logs:

```
Info: Max frequency for clock 'clk_core': 153.35 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock 'clk_gate': 213.31 MHz (PASS at 200.00 MHz)
Info: Max delay posedge clk_core -> posedge clk_gate: 2.35 ns
Info: Max delay posedge clk_gate -> posedge clk_core: 1.46 ns
Info:           TRELLIS_FF:    4791/  83640     5%
Info:         TRELLIS_COMB:    7833/  83640     9%
Info:         TRELLIS_RAMW:     192/  10455     1%
Info: Max frequency for clock 'clk': 144.53 MHz (PASS at 120.00 MHz)
```

Synthesis of gate_capture gives 6273 LUT4, 135 CCU2C, 698 PFUMX, 131
L6MUX21, 192 TRELLIS_DPR16X4 and 4791 flops, no block RAM and no multiplier.
machine_unit gives 1202 LUT4, 211 CCU2C, 6 MULT18X18D and 1502 flops.

Worst paths at seed 1:

| Clock | Path | ns |
|---|---|---|
| clk_gate | `u_tally.copy_select` to the count memory address, LUT RAM read, `copy_data` | 4.69 (0.94 logic) |
| clk_core | `u_regs.group_force_pattern` through the register read mux to `reg_rdata` | 6.52 (1.43 logic) |
| clk (machine) | `flux_ia` through the subtract, round and saturate of the torque `e` | 6.92 (3.36 logic) |

## Cause and fix

The first version closed `clk_gate` at 132.77 MHz. Its worst path ran from the
copy step counter through the shared read port of a count memory into the
8-bit adder of the run-length flush, so the flush read, add and write sat in
one cycle. The flush was split into a registered read and a write one cycle
later, which is safe because two flushes of one pattern of a group are at
least two cycles apart. The valid bits were replaced by clearing each entry
as the copy reads it. That gave 180.70 MHz, and the path then ran from the
shared step counter through a 4-bit adder per group into the addresses. Each
group got its own copy address register (187.20 MHz). The last path was the
crossbar: a 32 to 1 mux behind `gates`, whose bits each fan out to all 64
slots. It was split into a registered 8 to 1 step and a 4 to 1 step, which
adds a gate cycle of latency, and the first window after a reset was
shortened from 115 to 114 ticks to keep the alignment.

machine_unit first closed at 111.32 MHz on `rnd(., rw)`: the rounding half
`2^(rw-1)` was formed and added in the same cycle as the 38-bit barrel shift.
The half is now formed at the latch and added with the friction and load terms
early (125.50 MHz). The four state selects then went through a 32 to 1 mux
driven by a case on the stage bits. A shift register of the selects drives the
mux directly instead, and the 576-bit snapshot of both partitions' broadcast
values replaces four muxes at the latch (144.53 MHz, 1202 LUT4 instead of
2656).

| Step | clk_gate MHz | machine clk MHz |
|---|---|---|
| first version | 132.77 | 111.32 |
| flush read and write in separate cycles, clear on copy | 180.70 | |
| copy address per group | 187.20 | |
| crossbar in two registered steps | 213.31 | |
| rounding half added early | | 125.50 |
| registered select queue, one mux | | 144.53 |

Only the failing clock was kept from the intermediate runs.

## Not checked

Hold time is not reported by nextpnr-ecp5, and the out-of-context flow
routes the clocks on fabric, so clock skew differs from the placed image.
The paths between the clocks (2.35 ns and 1.46 ns) are reported but not
constrained. They are the static table reads and the frame header, whose
timing is set by the toggles and not by these delays. gate_capture
synthesizes to about 7,800 logic cells against the 5,000 LUTs of the unit
estimate, and the largest parts are the crossbar (64 slots of 32 to 1), the
bank mux of the group tables and the 128 LUT RAMs of the two frame-buffer
read ports.
