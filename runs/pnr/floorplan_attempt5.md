# Floorplan attempt 5: fixes of the attempt 4 paths, column halves

Attempt 5 keeps the floorplan and flow of attempt 4 (`flow/floorplan_halves.tsv`,
`--placer static --router router1 --threads 1`, no allow-fail option) and
changes the RTL on the three paths that attempt 4 showed. It ran as two
sets side by side, each a copy of a commit synthesized by `make pnr`:

| Set | Tree | Seeds |
|---|---|---|
| 5a | commit 3121a2e: the capture floor and answer changes of 309f81a, no scheduler change | 1, 2 |
| 5b | commit 3121a2e plus the registered step start, equal in its RTL to commit 1421710 but for one comment | 1 to 4 |

The 5b netlist packs into 67,557 logic cells (80.8%), 44,610 flip-flops, 68
DP16KD and 104 MULT18X18D, and places each partition's multipliers at 61.5%
of its half as before.

![routed image 5b, seed 1](attempt5_routed_seed1.png)

## Results

| Clock | Target MHz | 5a seed 1 | 5a seed 2 | 5b seed 1 | 5b seed 2 | 5b seed 3 | 5b seed 4 |
|---|---|---|---|---|---|---|---|
| `clk_core` | 90 | 76.00 | 69.60 | **91.95** | 88.14 | 88.09 | 88.99 |
| `clk_gate` | 150 | 127.89 | 133.39 | **152.58** | 125.58 | **157.78** | 142.82 |
| `clk_sdram` | 100 | **110.80** | **121.89** | **120.76** | **121.92** | **117.66** | 94.19 |
| `clk_eth` | 125 | 120.09 | 101.40 | 109.64 | 113.38 | 96.56 | 118.15 |
| `rgmii_rxc` | 125 | 152.00 | 155.23 | 133.39 | 162.42 | 127.37 | 136.07 |
| `clk_dac` | 50 | 176.37 | 181.09 | 179.57 | 151.47 | 151.93 | 188.82 |
| `clk_osc` | 25 | 397.14 | 353.48 | 362.06 | 385.80 | 392.31 | 343.05 |
| hold violations | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| cells outside their half | 0 | 2 | 2 | 5 | 1 | 4 | 3 |

Met figures are in bold. Seed 4 of set 5b finished last, after about 4,300 s
of routing. Router1 took 2,720 s on seed 1 of 5b, with 745 s
of annealing before.

```
Info: Max frequency for clock '$glbnet$clk_core': 91.95 MHz (PASS at 90.00 MHz)
```

## Cause and fix

The registered start (design review RI-1) removed the `frame_valid` path
that limited every seed of attempt 4 and still limits set 5a (13.16 and 14.37
ns, 85% routing, into the issue stage of a partition). With it, seed 1 of 5b
meets `clk_core` and seeds 2 to 4 miss by 1.1 to 2.1%. The worst `clk_core`
path of seeds 2 and 3 is now inside the analog output unit, and of seed 4
inside partition B's issue stage:

| Clock | Set, seed | Path | Delay | Logic | Routing |
|---|---|---|---|---|---|
| `clk_core` | 5b, 3 | analog output `dac_select` into the 64-to-1 selection `s1_value` | 11.35 ns | 1.86 ns | 9.49 ns |
| `clk_eth` | 5b, 1 | eth domain reset into the capture answer's `local_flags` | 9.12 ns | 1.48 ns | 7.65 ns |
| `clk_eth` | 5b, 3 | eth domain reset into the register bridge's `stage` | 10.36 ns | 0.94 ns | 9.42 ns |
| `clk_gate` | 5a, 1 | gate domain reset into `u_tally.current` | 7.82 ns | 0.76 ns | 7.06 ns |
| `clk_gate` | 5b, 2 | the same | 7.96 ns | 0.76 ns | 7.21 ns |
| `clk_core` | 5b, 4 | partition B's issue stage, `ready` into `issue_column` | 11.24 ns | 3.10 ns | 8.14 ns |
| `clk_sdram` | 5b, 4 | SDRAM controller `burst_count` into the capture writer's `gap_floor` | 10.62 ns | 1.84 ns | 8.78 ns |

The capture floor change (RI-2) brought `clk_sdram` from 74 to 79 MHz in
attempt 4 to 110.8 to 121.9 MHz on five of six seeds. Seed 4 of 5b reached
94.19 MHz on a path from the SDRAM controller's burst counter into the
writer's gap floor, 83% routing. `clk_eth` still
misses on every seed, now on the fanout of the eth reset register into
the capture answer and the bridge, which the answer change did not touch.
`clk_gate` meets on seeds 1 and 3 of 5b and misses on seeds 2 and 4 and on
both seeds of 5a, so it follows the placement more than the netlist. Its failing
paths start at the gate domain's reset register.

The next changes are one register copy of each domain reset for each unit
(gate, eth, core), with the release order of the clocks and resets chapter
kept, and a selection of the analog output that is registered one cycle
ahead, as its out-of-context record proposes.

## Crossings

Largest routed delay between the clocks of each crossing, 5b:

| From | To | Seed 1 | Seed 3 |
|---|---|---|---|
| `clk_core` | `clk_gate` | 4.15 ns | 4.14 ns |
| `clk_core` | `clk_dac` | 2.73 ns | 2.91 ns |
| `clk_core` | `clk_eth` | 2.14 ns | 2.16 ns |
| `clk_core` | `clk_sdram` | 1.67 ns | 2.96 ns |
| `clk_core` | `rgmii_rxc` | 2.35 ns | 2.41 ns |
| `clk_gate` | `clk_core` | 1.94 ns | 1.61 ns |
| `clk_dac` | `clk_core` | 1.48 ns | 2.03 ns |
| `clk_eth` | `clk_core` | 3.05 ns | 3.40 ns |
| `clk_eth` | `clk_sdram` | 1.57 ns | 1.97 ns |
| `clk_eth` | `rgmii_rxc` | 3.61 ns | 3.76 ns |
| `clk_sdram` | `clk_core` | 1.42 ns | 1.41 ns |
| `clk_sdram` | `clk_eth` | 1.60 ns | 1.80 ns |
| `rgmii_rxc` | `clk_core` | 1.55 ns | 1.41 ns |
| `rgmii_rxc` | `clk_eth` | 1.35 ns | 1.42 ns |
| `clk_osc` | any | 1.88 ns at most | 2.85 ns at most |

Each is below the period of its receiving clock. Paths to and from the pads
(`<async>`) reach 10.62 ns.

## Not checked

Hold slack (nextpnr lists only violations, and there
were none), and a bitstream of these runs. The region check of `make pnr`
fails on every seed because of the few sampling flip-flops across the half
boundary, as in attempt 4. A region for gate capture next to its pins was
tried on the netlist of a0a3c41 and stayed in nextpnr's strict legalization
for more than 10 minutes, as the edge regions of attempt 3 did, so it was
stopped.
