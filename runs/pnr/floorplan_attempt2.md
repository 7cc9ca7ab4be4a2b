# Floorplan attempt 2: the rebuilt netlist on four seeds, one band per partition

The netlist is the whole image with every unit and no stub, synthesized by
`make pnr` from a copy of the working tree taken at 22:09 on top of commit
4f8b0d7. Its sources equal those of commit f3b4cd7 except
`rtl/solver/solver_tables.sv` (run 5 of the out-of-context record, the
registered table read), the enum casts added later for Icarus, and the SDRAM
controller, which still took two cycles for tRCD and tRP. The capture
readback path was not yet wired in `hil_top`, so synthesis dropped it.
Command, run side by side on seeds 1 to 4:

    make pnr SEEDS="1 2 3 4" FLOORPLAN_TABLE=flow/floorplan_wide.tsv

with `--placer static --router router1 --threads 1` and `flow/floorplan.py`
before placement. No allow-fail or allow-unconstrained option was used.

## Size

| Resource | Used | Device | Before the rebuild |
|---|---|---|---|
| TRELLIS_COMB | 66,150 | 83,640 (79%) | 80,303 (96%) |
| TRELLIS_FF | 42,952 | 83,640 (51%) | 45,050 |
| DP16KD | 67 | 208 | 50 |
| MULT18X18D | 104 | 156 | 104 |

The region check packed partition A to 21,320 and partition B to 21,318
logic cells, 52.8% and 49.2% of their bands of rows 2 to 45 and 46 to 93.
After placement every one of the 69,707 constrained cells was inside its
region (`make place`, seed 1), unlike the 49 cells that leaked in attempt 1.

![placement of seed 1, attempt 2](attempt2_placed_seed1.png)

## Placement

All four seeds legalized and finished placement. nextpnr's estimates after
placement, in MHz (it gives no path breakdown before routing):

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `clk_core` | 90 | 48.47 | 44.20 | 46.76 | 48.39 |
| `clk_gate` | 150 | 86.34 | 77.24 | 77.99 | 77.62 |
| `clk_eth` | 125 | 74.43 | 76.02 | 78.65 | 73.25 |
| `rgmii_rxc` | 125 | 98.40 | 88.66 | 96.63 | 89.15 |
| `clk_sdram` | 100 | 128.19 | 130.50 | 136.00 | 117.88 |
| `clk_dac` | 50 | 132.22 | 126.02 | 127.02 | 122.20 |

For comparison, the older netlist routed once without a floorplan (run A)
was estimated at 35.96 MHz on `clk_core` after placement and routed at
50.77 MHz. The picture shows why the edge clocks fall: the band of
partition A fills the top rows, so the MAC (orange) sits in rows 20 to 55
in the middle of the die, far from the RGMII pads of bank 0 in the top row,
and gate capture (blue) spreads down to row 75 on the left while its pins
are in rows 11 to 44.

## Routing

router1 did not finish on any seed. Progress when each seed was stopped
(arcs routed, arcs still to route or overused, time of routing):

| Seed | Router iterations | Arcs still to route of 295,341 | Routing time when stopped |
|---|---|---|---|
| 1 | 558,000 | 79,371 | 5,619 s |
| 2 | 377,000 | 128,558 | 5,367 s |
| 3 | 79,000 | 256,259 | 2,411 s |
| 4 | 125,000 | 245,359 | 2,337 s |

```
Info:     558000 |   136240     415714 |  553   447 |     79371|     301.85    5618.53|
```

Seed 1 was down to about 79,000 arcs after 75 minutes and then stayed
there, at 300 to 400 s per 1,000 iterations, so router1 was not converging
on that placement either.

Seeds 3 and 4 advanced about 100 to 200 s per 1,000 router iterations from
the start, against 5 to 20 s for seeds 1 and 2, so they were stopped first
to give their cores to the full testbench list. Hold and the worst paths of
each clock are only reported after routing, so this run has none.

## Next attempt

Attempt 3 keeps the netlist and changes only the floorplan
(`floorplan_edges.tsv`, kept beside the run): the MAC in the top rows next
to bank 0 (rows 2 to 8, columns 2 to 80, and its three EBRs in row 22),
the DAC serializers next to bank 1, gate capture and the encoder in a
strip of columns 2 to 29 from row 11 to 57 next to banks 7 and 6, and the
SDRAM controller at the right edge next to banks 2 and 3. Partition A
takes the rest of rows 2 to 45 (77.7% of its LUT sites) and partition B
rows 46 to 93 (52%). The region check passes with every region under its
limit. Its four seeds started at 23:22. Each finished the analytic
placement by 23:35 and was still in strict legalization, with no output,
at 00:50, when this record was written. A first widened table of attempt 1,
which also held the edge units in regions, failed to legalize after 31
minutes, so the regions of the edge units may be what the legalizer cannot
satisfy. Whether attempt 3 legalizes is not known yet.

## Not checked

Hold, the worst paths, the routed crossing delays and a placement picture
of the other seeds. The seeds ran beside the testbench jobs and each other
on a 15-core machine, so their times are not a measure of the tool alone.
