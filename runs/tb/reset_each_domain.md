# reset_each_domain after the crossing clear order changed

Command, for seeds 1 to 8, with and without `--stall 8`:

```
make -C tb build
build/tb/obj/Vtb_top --test reset_each_domain --steps 1000 --seed N \
    --cases build/tb/cases --tb-cases tests/cases/tb
```

Once `crossing_clear` waited for every partner to acknowledge, the test
failed on six of the sixteen runs, every time on a DAC frame. Two causes were
found.

The first is in the testbench. It took the start of a domain's reset from
`*_in_reset`, which now rises only after the partners have closed, and it
sampled the resets on `clk_core` edges alone. When PLL A loses lock the core
clock stops and the core reset holds the dac domain, which cuts the frame in
progress. The testbench saw no dac reset and failed the short frame:

```
  PLL A loses lock for 2 us
FAIL reset_each_domain [dac] DAC frame at 668.343 us had 5 SCLK cycles with nSYNC low, not 16
```

For PLL B the dac reset was recorded only after relock, too late for a step
whose frame the clock stop had cut:

```
  DAC frame at 599.341 us had 15 SCLK cycles with nSYNC low, not 16, cut by the stopped DAC clock
FAIL reset_each_domain [dac] no DAC frame followed step 596 (outputs done at 599.133 us)
```

The testbench now follows `rst` of each domain and also samples the dac reset
on `clk_dac` edges. A dac reset span ends when `rst_dac` falls, so a step
whose outputs arrive after the release must get a full frame.

The second is in the RTL. On seed 1 a frame started at the fabric side 16 ns
before PLL B lost lock. The frame flops of `analog_out` had a synchronous
reset, so `dac_sync_n` stayed low at the fabric side while `clk_dac` was
stopped. The first edge after relock loaded that low level into the I/O
register and the next one raised it, a one-bit frame at the pins inside the
dac reset, which the clocks and resets chapter does not allow:

```
FAIL reset_each_domain [dac] DAC frame at 604.336 us had 1 SCLK cycles with nSYNC low, not 16
```

The frame flops are now reset asynchronously by `rst_dac`. The testbench
fails any `dac_sync_n` fall at the pins while `rst_dac` is high. With the old
RTL and the new testbench seed 1 fails with `nSYNC fell at 604.336 us while
the dac domain was in reset`, and with the new RTL it passes.

| Seed | Before, default stall | Before, `--stall 8` | After, both |
|---|---|---|---|
| 1 | fail, PLL B stop, 1-bit frame at relock | pass | pass |
| 2 | fail, PLL A, frame cut by the core reset | fail, PLL A, same | pass |
| 3 | fail, PLL B, frame cut and step without frame | pass | pass |
| 4 | pass | fail, PLL A, same as seed 2 | pass |
| 5 | pass | fail, PLL A, same as seed 2 | pass |
| 6 to 8 | pass | pass | pass |

The unit testbench of `analog_out` gained a DAC reset with `clk_dac` stopped
in the cycle after a frame starts, and `hil_resets_tb` now checks every
0.5 ns that no domain clears its own side while a partner side is open. Two
planted faults cover these (a synchronous frame reset, and a clear that
does not wait for the partners), and `python3 rtl/common/tb/run_unit_tests.py`
reports no failure. The pins of a stopped `clk_dac` keep their level until
relock, because the I/O registers have no reset, and this was not changed.
