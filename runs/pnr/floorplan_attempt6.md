# Floorplan attempt 6: reset copies, registered lane code, attempt 3 partition

Attempt 6 is the first whole-image route of the solver partition of attempt
3 (`runs/ooc/solver_partition.md`, runs 15 to 17), and of the fixes that
attempt 5 called for. It keeps the flow of attempts 4 and 5
(`flow/floorplan_halves.tsv`, `--placer static --router router1 --threads 1`)
and ran as three sets side by side, each a copy of a commit synthesized by
`make pnr`:

| Set | Tree | Seeds |
|---|---|---|
| 6a | commit 24c943c: attempt 3 partition, no other change | 3 (seed 1 stopped in routing to free a core) |
| 6b | commit f6d27f5: 6a plus a reset copy per unit and per gate capture block (design review RI-3) and the analog lane code read a cycle ahead (RI-4) | 1 to 4 |
| 12 inputs | commit 9e57ea5 (the RTL of f6d27f5, `hil_top` passing `NIN`), `make pnr NIN=12` | 1, 2 |

The 6b netlist packs into 59,177 logic cells (70.8%), 44,722 flip-flops, 68
DP16KD and 104 MULT18X18D, against 67,557 cells in attempt 5. Its partitions
pack into 17,069 and 17,077 LUTs, 41.8% and 39.9% of their halves. The
12-input netlist packs into 59,589 cells, with partitions of 17,172 and
17,255 LUTs.

![routed image 6b, seed 3](attempt6_routed_seed3.png)

![routed 12-input image, seed 1](attempt6_nin12_routed_seed1.png)

## Results

| Clock | Target MHz | 6a seed 3 | 6b seed 1 | 6b seed 3 | 6b seed 4 | 12 inputs seed 1 | 12 inputs seed 2 |
|---|---|---|---|---|---|---|---|
| `clk_core` | 90 | 73.23 | **92.51** | **94.72** | **97.12** | **90.56** | **95.34** |
| `clk_gate` | 150 | 137.97 | 146.91 | 144.36 | **154.25** | 144.84 | 126.09 |
| `clk_sdram` | 100 | **141.06** | 94.63 | **131.72** | **131.84** | **125.06** | **114.92** |
| `clk_eth` | 125 | 112.56 | **133.51** | 121.15 | 120.48 | 110.18 | 108.77 |
| `rgmii_rxc` | 125 | 154.68 | 138.60 | 137.04 | 129.97 | 148.37 | 161.66 |
| `clk_dac` | 50 | 196.62 | 195.96 | 168.89 | 195.12 | 177.15 | 143.97 |
| `clk_osc` | 25 | 361.79 | 399.84 | 391.85 | 341.65 | 360.62 | 329.82 |
| hold violations | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| cells outside their half | 0 | 1 | 0 | 9 | 1 | | |
| router1 time | | 2,043 s | 5,984 s | 3,882 s | 5,838 s | 1,739 s | |

Met figures are in bold. Seed 2 of 6b was still routing with about 46,000
overused wires after 6,300 s of router1 when this record was written. Six to
nine place-and-route runs, the full list, `capture_lap`, coverage and CI
shared the 15 cores, so the router times are not comparable with earlier
attempts.

```
Info: Max frequency for clock                '$glbnet$clk_core': 97.12 MHz (PASS at 90.00 MHz)
Info: Max frequency for clock                '$glbnet$clk_gate': 154.25 MHz (PASS at 150.01 MHz)
```

## Cause and fix

The registered lane code and the reset copies close `clk_core` on every
routed seed of 6b and of the 12-input image (90.56 to 97.12 MHz). Without
them, set 6a misses at 73.23 MHz on the analog selection from `pair` into
`s1_value` (13.66 ns, 85% routing), the path that RI-4 cut. The smaller
partition of attempt 3 does not show on any worst path.

The remaining misses, each with its fix in commit 5368ba3 for attempt 7:

| Clock | Set, seed | Path | Delay | Logic | Routing | Fix |
|---|---|---|---|---|---|---|
| `clk_eth` | 6a, 3 | bridge stage bit by the capture answer into the transmit length | 8.88 ns | 1.76 ns | 7.12 ns | capture flags (98b6ff2), RI-6 |
| `clk_eth` | 12 inputs, 1 | bridge capture request through the answer's ready and back | 9.08 ns | 1.12 ns | 7.96 ns | ready taken through a register, RI-6 |
| `clk_eth` | 6b, 3 and 4 | receive FIFO block RAM output into the entry register | 8.25 ns | 4.26 ns | 3.99 ns | one register next to the RAM (2a66a46), RI-7 |
| `clk_gate` | 6b, 3 | pattern register by the pins into the tally 63 rows away | 6.93 ns | 0.95 ns | 5.98 ns | pattern register next to the tally, RI-5 |
| `clk_gate` | 12 inputs, 1 | tally reset copy into the run lengths | 6.90 ns | 1.04 ns | 5.86 ns | runs without reset, RI-5 |
| `clk_sdram` | 6b, 1 | SDRAM controller `state` through the port request and back | 10.57 ns | 1.42 ns | 9.15 ns | none yet |

The gate domain's reset is no longer on a worst path, and neither is the
eth domain's. The `clk_sdram` miss on seed 1 runs through the controller's
port selection, whose requests come from the capture writer and the readback
across the die. Registering the requests would add a cycle to every SDRAM
command and change the handshake that the capture unit relies on, and it was
not done in this attempt.

## Crossings

Largest routed delay between the clocks of each crossing, 6b:

| From | To | Seed 1 | Seed 3 |
|---|---|---|---|
| `clk_core` | `clk_gate` | 3.73 ns | 3.98 ns |
| `clk_core` | `clk_dac` | 2.79 ns | 2.61 ns |
| `clk_core` | `clk_eth` | 3.15 ns | 3.19 ns |
| `clk_core` | `clk_sdram` | 2.21 ns | 2.47 ns |
| `clk_core` | `rgmii_rxc` | 2.07 ns | 2.05 ns |
| `clk_gate` | `clk_core` | 2.04 ns | 1.91 ns |
| `clk_dac` | `clk_core` | 1.89 ns | 1.36 ns |
| `clk_eth` | `clk_core` | 3.39 ns | 3.27 ns |
| `clk_eth` | `clk_sdram` | 1.66 ns | 1.82 ns |
| `clk_eth` | `rgmii_rxc` | 4.11 ns | 4.17 ns |
| `clk_sdram` | `clk_core` | 1.43 ns | 1.32 ns |
| `clk_sdram` | `clk_eth` | 1.73 ns | 1.29 ns |
| `rgmii_rxc` | `clk_core` | 1.50 ns | 1.98 ns |
| `rgmii_rxc` | `clk_eth` | 1.26 ns | 1.33 ns |
| `clk_osc` | any | 1.91 ns at most | 2.64 ns at most |

Each is below the period of its receiving clock.

## Not checked

Hold slack (nextpnr lists only violations, and there were none), and a
bitstream of these runs. The region check of `make pnr` fails on seeds 3
and 4 of 6b and on 6a, where 1 to 9 flip-flops that sample the other
partition are packed into a slice of its half. Seed 1 of 6b has none
outside. The RTL of 6b differs from the landed tree in the power-up value of
the reset copies (cedcf15), an initial value of those flip-flops and no
change of logic.
