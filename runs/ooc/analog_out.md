# Out-of-context timing of analog_out with the clamp flags

The analog output unit gained a clamp flag per channel, the `clamp_event`
pulse and the `clamp_channels` word that the core logs as event `0x0D`. These
runs check that the unit still meets `clk_core` with a third to spare
(120 MHz against 90 MHz), and `clk_dac` at 66.7 MHz against 50 MHz. The tree
was commit a0a3c41 with the clamp flags in `rtl/aout/analog_out.sv` not yet
committed. The run before the change used `analog_out.sv` of a0a3c41 itself.
Yosys 0.69 (`read_slang`, `synth_ecp5`), nextpnr-ecp5 0.11.1, LFE5U-85F,
CABGA381, speed 8, seeds 1 to 3, one thread each.

```
yosys -p "read_slang rtl/aout/dac_serializer.sv rtl/aout/analog_out.sv --top analog_out; \
    synth_ecp5 -top analog_out -json analog_out.json; stat"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --threads 1 \
    --seed N --json analog_out.json --pre-pack clocks.py --report report_N.json
```

`clocks.py` sets the two targets with `ctx.addClock("clk_core", 120)` and
`ctx.addClock("clk_dac", 66.7)`.

## Result

| Design | Seed 1, MHz | Seed 2, MHz | Seed 3, MHz | clk_dac, lowest of 3, MHz | LUT4 | FF |
|---|---|---|---|---|---|---|
| before (a0a3c41) | 122.06 | 119.76 | 113.60 | 223.21 | 3936 | 1714 |
| with clamp flags | 121.45 | 121.43 | 120.45 | 204.00 | 3959 | 1747 |

Both designs use 76 CCU2C, 2 MULT18X18D and no block RAM. Seed 1 of the
changed unit:

```
Info: Max frequency for clock  'clk_dac': 257.20 MHz (PASS at 66.70 MHz)
Info: Max frequency for clock 'clk_core': 121.45 MHz (PASS at 120.00 MHz)
Info: Max delay posedge clk_core -> posedge clk_dac: 2.62 ns
```

Seeds 2 and 3 of the unit before the change:

```
ERROR: Max frequency for clock 'clk_core': 119.76 MHz (FAIL at 120.00 MHz)
ERROR: Max frequency for clock 'clk_core': 113.60 MHz (FAIL at 120.00 MHz)
```

## Cause

The clamp flags add 33 flip-flops and 23 LUT4. Each flag is written from
the lane's clamp decision in the same cycle as the code, and the event is
formed from registered flags, so no path through the new logic is longer
than the existing path into DAC_SAT_COUNT. The critical paths of the changed
unit are the ones the unit had before. On seeds 1 and 2 it is the 64 to 1
signal selection behind `dac_select` and `pair` into `s1_value`, with about
2 ns of logic and 6 ns of routing. On seed 3 it is the rounding, offset and
clamp of `s2_product` into the 32-bit DAC_SAT_COUNT adder (3.88 ns logic,
4.43 ns routing).

## Not met or not checked

The unit before the change missed 120 MHz on seeds 2 and 3, on the same
selection path (seed 3: 2.10 ns logic, 6.70 ns routing from `pair`). The
changed unit clears 120 MHz by only 0.45 to 1.45 MHz. The spread between
seeds is larger than that, so the passes of the changed unit come from
placement and not from the change, and the unit will miss 120 MHz on some
seeds. The selection mux is not changed here. Hold is not reported by these
runs, and the `clk_core` to `clk_dac` paths of the double buffer are timed
only as the out-of-context tool sees them.
