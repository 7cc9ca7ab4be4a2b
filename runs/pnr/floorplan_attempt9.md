# Floorplan attempt 9: flash poll counter and SDRAM power-up flag

Attempt 9 routes the landed RTL, commit b60291c: attempt 8's RTL with the
flash poll counter held at zero in IDLE and its limit flagged by a register
(design review RI-9), and the SDRAM power-up wait ended by a flag
registered next to its counter (RI-10), the fixes of the two failing paths
of attempt 8. The flow is unchanged (`flow/floorplan_halves.tsv`,
`--placer static --router router1 --threads 1`). A copy of b60291c was
synthesized and routed by

    make pnr SEEDS="1 2 3 4" BUILD=... RUNS=...
    make pnr NIN=12 SEEDS="1 2" BUILD=... RUNS=...

side by side on the 15-core machine, beside the full list, `capture_lap`,
the netlist smoke test and the unit benches. The 8-input netlist packs into
59,304 logic cells (70.9%), 44,810 flip-flops, 68 DP16KD and 104
MULT18X18D, its partitions into 17,134 and 17,184 LUTs (42.0% and 40.1% of
their halves). The 12-input netlist packs into 59,420 logic cells (71.0%)
and 44,822 flip-flops, its partitions into 17,231 and 17,230 LUTs.

![routed image 9, 12 inputs, seed 1](attempt9_nin12_routed_seed1.png)

![routed image 9, 8 inputs, seed 2](attempt9_routed_seed2.png)

## Results

| Clock | Target MHz | Seed 2 | 12 inputs, seed 1 | 12 inputs, seed 2 |
|---|---|---|---|---|
| `clk_core` | 90 | **95.22** | **98.43** | **97.04** |
| `clk_gate` | 150 | **167.17** | **165.10** | **152.51** |
| `clk_sdram` | 100 | **131.98** | **131.79** | **136.50** |
| `clk_eth` | 125 | 116.67 | **131.35** | **126.49** |
| `rgmii_rxc` | 125 | 124.33 | **146.76** | **130.91** |
| `clk_dac` | 50 | **145.86** | **186.53** | **167.56** |
| `clk_osc` | 25 | **397.14** | **423.19** | **361.01** |
| hold violations | 0 | 0 | 0 | 0 |
| cells outside their half | 0 | 0 | 0 | 2 |
| router1 time | | 5,629 s | 1,383 s | 4,166 s |

Met figures are in bold. Both 12-input seeds meet every clock with no hold
violation; seed 1 also passes the region check with every partition cell
inside its half, and nextpnr ended it with status 0. Seed 2 of the 8-input
image meets `clk_core`, `clk_gate` and `clk_sdram`, where attempt 8 missed
`clk_sdram` on the same seed at 87.04 MHz, and misses `clk_eth` and
`rgmii_rxc`. Seeds 1, 3 and 4 of the 8-input image were still in router1
when this record was written, after 8,000 to 8,400 s, with 105,333, 44,105
and 40,271 overused wires, and were stopped there; they have no figures.

```
Info: Max frequency for clock                '$glbnet$clk_core': 95.22 MHz (PASS at 90.00 MHz)
ERROR: Max frequency for clock                 '$glbnet$clk_eth': 116.67 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 124.33 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock               '$glbnet$clk_sdram': 131.98 MHz (PASS at 100.00 MHz)
```

## Failing paths, 8 inputs, seed 2

| Clock | Path | Delay | Logic | Routing |
|---|---|---|---|---|
| `clk_eth` | the bridge's reset copy `u_rst_eth_bridge` at row 24, through the protocol's `commit_readback` logic at rows 71 and 38, to the synchronous reset of a `request` register at row 83 | 8.57 ns | 1.22 ns, 14% | 7.35 ns, 86% |
| `rgmii_rxc` | the receive FIFO's `read_seen` through a carry chain and five LUTs of the fill test to the clock enable of its `write_data` register | 8.04 ns | 2.30 ns, 29%, 9 steps | 5.74 ns, 71% |

The `clk_eth` path is the reset fanout of RI-3 again, now inside one unit:
`bridge_protocol` takes a single reset copy, and the placer spread the unit
over rows 24 to 83. The fix that follows from it is a reset copy per block
of the protocol, or no reset on its data registers. The `rgmii_rxc` path is
logic depth on the write side of the receive FIFO: the fill test is formed
from the synchronized read pointer in the same cycle as the write. A fill
flag registered a cycle ahead removes it. Neither change was made, because
a routed run of it could not finish in this session. `clk_eth` and
`rgmii_rxc` met on seeds 3 and 4 of attempt 7, on both finished seeds of
attempt 8 and on both 12-input seeds here.

## Crossings

Largest routed delay between the clocks of each crossing:

| From | To | Seed 2 | 12 inputs, seed 1 | 12 inputs, seed 2 |
|---|---|---|---|---|
| `clk_core` | `clk_dac` | 2.98 ns | 3.07 ns | 2.90 ns |
| `clk_core` | `clk_eth` | 2.41 ns | 2.94 ns | 2.33 ns |
| `clk_core` | `clk_gate` | 4.13 ns | 3.96 ns | 4.10 ns |
| `clk_core` | `clk_sdram` | 2.71 ns | 2.62 ns | 2.48 ns |
| `clk_core` | `rgmii_rxc` | 2.61 ns | 2.78 ns | 2.41 ns |
| `clk_dac` | `clk_core` | 1.70 ns | 1.63 ns | 1.07 ns |
| `clk_eth` | `clk_core` | 2.47 ns | 2.46 ns | 3.20 ns |
| `clk_eth` | `clk_sdram` | 1.65 ns | 1.76 ns | 1.67 ns |
| `clk_eth` | `rgmii_rxc` | 2.95 ns | 4.40 ns | 4.31 ns |
| `clk_gate` | `clk_core` | 1.90 ns | 2.45 ns | 1.53 ns |
| `clk_sdram` | `clk_core` | 1.91 ns | 2.31 ns | 2.62 ns |
| `clk_sdram` | `clk_eth` | 2.05 ns | 1.89 ns | 1.43 ns |
| `rgmii_rxc` | `clk_core` | 1.87 ns | 1.34 ns | 1.37 ns |
| `rgmii_rxc` | `clk_eth` | 1.25 ns | 1.25 ns | 1.55 ns |
| `clk_osc` | any | 2.82 ns at most | 2.74 ns at most | 2.05 ns at most |

Each is below the period of its receiving clock.

## Not checked

Hold slack (nextpnr lists only violations, and there were none), a
bitstream of these runs, and seeds 1, 3 and 4 of the 8-input image. The
region check fails on 12-input seed 2, where 2 LUTs of partition A's
source stage sit in column 62, one column across the boundary.
