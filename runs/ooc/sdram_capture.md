# Out-of-context timing of sdram_controller, capture_unit and capture_readback

Tree: commit 6b92080 with `rtl/sdram`, `rtl/capture` and `flow/ooc_sdram` not yet committed.
Tools: Yosys 0.69 (`read_slang`, `synth_ecp5`), nextpnr-ecp5 0.11.1. Command:
`SEED=n sh flow/ooc_sdram/run.sh`, which synthesizes each top on its own and runs
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 133 --threads 1 --seed n`
with `flow/ooc_sdram/clocks.py` as pre-pack script. That script sets `clk_sdram` to 133 MHz and
`clk_core` to 120 MHz, a third above 100 and 90 MHz. The script fails on a missed target, a
missing report or an `ERROR` line, and it first checks that the summary refuses a 1000 MHz
target and a folder without reports.

## Result

| Top | Clock | Seed 1 MHz | Seed 2 MHz | Seed 3 MHz | Worst path, seed 2 |
|---|---|---|---|---|---|
| sdram_controller | clk_sdram | 190.8 | 195.1 | 187.2 | 5.13 ns, `state` to `burst_count` |
| capture_unit | clk_core | 165.3 | 167.4 | 177.2 | 5.98 ns, `stage3_word` to the FIFO block RAM address |
| capture_unit | clk_sdram | 167.0 | 162.3 | 164.0 | 6.16 ns, `write_head` to `gap_floor` (64-bit compare) |
| capture_readback | clk_sdram | 149.6 | 154.0 | 148.3 | 6.50 ns, `head_at_request - first` to `words_left` |

Every clock meets its target on all three seeds. Cells after placement: sdram_controller 381
LUT and 142 FF; capture_unit 2083 LUT, 943 FF, 1 DP16KD and 4 DPR16X4; capture_readback 560
LUT and 404 FF. Together 3024 LUT and 1 EBR against the 5,000 LUTs and 20 EBR of the two unit
estimates. Seed 2 lines from the logs:

```
Info: Max frequency for clock  'clk_core': 167.36 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock 'clk_sdram': 162.34 MHz (PASS at 133.01 MHz)
Info: Max delay posedge clk_core  -> posedge clk_sdram: 0.94 ns
Info: Max delay posedge clk_sdram -> posedge clk_core : 1.19 ns
Info: Max frequency for clock 'clk_sdram': 195.08 MHz (PASS at 133.01 MHz)
```

The two cross-domain figures are the routed delays of the Gray pointers and the head snapshot
inside capture_unit. They are far below the one-cycle bound that the crossings assume.

## Rounding and trigger in one cycle

The first run of capture_unit missed `clk_core` by a hair, 119.92 MHz against 120. The worst
path ran from the selected 18-bit value through the rounding adder, the saturation compare and
the signed compare of the trigger comparator into `compare_hit`, two carry chains in a row. The
rounded and saturated word now has its own register (`sample`), and the comparator and the FIFO
write take it from there. The record takes one more core cycle to build (23 instead of 22).

## Command decode in front of the state register

Moving PRECHARGE into the access state, so that a read transaction closes one cycle earlier,
left the controller at 133.56 MHz, just above its target. The path went from `last_write`
through the port choice and the command multiplexer, then decoded the chosen command again to
enable `state`. The state, the command timers and the pin registers now take separate decision
signals (`start_row`, `close_row`, `start_refresh` and so on), and the multiplexer only feeds
the pins.

| Change | Block, clock | Before MHz | After MHz |
|---|---|---|---|
| register the rounded word | capture_unit, clk_core | 119.9 | 165.3 |
| decisions instead of decoded commands | sdram_controller, clk_sdram | 133.6 | 190.8 |

## Not checked

nextpnr does not time the SDRAM pins, so the I/O timing rests on the hand budget of the SDRAM
chapter, whose figures are assumed. These runs place each block alone, so the routed delay of
the crossings inside the full image and the pull of the I/O cells on the right side are not
seen here. No routed run of `hil_top` with these units has been made.
