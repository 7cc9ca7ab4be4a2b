# Floorplan attempt 7: gate pattern register, bridge capture handshake, receive FIFO register

Attempt 7 puts the fixes of the attempt 6 paths into the RTL (design review
RI-5 to RI-7) and keeps the flow (`flow/floorplan_halves.tsv`,
`--placer static --router router1 --threads 1`). It ran as two sets side by
side, each a copy of a commit synthesized by `make pnr`:

| Set | Tree | Seeds |
|---|---|---|
| 7 | commit 5368ba3: the RTL of 6b with the power-up values of cedcf15, the bridge's capture flags and registered ready, the receive FIFO register, the gate pattern register next to the tally with a first window of 113 ticks, and the tally's runs without reset | 1 to 4 |
| 7b | commit fcc16ef: set 7 plus a second register on every SDRAM output (reverted in 1b86689, see below) | 1 to 4 |

The set 7 netlist packs into 59,496 logic cells (71.1%), 44,800 flip-flops,
68 DP16KD and 104 MULT18X18D. Its partitions pack into 17,137 and 17,249
LUTs, 42.0% and 40.3% of their halves.

![routed image 7, seed 4](attempt7_routed_seed4.png)

## Results

| Clock | Target MHz | 7 seed 3 | 7 seed 4 | 7b seed 3 |
|---|---|---|---|---|
| `clk_core` | 90 | **92.95** | **92.73** | **99.07** |
| `clk_gate` | 150 | **153.37** | **162.39** | 148.57 |
| `clk_sdram` | 100 | **122.53** | **124.64** | **130.53** |
| `clk_eth` | 125 | **129.07** | **133.92** | **133.49** |
| `rgmii_rxc` | 125 | **173.64** | **151.19** | **146.48** |
| `clk_dac` | 50 | **188.96** | **155.13** | **158.20** |
| `clk_osc` | 25 | **225.58** | **387.15** | **396.04** |
| hold violations | 0 | 0 | 0 | 0 |
| cells outside their half | 0 | 3 | 3 | |
| router1 time | | 4,397 s | 2,473 s | 3,784 s |

Met figures are in bold. On seeds 3 and 4 of set 7 every clock meets its
target and no hold path fails. Seeds 1 and 2 of set 7 and seeds 1, 2 and 4
of set 7b were still routing when this record was written, with 33,000 to
83,000 overused wires after 3,900 to 5,600 s of router1 on a machine shared
by eight place-and-route runs, the full list and CI.

```
Info: Max frequency for clock                '$glbnet$clk_core': 92.73 MHz (PASS at 90.00 MHz)
Info: Max frequency for clock                '$glbnet$clk_gate': 162.39 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock                 '$glbnet$clk_eth': 133.92 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock               '$glbnet$clk_sdram': 124.64 MHz (PASS at 100.00 MHz)
```

Seeds 1 and 2 of set 7 were routed again from a copy of commit 18df243
(the RTL of 5368ba3) on a newly provisioned machine. They were stopped after
3,822 and 3,546 s of router1, with 88,663 and 38,975 overused wires, when
attempt 8 replaced the RTL, so they have no figures.

## Cause and fix

The gate pattern register and the tally's runs without reset took
`clk_gate` from 144.36 to 146.91 MHz (6b) to 153.37 and 162.39 MHz, and the
receive FIFO register and the bridge's capture handshake took `clk_eth` from
120.48 to 121.15 MHz to 129.07 and 133.92 MHz.

Seed 3 of set 7b misses `clk_gate` at 148.57 MHz on a path that none of
these fixes touched: the gate domain's `crossing_clear`, formed from the
domain reset and the synchronized acknowledges inside `domain_reset`, goes
straight to the encoder's gate side as `gate_clear` (6.73 ns, 82% routing).
A register copy of each domain's crossing clear for each unit, like the
reset copies of design review RI-3, is the next change; it was not made in
this attempt.

The second SDRAM output register of set 7b answered the `clk_sdram` miss of
seed 1 of attempt 6b. With it, planted fault F011 (the precharge counter
started a cycle ahead) was caught by no test: the short list, the planted
list and the SDRAM unit bench all pass with it planted, because the traffic
no longer closes a row at the earliest tRAS before a refresh. Without the
register, `drifting_clocks` catches it (AUTO REFRESH 19,999 ps after
PRECHARGE against 20,000 ps). The register was reverted in 1b86689, so the
landed tree is set 7's RTL, and the test gap is listed in the README.

## Crossings

Largest routed delay between the clocks of each crossing, set 7:

| From | To | Seed 3 | Seed 4 |
|---|---|---|---|
| `clk_core` | `clk_gate` | 4.37 ns | 4.20 ns |
| `clk_core` | `clk_dac` | 2.79 ns | 2.78 ns |
| `clk_core` | `clk_eth` | 2.72 ns | 2.77 ns |
| `clk_core` | `clk_sdram` | 2.87 ns | 2.45 ns |
| `clk_core` | `rgmii_rxc` | 3.09 ns | 2.24 ns |
| `clk_gate` | `clk_core` | 1.94 ns | 2.09 ns |
| `clk_dac` | `clk_core` | 1.31 ns | 1.43 ns |
| `clk_eth` | `clk_core` | 2.89 ns | 2.56 ns |
| `clk_eth` | `clk_sdram` | 1.64 ns | 1.83 ns |
| `clk_eth` | `rgmii_rxc` | 3.81 ns | 3.71 ns |
| `clk_sdram` | `clk_core` | 2.36 ns | 1.64 ns |
| `clk_sdram` | `clk_eth` | 1.91 ns | 1.79 ns |
| `rgmii_rxc` | `clk_core` | 1.51 ns | 1.72 ns |
| `rgmii_rxc` | `clk_eth` | 1.13 ns | 1.15 ns |
| `clk_osc` | any | 2.93 ns at most | 3.81 ns at most |

Each is below the period of its receiving clock.

## Not checked

Hold slack (nextpnr lists only violations, and there were none), a
bitstream of these runs, and the seeds that had not finished. The region
check of `make pnr` fails on both finished seeds of set 7, where 3
flip-flops or LUTs of one partition sit in a slice across the half
boundary.
