# Floorplan attempt 1: the whole image placed in two bands

The netlist is the one synthesized at 19:50 from commit 468c363 with a clean
tree (`make synth`, Yosys with `read_slang`), placed with nextpnr 0.11.1,
`--placer static --router router1 --threads 1`, and the uncommitted
`flow/floorplan.py`, `flow/floorplan_wide.tsv` and pnr part of the Makefile
of this change. No run used an allow-fail or allow-unconstrained option.

## Cause

The partitions pack into 30,503 and 30,345 LUTs and the image into 83,279 of
83,640 (99.6%). The bands of `flow/floorplan.tsv` are sized for partitions
of about 14,000 cells, and `make floorplan FLOORPLAN_TABLE=flow/floorplan.tsv`
refuses this netlist on the partitions alone:

```
error: region partition_a: 30503 TRELLIS_COMB cells in 20120 sites fill it to 152%, above its limit of 70%
error: region partition_a: 15348 TRELLIS_FF cells in 20120 sites fill it to 76%, above its limit of 70%
error: region partition_b: 30345 TRELLIS_COMB cells in 20368 sites fill it to 149%, above its limit of 70%
error: region partition_b: 15420 TRELLIS_FF cells in 20368 sites fill it to 76%, above its limit of 70%
floorplan: REFUSED
```

The first widened table kept all seven regions and gave the partitions the
rest of the die (A 96.9%, B 93.4% of their LUT sites). Its placement spread
the cells to 19.8% LUT overlap by iteration 1176 and then failed to legalize
after 31 minutes:

```
Info: Strict legalising 78269 cells...
ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.
```

The same netlist and seed without regions reached 13.0% overlap at iteration
830 and legalized, so the regions and not the fill alone stopped it.

## Fix

`flow/floorplan_wide.tsv` now splits the die into two regions, partition A
in rows 2 to 45 (75.6% of its LUT sites) and partition B in rows 46 to 93
(70.1%), and leaves every other unit free. It legalized at iteration 685 and
finished placement in 58 minutes (`make place`). The run without regions was
repeated to its end on the same seed for comparison, by hand with the same
options and no `--pre-place`.

| Clock | Target MHz | No regions, MHz | Two bands, MHz |
|---|---|---|---|
| `clk_core` | 90 | 44.48 | 46.02 |
| `clk_gate` | 150 | 75.44 | 79.92 |
| `clk_eth` | 125 | 126.92 | 90.52 |
| `rgmii_rxc` | 125 | 109.69 | 82.90 |
| `clk_sdram` | 100 | 130.67 | 96.58 |
| `clk_dac` | 50 | 145.33 | 107.54 |

These are nextpnr's estimates after placement, which has no critical path
breakdown before routing. The bands gain 3% on `clk_core` and 6% on
`clk_gate` and lose 24 to 29% on the Ethernet, SDRAM and DAC clocks. Without
regions the placer had already kept each partition in one block (B at the
top, A at the bottom) with the MAC next to bank 0. With the bands, partition
A takes the top rows and pushes the MAC down to rows 45 to 55, away from its
pins, which is why the edge regions belong in the table once the partitions
leave room for them.

The placement is legal, but the regions are not fully kept:

```
| partition_a | 45957 | 45 | 0 |
| partition_b | 45912 | 4 | 0 |
floorplan: error: u_core.u_partition_b.machine_sample_TRELLIS_FF_Q_60 at column 86, row 44, outside partition_b
floorplan: FAIL, the placement leaves its regions or holds no region cell
```

The 49 cells (45 LUTs of A in rows 47 to 50, 4 flip-flops of B in rows 42 to
45) lie just across the boundary. nextpnr's annealing pass checks the region
of the cell it moves but not of the cell it swaps with (`try_swap_position`
in its placer1 source), which fits this pattern. It was not traced in the run
itself.

![placement, seed 1](floorplan_wide_placed_seed1.png)

## Full place and route

Seeds 1 to 4 were started side by side at 21:17 with `make pnr SEEDS="1 2 3
4"` and the two-band table, with `-o` on the netlist passed down to the
seed makes so that the tree, which others were editing, was not synthesized
again. All four legalized (iterations 685, 685, 661 and
709). At 22:09:32, still in the annealing pass, all four were stopped from
outside the run by SIGTERM, so none was routed:

```
timing_check: error: nextpnr exited with status 143
timing_check: error: no routed design at .../pnr/seed1/routed.json
timing_check: error: regions.txt does not end with a floorplan PASS
```

The sign-off check failed all four on these grounds, and the summary has no
clock figure for any seed.

## Not checked

* The routed figures (Fmax per clock, hold, worst paths) of the four seeds.
* A region check after legalization and before annealing, which would show
  where the 49 cells left their regions.
* The bands of `flow/floorplan.tsv` on a netlist that fits them.
* The netlist of commit 4f8b0d7 was only packed and checked against both
  tables: the bands of `flow/floorplan.tsv` refuse its partitions (21,367 and
  21,390 LUTs, 106% and 105%), the two-band table takes them at 53.0% and
  49.4%. It was not placed here.
