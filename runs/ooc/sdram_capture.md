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

## Floor and readback decisions, answer fetch

The first routed runs of the whole image on the current netlist (router1, seeds 1 and 2) missed
`clk_sdram` at 74.32 and 79.00 MHz and `clk_eth` at 101.31 and 106.26 MHz. The worst
`clk_sdram` path, 13.46 ns on seed 1 with 6.83 ns of logic in 136 steps, ran from the writer's
`write_head` through `lap_floor` (a 64-bit subtract and compare), the `write_floor` compare with
`gap_floor` and the readback's `first < write_floor` into `header_flags`. Three 64-bit carry chains
were in series in one cycle. None of the out-of-context runs above could show it, because
`write_floor` crosses from capture_unit to capture_readback.

The writer now keeps `lap_floor` in a register beside `write_head`, computed from the same record
number (`n - (2^20 - 1)` when `n >= 2^20`), and `write_floor` leaves through a register, a cycle
behind `W`. The readback takes `W` in the request cycle and `write_floor` one cycle later, so both
belong to the request cycle. The three compares are registered in a new state before the decision,
and the short-answer test uses `available[63:6]` and a 6-bit compare. After the last word the
readback takes `W` and, a cycle later, decides the overwritten flag against the floor of that same
cycle. Every decision is the one the old logic made, and the trailer leaves one `clk_sdram` cycle
later. The capture unit bench checks every `write_floor` against the floor of the cycle before,
and every header against the head and floor of its own decision cycle.

The `clk_eth` paths ended at the enable of `fetch` in capture_answer. On seed 1 (9.87 ns, 8.40 ns
of routing) it started at the `rst_eth` register and went through `request_ready` and `take`, and on
seed 2 (9.41 ns, 11 levels) it started at the synchronized pointer bit `g_pointer[9]`. The stream
now starts on `request_valid` and the idle condition without the reset term, which only the port
`request_ready` keeps. The Gray-to-binary conversion of the pointer and its compare with `fetch`
are each registered, so a record word is sent two `clk_eth` cycles later. The compare is used only
while `fetch_moved` is low, and the answer toggle follows the last record word by at least 12
`clk_sdram` cycles, so no answer can end early.

Tree: commit d0ed0b9 before, and d0ed0b9 with `rtl/capture` changed as above after. Seed 1 for
`SEED=1 sh flow/ooc_sdram/run.sh`. capture_answer is not in any flow script yet and was run on
seeds 1 and 2 with
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 166 --pre-pack flow/ooc_sdram/clocks.py --threads 1`,
which puts `clk_eth` at 166 MHz and `clk_sdram` at 133 MHz. The writer and the readback were also
placed together under a throwaway wrapper that connects `write_head` and `write_floor` as
hil_core does, seed 1 at 133 MHz, to see the path between them.

| Block, clock | Before MHz | After MHz | Worst path after |
|---|---|---|---|
| writer and readback together, clk_sdram | 79.7 | 175.6 | 5.70 ns, `write_head` to `gap_floor`, 7 steps |
| capture_unit, clk_sdram | 160.6 | 168.1 | 5.95 ns, FIFO block RAM to the writer's slot RAM |
| capture_unit, clk_core | 169.4 | 165.9 | 6.03 ns, `sample` to `compare_hit` |
| capture_readback, clk_sdram | 148.7 | 206.7 | 4.84 ns, `first` to `not_written` |
| capture_answer, clk_eth, seed 1 / 2 | 172.4 / 174.4 | 178.5 / 180.3 | 5.60 ns, answer block RAM to `current` |
| capture_answer, clk_sdram, seed 1 / 2 | 179.3 / 162.7 | 174.5 / 184.6 | 5.73 ns, `trailer_index` to the block RAM |

Before, the wrapper's worst path was the one of the whole image, 12.55 ns from `write_head` to
`header_flags` in 131 logic steps. Lines from the logs after:

```
Info: Max frequency for clock 'clk': 175.56 MHz (PASS at 133.00 MHz)
Info: Max frequency for clock 'clk_sdram': 168.12 MHz (PASS at 133.01 MHz)
Info: Max frequency for clock 'clk_sdram': 206.70 MHz (PASS at 133.01 MHz)
Info: Max frequency for clock   'clk_eth': 178.54 MHz (PASS at 166.00 MHz)
```

Cells after placement: capture_unit 2136 LUT and 1077 FF (2103 and 949 before), capture_readback
466 LUT and 408 FF (574 and 404). capture_answer went from 481 to 639 LUT4 after synthesis and
from 203 to 214 FF. Writing the start condition out in full, instead of sharing `idle_ready` with
`request_ready`, gave 489 LUT4 in a trial synthesis, which was not carried further.

On the same tree, `sh rtl/capture/tb/run.sh` passed every test and caught every bad input,
including a floor register that lags by more than a cycle (`FAIL floor`) and a floor compare
off by one (`FAIL decision`). The header check ran on 408 decisions in `capture_lap` and 300 in
`rates`, and `rates` still reads back 35.8 MB/s with a pause of 2490 `clk_eth` cycles. The 41
capture, readback, trigger, SDRAM and protocol lines of the top-level short list passed, and so
did the Ethernet unit bench (`sh rtl/eth/tb/run.sh`), whose bridge bench holds both readback units
and measures 27.75 us from request to answer for 32 records.

Not checked: no routed run of the whole image was made with these changes, so the reset path of
seed 1 is judged by structure only. Out of context, `rst_eth` and the bridge ports are
unconstrained inputs and do not appear in any path. The `clk_eth` figures of capture_answer were
already above 166 MHz before, so they do not show the change.
