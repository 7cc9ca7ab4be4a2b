# Whole image on the LFE5U-85F: placed and routed once, core clock missed

The image was placed and routed once on the real device with the committed
LPF (run A, seed 1, `routed_run_a_seed1.md`): `clk_core` reaches 50.77 MHz
against 90, every other clock meets its target, and hold has no violation.
That netlist is older than the current tree and still had five units as
stubs. The current netlist was placed (run C, `placed_seed1.png`) but not
routed.

## Netlists and runs

| Run | Netlist | Tool settings | Outcome |
|---|---|---|---|
| A, seeds 1 and 2 | 15:35, the tree before the flash, event, encoder, SDRAM and capture units replaced their stubs, with the Ethernet bridge wrapped in and an earlier solver | `--placer static`, router1 | seed 1 routed after 11,285 s of routing: `clk_core` 50.77 MHz (target 90), `clk_gate` 167.76 (150), `clk_eth` 146.99 (125), `rgmii_rxc` 158.65 (125), `clk_dac` 208.77 (50), no hold violation; seed 2 still routing when stopped |
| B, seeds 1 to 3 | 16:57, tree bed6d4d with the solver files then untracked (committed as e2518ba 10 minutes later), SDRAM controller and capture still stubs | `--placer static`, `--router router2` | placed in about 40 min, router2 overuse stayed between 40,000 and 54,000 wires over 12 iterations (70 min), stopped |
| C, seed 1 | the netlist of run B | `--placer static --no-route` | placed, timing estimated from the placement |

Every run used `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --lpf
constraints/hil_top.lpf --threads 1` through `make pnr` (runs A and B) or
by hand (run C), with no allow-fail or allow-unconstrained option.

## Use

Packed, run B netlist:

```
Info:               DP16KD:      50/    208    24%
Info:           MULT18X18D:     104/    156    66%
Info:           TRELLIS_FF:   45050/  83640    53%
Info:         TRELLIS_COMB:   80303/  83640    96%
Info:         TRELLIS_RAMW:     384/  10455     3%
```

Run A's netlist filled 92% of the logic cells with five units still stubs.

## Timing estimated after placement, run C

| Clock | Target, MHz | Estimate, MHz |
|---|---|---|
| `clk_core` | 90 | 42.13 |
| `clk_gate` | 150 | 86.81 |
| `clk_eth` | 125 | 97.92 |
| `rgmii_rxc` | 125 | 123.73 |
| `clk_dac` | 50 | 140.27 |
| `clk_sdram` | 100 | 501.25 (controller still a stub) |

These are placement estimates, not routed figures.

## Cause

The image is too full. Both solver partitions take about 35% of the device
each (the picture), at about 27,700 LUT4 equivalents against the estimate of
10,000, and they spread over the whole die instead of one multiplier row
and one EBR row each, as the floorplan of the architecture intends. At 96%
of the logic cells the router cannot clear the congestion, and the long
nets of the spread partitions set the core estimate at less than half of
90 MHz. Out of context the partition reaches 77 to 87 MHz against its
120 MHz target (`runs/ooc/solver_partition.md`), so it misses on its own as
well. Gate capture (about 7,800 cells) and the Ethernet clocks suffer from
the same crowding, while each meets its target out of context.

## Next

Shrink the partition first: its decision logic alone is about 8,200 LUT4
and 1,500 CCU2C, and its tables and row rounding are kept per lane. Then
constrain each partition to its rows of the floorplan and run again. The
bitstream, the flash image of the real design, hold figures and the routed
delays of the crossings all wait for a routed run.
