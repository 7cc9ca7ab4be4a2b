# Solver partition, out of context

The partition was rebuilt on the revised schedule for area and for 120 MHz out of context (the 90 MHz core clock with a third of margin). Neither target is met. The last run packs 21,638 TRELLIS_COMB against about 14,000 and routes at 105.1 to 109.5 MHz on three seeds against 120. The first build packed 30,259 and reached 95.45 MHz at best.

Each timing run is `flow/ooc_solver/run.sh` (plain `read_slang` and `synth_ecp5` as the whole image does, then `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 120 --placer static` on seeds 1, 2 and 3 side by side, then `flow/ooc_solver/summary.py`). The per-module figures come from `flow/ooc_solver/breakdown.sh`, which synthesizes with the hierarchy kept and packs every module alone with `nextpnr-ecp5 --pack-only`. A module's own figure is its packed count less those of the modules below it, so a module with almost no logic of its own (the branch) can show a small negative figure. Every run used `NIN = 8` unless the table says otherwise.

## Before and after

| Figure | First build | Rebuilt | Target |
|---|---|---|---|
| TRELLIS_COMB after packing | 30,259 | 21,638 | about 14,000 |
| TRELLIS_FF | 15,953 | 13,663 | |
| DP16KD | 20 | 28 | 28 |
| MULT18X18D | 48 | 48 | 48 |
| TRELLIS_RAMW | 83 | 0 | |
| Fmax, static placer, seeds 1, 2, 3 (MHz) | 95.45, 92.07, 91.10 | 105.12, 105.17, 109.52 | 120 on each |

The first build's figures are run 7 of this record's earlier version (tree 127e043 with five solver sources modified). The rebuilt figures are run 5 below.

## Per module, hierarchy kept

Packed cells of each module's own logic, `NIN = 8`. "Before" is the committed first build (solver sources of 7fe9c9a), "after" the tree of run 5.

| Module | Before, TRELLIS_COMB | Before, FF | After, TRELLIS_COMB | After, FF | EBR | MULT |
|---|---|---|---|---|---|---|
| solver_partition | 5,878 | 2,644 | 1,840 | 2,166 | | |
| registers / tables | 1,807 | 228 | 1,576 | 443 | 0 / 8 | |
| source | 5,245 | 3,655 | 5,197 | 3,049 | | 8 |
| issue | | | 1,306 | 154 | | |
| decision | 3,181 | 1,153 | 2,961 | 1,204 | | |
| split (8 units / 1 unit) | 9,337 | 2,896 | 1,610 | 561 | | |
| row round, 14 / test row, 12 | 4,620 | 308 | 3,624 | 504 | | |
| write-back | 2,604 | 541 | 3,178 | 956 | | |
| branch, 4 | -24 | 244 | -28 | 244 | | |
| lane pair, 20 | 2,160 | 4,460 | 2,160 | 4,480 | 20 | 40 |
| sum | 34,808 | 16,129 | 23,424 | 13,761 | 20 / 28 | 48 |

With `NIN = 12` the sums are 35,079 before and 23,617 after. Kept hierarchy costs about 1,800 cells against the flat run, because nothing is optimized across module boundaries.

## Runs

| Run | Tree | Change | TRELLIS_COMB | Fmax by seed (MHz) | Worst path |
|---|---|---|---|---|---|
| 1 | 04d2ef0, solver sources rewritten | first rebuilt version, cheaper test rows and write-back | 21,559 | 93.83, 90.78, 95.34 | split flags through the count of splitting groups into the unresolved flag, 3.43 ns logic, 7.22 ns routing |
| 2 | 4f8b0d7, solver sources modified | one end-point subtractor per slot, judge of a split decision a cycle later, narrow correction pick | 21,527 | stopped, 86.83, 89.72 | step counter through the next-cycle number into phase registers of every unit |
| 3 | 4f8b0d7, solver sources modified | next cycle number held in a register | 21,644 | 101.88, 93.10, 87.93 | last split stage through the fraction compare into the slot copies, 2.48 ns logic, 7.34 ns routing |
| 4 | 4f8b0d7, solver sources modified | split fraction reaches the group and slot copies a cycle late | 21,628 | 102.59, 100.58, 103.68 | pattern memory output through the register read mux, 5.47 ns logic, 4.28 ns routing |
| 5 | 4f8b0d7, solver sources modified | table word for the register port registered before its field is taken | 21,638 | 105.12, 105.17, 109.52 | change flags of a decision through the correction pick into the issue register, 2.67 ns logic, 6.84 ns routing |
| 6 | as run 5, `NIN = 12` | none | 21,796 | 104.03, 109.10, 105.91 | as run 5, and a test row flag into a slot's change flag (seed 3), 1.85 ns logic, 7.59 ns routing |

Seed 1 of run 2 was stopped to free its core, once seeds 2 and 3 had shown the path.

```
Info: 	        TRELLIS_COMB:   21638/  83640    25%
ERROR: Max frequency for clock 'clk': 105.12 MHz (FAIL at 120.00 MHz)
```

## Causes and fixes

Area fell by 8,600 cells, nearly all from replacing the eight split units with one. The other units kept about their first size. The tables moved to eight block RAMs, but their register port and readback muxes still take 1,576 cells. The source unit needs per slot a streamed value, both end points, a change, a signal and the tick counts, with a subtractor, an adder and equality flags each, and its four products a slot come through eight operand muxes. The twelve test rows each shift the accumulator by their row shift and compare it twice, and the write-back now has seven units instead of four, which is the price of a schedule without earliness. The largest units left are the source (5,197), the test rows (3,624), the write-back (3,178) and the decision (2,961). Halving the test rows by sharing each between two rows, or dropping the slot copies of the decision, would each cost a cycle in every pass of the schedule and would still leave the partition well above 14,000.

Every worst path is mostly routing, because an unconstrained placement spreads the 21,600 cells over the die. The logic-heavy paths were shortened one at a time. The count of splitting groups now reaches the unresolved flag one cycle after the decision, the phases of every unit come from a registered next cycle number, and the slot copies take a split fraction one cycle after the source unit. Run 4 was limited by the register port's read of a table (the block RAM output through the field mux), so the table word is now registered before its field is taken. Run 5 is limited by the first column of a correction pass (the decision's change flags through the pick into the issue register, seeds 1 and 3) and by the quarter sums of a slot's ticks (seed 2), both about 70% routing. A further cycle on either path would lengthen every pass of the schedule, and a floorplan that keeps the decision and the issue register together needs the partition to fit its band first.

## Band check

Partition A's band from the floorplan table was applied to the run-2 netlist with `flow/floorplan.py` (`flow/ooc_solver/band.tsv`, same rectangles). The script refuses it, so no banded run exists.

```
| partition_a | ... | TRELLIS_COMB | 20364 | 20120 | 101.2% | 70% | OVER |
floorplan: REFUSED
```

At the band's 70% limit a partition may hold about 14,100 of these cells, which is the area target.

## Not checked

No run used a floorplan, and hold was not checked.
