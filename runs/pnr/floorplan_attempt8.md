# Floorplan attempt 8: crossing clear copies

Attempt 8 routes the RTL of adb62b3, which is attempt 7's RTL (5368ba3) with
a kept register copy of each domain's crossing clear for every unit and
status synchronizer (design review RI-8), the fix for the `clk_gate` miss of
seed 3 of attempt 7b. The flow is unchanged (`flow/floorplan_halves.tsv`,
`--placer static --router router1 --threads 1`). A copy of commit 1bd7927
(the RTL of adb62b3) was synthesized and routed by

    make pnr SEEDS="1 2 3 4" BUILD=... RUNS=...

on a newly provisioned 15-core machine, beside the full list, CI,
`capture_lap` and two seeds of attempt 7. The netlist packs into 59,314
logic cells (70.9%), 44,808 flip-flops, 68 DP16KD and 104 MULT18X18D; the
partitions take 17,110 and 17,119 LUTs, 41.9% and 40.0% of their halves.

![routed image 8, seed 3](attempt8_routed_seed3.png)

## Results

| Clock | Target MHz | Seed 2 | Seed 3 |
|---|---|---|---|
| `clk_core` | 90 | **94.23** | 89.86 |
| `clk_gate` | 150 | **158.23** | **166.39** |
| `clk_sdram` | 100 | 87.04 | **133.71** |
| `clk_eth` | 125 | **130.75** | **135.08** |
| `rgmii_rxc` | 125 | **145.24** | **153.54** |
| `clk_dac` | 50 | **174.00** | **187.65** |
| `clk_osc` | 25 | **330.47** | **341.76** |
| hold violations | 0 | 0 | 0 |
| cells outside their half | 0 | 3 | 3 |
| router1 time | | 3,578 s | 1,347 s |

Met figures are in bold. Seeds 1 and 4 were stopped in router1 after
7,716 and 7,760 s, with 22,948 and 38,209 overused wires, when attempt 9
replaced the RTL, and are not in the table.

```
Info: Max frequency for clock                '$glbnet$clk_core': 94.23 MHz (PASS at 90.00 MHz)
ERROR: Max frequency for clock               '$glbnet$clk_sdram': 87.04 MHz (FAIL at 100.00 MHz)
ERROR: Max frequency for clock                '$glbnet$clk_core': 89.86 MHz (FAIL at 90.00 MHz)
Info: Max frequency for clock                '$glbnet$clk_gate': 166.39 MHz (PASS at 150.01 MHz)
```

The first two lines are seed 2, the last two seed 3. `clk_gate` meets on
both seeds with the crossing clear copies, 158.23 and 166.39 MHz against
153.37 and 162.39 MHz on seeds 3 and 4 of attempt 7, and no gate path shows
the clear.

## Failing paths

| Seed | Clock | Path | Delay | Logic | Routing |
|---|---|---|---|---|---|
| 3 | `clk_core` | flash `poll_cycles[23]` through the limit compare and the command decode to the counter's clock enable | 11.13 ns | 1.30 ns, 12% | 9.83 ns, 88% |
| 2 | `clk_sdram` | SDRAM `state` through the power-up counter's compare back to the state's clock enable | 11.49 ns | 1.31 ns, 11% | 10.18 ns, 89% |

Both are counters of small units outside any region whose carry chains the
static placer put at the far edge of the die from their unit's state
machine: the flash poll counter at row 92 with the flash engine at rows 9
to 33, and the SDRAM power-up counter at rows 90 to 93 with the SDRAM state
register at row 2. Each path crosses that distance twice, out to the compare
and back to an enable. The fixes are design review RI-9 (the poll counter
held at zero in IDLE, its limit flagged by a register next to it) and RI-10
(the end of the power-up wait flagged a cycle ahead by a register next to
the counter), routed in attempt 9.

## Crossings

Largest routed delay between the clocks of each crossing:

| From | To | Seed 2 | Seed 3 |
|---|---|---|---|
| `clk_core` | `clk_dac` | 2.69 ns | 3.00 ns |
| `clk_core` | `clk_eth` | 2.08 ns | 2.86 ns |
| `clk_core` | `clk_gate` | 4.82 ns | 4.46 ns |
| `clk_core` | `clk_sdram` | 2.48 ns | 2.49 ns |
| `clk_core` | `rgmii_rxc` | 2.53 ns | 2.79 ns |
| `clk_dac` | `clk_core` | 1.45 ns | 1.55 ns |
| `clk_eth` | `clk_core` | 3.22 ns | 3.71 ns |
| `clk_eth` | `clk_sdram` | 2.05 ns | 1.85 ns |
| `clk_eth` | `rgmii_rxc` | 3.74 ns | 4.47 ns |
| `clk_gate` | `clk_core` | 2.58 ns | 1.59 ns |
| `clk_sdram` | `clk_core` | 1.56 ns | 2.56 ns |
| `clk_sdram` | `clk_eth` | 1.54 ns | 1.94 ns |
| `rgmii_rxc` | `clk_core` | 1.49 ns | 1.44 ns |
| `rgmii_rxc` | `clk_eth` | 1.50 ns | 1.42 ns |
| `clk_osc` | any | 2.17 ns at most | 3.16 ns at most |

Each is below the period of its receiving clock.

## Not checked

Hold slack (nextpnr lists only violations, and there were none), a
bitstream of these runs, and seeds 1 and 4, which did not finish. The region check of `make pnr`
fails on both finished seeds, where 3 LUTs of partition A's register input
sit two to five columns across the half boundary, as in attempt 7.
