# Floorplan attempt 4: column halves, whole image routed

The netlist is the whole image of commit a0a3c41 with every unit and no
stub, the capture readback wired, synthesized by `make pnr` in a copy of
that commit (67,598 of 83,640 logic cells, 80.8%, 43,956 flip-flops, 68
DP16KD, 104 MULT18X18D). Attempt 4 changes only the floorplan and the
router against attempt 2. It is the first routed run of the rebuilt solver.

## Why attempt 2 did not route

In the placement of attempt 2 every one of the 52 multiplier sites of row 58
was taken, 48 by partition B and 4 by the machine unit, because row 58 was
the only multiplier row in partition B's band (rows 46 to 93). Row 10 held 40
and row 34 held 12. A full multiplier row brings 72 signals a site into one
row of tiles. router1 stalled with about 79,000 arcs to go.

router2 was tried first on the same wide bands before the table was changed
(`ROUTER=router2`, seeds 1 to 4 with wide LUTs, and seeds 1 and 2 of a
netlist synthesized with `-nowidelut`). Each seed first brought the overused
wires down and then lost ground, so all were stopped:

| Run | Fewest overused wires (iteration) | Overused wires when stopped (iteration) |
|---|---|---|
| wide bands, `-nowidelut`, seed 1 | 514 (36) | 3,422 (63) |
| wide bands, `-nowidelut`, seed 2 | 1,417 (25) | 4,229 (40) |
| column halves, seed 1 | 2,230 (21) | 8,796 (38) |
| wide bands, wide LUTs, seeds 1 to 4 | stopped at iteration 3 to 6, still falling | |

The column halves seeds 1 to 4 under router2 behaved alike and were stopped
at iterations 27 to 38.

## Column halves

`flow/floorplan_halves.tsv` gives partition A columns 2 to 61 and partition
B columns 62 to 124, each over rows 2 to 93. Each half holds 78 multiplier
sites (26 of every multiplier row) and 104 EBR sites, so each partition's 48
multipliers fill 61.5% of its sites, spread over three rows. The logic
cells fill 52.3% and 49.9% of the halves. Every other unit is free to go
anywhere.

```
| partition_a | 2,2-61,93 | MULT18X18D | 48 | 78 | 61.5% | 100% | ok |
| partition_b | 62,2-124,93 | MULT18X18D | 48 | 78 | 61.5% | 100% | ok |
```

Command, seeds side by side with router1:

    make pnr SEEDS="1 2" ROUTER=router1 FLOORPLAN_TABLE=flow/floorplan_halves.tsv

Placement took about 60 minutes including 12 minutes of annealing, and
router1 finished in 2,289 s (seed 1) and 2,202 s (seed 2). The placement
estimate of `clk_core` rose from 44 to 48 MHz (attempt 2) to 50 to 57 MHz,
and the estimated wire length fell from about 570,000 to 480,000.

![routed image, seed 1](attempt4_routed_seed1.png)

## Results

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `clk_core` | 90 | 71.48 | 74.51 | 70.78 | 71.34 |
| `clk_gate` | 150 | 140.51 | 155.98 | 141.74 | 139.86 |
| `clk_sdram` | 100 | 74.32 | 79.00 | 78.98 | 77.05 |
| `clk_eth` | 125 | 101.31 | 106.26 | 104.53 | 117.41 |
| `rgmii_rxc` | 125 | 138.29 | 151.65 | 139.00 | 140.90 |
| `clk_dac` | 50 | 167.11 | 150.58 | 177.53 | 176.71 |
| `clk_osc` | 25 | 362.06 | 423.19 | 342.70 | 397.14 |
| hold violations | 0 | 0 | 0 | 0 | 0 |
| cells outside their half | 0 | 5 | 2 | 6 | 3 |

Seeds 3 and 4 were started an hour after seeds 1 and 2, on the same
netlist and table, and finished at 04:33 and 04:32. Their worst `clk_core`
path is the same as on seeds 1 and 2 (14.13 and 14.02 ns, 82% and 83%
routing). On seed 4 the worst `clk_gate` path runs from `u_patterns` in row
21 to `u_tally` in row 88. Gate capture has no region and was placed in
pieces over the whole left half, from row 2 to row 93.

Worst paths:

| Clock | Seed | Path | Delay | Logic | Routing |
|---|---|---|---|---|---|
| `clk_core` | 1 | gate `frame_valid` through the scheduler's `frame_now`, `frame_ready`, `go_frame` and `step_clear`, the machine unit's state broadcast, into the capture unit's `stage2_value` | 13.99 ns | 2.58 ns, 18% | 11.41 ns, 82% |
| `clk_core` | 2 | the same | 13.42 ns | 2.58 ns | 10.84 ns |
| `clk_sdram` | 1 | capture writer's `write_head` through three 64-bit carry chains (`lap_floor`, `write_floor`, the readback's `first < write_floor`) into `header_flags` | 13.46 ns | 6.83 ns, 51% | 6.63 ns, 49% |
| `clk_eth` | 1 | the eth domain reset through the capture answer's fetch logic into `fetch` | 9.87 ns | 1.48 ns | 8.40 ns |
| `clk_eth` | 2 | a synchronized pointer bit of the capture answer into `fetch` | 9.41 ns | 2.41 ns | 7.00 ns |
| `clk_gate` | 1 | gate `pattern` into `u_tally.current` | 7.12 ns | 0.95 ns | 6.17 ns |

The `clk_core` path is the one the out-of-context runs cannot see: the
scheduler's `step_start` and `step_clear` are combinational from the gate
frame and fan out to both partitions, the machine unit and the capture
unit across the die. The fixes for the next attempt are a registered
`step_start` with one copy for each receiving unit, one register stage
between the floor of the capture writer and the readback's decision, and a
fetch decision of the capture answer that takes neither the reset nor a
synchronizer output through its logic.

## Crossings

Largest routed delay between the clocks of each crossing, from the report
after routing:

| From | To | Seed 1 | Seed 2 |
|---|---|---|---|
| `clk_core` | `clk_gate` | 4.56 ns | 4.16 ns |
| `clk_core` | `clk_dac` | 3.45 ns | 2.97 ns |
| `clk_core` | `clk_eth` | 3.66 ns | 2.78 ns |
| `clk_core` | `clk_sdram` | 3.56 ns | 2.92 ns |
| `clk_core` | `rgmii_rxc` | 1.73 ns | 3.13 ns |
| `clk_gate` | `clk_core` | 1.44 ns | 1.73 ns |
| `clk_dac` | `clk_core` | 1.55 ns | 2.60 ns |
| `clk_eth` | `clk_core` | 5.28 ns | 3.16 ns |
| `clk_eth` | `clk_sdram` | 1.57 ns | 1.55 ns |
| `clk_eth` | `rgmii_rxc` | 4.14 ns | 3.90 ns |
| `clk_sdram` | `clk_core` | 1.47 ns | 1.70 ns |
| `clk_sdram` | `clk_eth` | 1.34 ns | 1.51 ns |
| `rgmii_rxc` | `clk_core` | 1.51 ns | 1.67 ns |
| `rgmii_rxc` | `clk_eth` | 1.12 ns | 1.27 ns |
| `clk_osc` | any | 3.89 ns at most | 3.53 ns at most |

Each is below the period of its receiving clock. The paths to and from
`<async>` are the I/O pads (flash, SPI and DAC lines), up to 8.05 ns.

## Regions

Five cells of partition B (seed 1) and two of partition A (seed 2) ended one
or two columns across the boundary, all of them flip-flops of
`coupling_sample` or `chosen`, which sample the other partition's outputs.
The region check of `make pnr` therefore fails on both seeds. nextpnr packs
such a flip-flop into a slice with a LUT of the other partition, and the
slice follows the LUT's region.

## Not checked

Hold is reported by nextpnr only as violations, so there is no hold slack
figure. The bitstream of these runs was not packed.
