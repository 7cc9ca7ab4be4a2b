# SDRAM, flash and capture at the pins of hil_top

The testbench now carries an SDR SDRAM model and a SPI flash model at the
pins of `hil_top`, and eight tests of capture, the SDRAM and the flash. The
runs below were made on branch `tb-pins` at `ac48cd4` with the working
tree's testbench changes, on the 15-core machine shared with other jobs.
CAPTURE_READ is still answered NOT_BUILT at `ac48cd4`, because the readback
engine is not yet wired to the MAC.

```
make -C tb short BUILD=build/tb2/tb               # 5 min 19 s
make -C tb coverage BUILD=build/tb2/tb JOBS=3     # 9 min 33 s
bash tb/run_list.sh ... (the flash, sdram_checks and capture_triggers lines of the full list)
```

## SDRAM timing at +50 ppm

With the SDRAM model fitted, `drifting_clocks` fails on its first AUTO
REFRESH:

```
FAIL drifting_clocks [sdram-tRP] SDRAM tRP: AUTO REFRESH 19999 ps after PRECHARGE, tRP is 20000 ps at 210477341 ps
```

The oscillator runs 50 ppm fast in that test, so `clk_sdram` runs at
100.005 MHz and two cycles last 19,999 ps. `sdram_controller` meets tRCD
and tRP of the assumed part (20 ns) with exactly two cycles, which leaves no
room for the oscillator's tolerance. Every ACTIVE after a PRECHARGE and
every READ or WRITE after an ACTIVE is 1 ps short in that test. The fix
belongs to the SDRAM chapter and the controller: either three cycles for
tRCD and tRP, which costs two cycles per transaction (capture 23 cycles a
record, readback 38 per 64 bytes, about 43% load in all), or a part with
15 ns figures. The check stays as it is, and both `drifting_clocks` lines
of the short list fail until then.

## Device restart in epoch 1

`flash_cut` first failed after its second loss of PLL A:

```
FAIL flash_cut [protocol] request of session 3 sequence 6 (opcode 3) answered SESSION
```

The epoch is 1 again after every core reset. A host that last saw epoch 1
sends its old session with epoch 1, and the bridge, with no session open,
answers SESSION, which the host rules take as another host owning the
device. The host cannot tell this from a takeover, and a power cycle gives
the same case. The test now opens a new session after each loss of PLL A.
The protocol chapter needs a rule for it, for example an epoch that is not
1 after a core reset, or OPEN on SESSION when no session was ever answered
in the current epoch.

## Results

| Run | Before (`468c363`, no models) | After (`ac48cd4`, models fitted) |
|---|---|---|
| short list | 36 passed, 0 failed, 7 min 49 s | 83 passed, 8 failed of 91, 5 min 19 s |
| RTL line coverage | 1537 of 1708, 89.99% | 1729 of 1807, 95.68% |
| `rtl/capture` | 103 of 144, 71.5% | 139 of 144, 96.5% |
| `rtl/flash` | 49 of 106, 46.2% | 99 of 106, 93.4% |
| `rtl/sdram` | 29 of 37, 78.4% | 33 of 37, 89.2% |

Line coverage per unit on the coverage run after the change:

| Unit | Lines covered | Share |
|---|---|---|
| `rtl/aout` | 58 of 60 | 96.7% |
| `rtl/capture` | 139 of 144 | 96.5% |
| `rtl/common` | 20 of 20 | 100.0% |
| `rtl/encoder` | 50 of 52 | 96.2% |
| `rtl/eth` | 401 of 412 | 97.3% |
| `rtl/events` | 45 of 48 | 93.8% |
| `rtl/flash` | 99 of 106 | 93.4% |
| `rtl/gate` | 228 of 236 | 96.6% |
| `rtl/regs` | 54 of 65 | 83.1% |
| `rtl/sched` | 12 of 14 | 85.7% |
| `rtl/sdram` | 33 of 37 | 89.2% |
| `rtl/solver` | 571 of 594 | 96.1% |
| `rtl/top` | 19 of 19 | 100.0% |

The before column is the result that the testbench chapter records for
`468c363`. The short list after the change also holds 21 lines of other
tests added in the same working tree, which count toward the coverage too,
and the 34 lines added here took 146 s of test time on one core. One of the
eight failures, `shoot_through_npc`, belongs to those other tests. The other
seven were the two `drifting_clocks` lines (tRP above), the four
`capture_stream` and `capture_sdram_reset` lines (CAPTURE_READ answered
NOT_BUILT, so their bad-input lines fail on the wrong check), and
`reset_each_domain --seed 1`:

```
FAIL reset_each_domain [protocol] READ answered a word for 0x114214 that never reached the bus
```

That last failure appeared when the tree moved to `ac48cd4`, and a build
of the same tree without the two new models fails in the same way, so it
does not come from them.

Every other line passed. Each of the 19 SDRAM checks and each of the four
flash bad inputs failed on its own check, for example:

```
caught as expected: [sdram-tRC] SDRAM tRC: ACTIVE 400000 ps after ACTIVE, tRC is 600000 ps at 211477901 ps
caught as expected: [flash_data] after the power cuts: byte 0x7fff80 at or above the golden start differs from the factory image
```

`sdram_checks 20000` wrote 320,496 words in 20.2 ms (31.7 MB/s, the run
includes the 200 us initialization) with 2674 refreshes, and the rows were
busy 21.7% of the time against the 21% and 1.2% of the SDRAM chapter. In
`capture_triggers` all 792 records written at the pins matched the model,
the four comparator modes, the host trigger and the event trigger gave the
record that the capture chapter's rules predict, and a host trigger inside a
pretrigger of 60 was ignored.

## Not run or not checked

The readback over UDP, the readback rate, the lap of the ring (R2-5 at the
top level), the SDRAM reset with readback and the READ timing of the SDRAM
model in the testbench have not run, because CAPTURE_READ is answered
NOT_BUILT. The FLASH and TRIGGER opcodes are not built either, so the field
update goes through the flash registers and the host trigger through
CAPTURE_CONTROL. A transfer in the first cycle after an sdram reset cannot
be placed from the pins. `capture_readback.sv` is not in the line count,
because it is not instantiated. The device's own fallback to the golden
image is not simulated.
