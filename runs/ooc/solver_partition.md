# Solver partition, out of context

The partition is worked on for area and for 120 MHz out of context (the 90 MHz core clock with a third of margin), on the revised schedule. Three attempts are recorded, and neither target is met. The first build packed 30,259 TRELLIS_COMB and reached 95.45 MHz at best, the rebuild 21,638 and 105.1 to 109.5 MHz. Attempt 3 packs 17,450 against about 14,000 and routes at 113.48 to 118.96 MHz on the three seeds of its final tree against 120. The sections before Attempt 3 belong to the first two attempts.

Each timing run is `flow/ooc_solver/run.sh` (plain `read_slang` and `synth_ecp5` as the whole image does, then `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 120 --placer static` on seeds 1, 2 and 3 side by side, then `flow/ooc_solver/summary.py`). The per-module figures come from `flow/ooc_solver/breakdown.sh`, which synthesizes with the hierarchy kept and packs every module alone with `nextpnr-ecp5 --pack-only`. A module's own figure is its packed count less those of the modules below it, so a module with almost no logic of its own (the branch) can show a small negative figure. Every run used `NIN = 8` unless the table says otherwise. Attempt 3 folds the select cells (`solver_select`) into the module that uses them, so its per-module figures stay comparable.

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

## Attempt 3

Attempt 3 keeps the schedule exactly (ready cycles, first decision, pass ends, unresolved rule, write-back at 81 to 84, `step_done` at 88) and every function (40 rows, 44 columns with `NIN = 12`, 16 groups, 16 slots, the split, blocked and shoot-through destinations). Its trees are a0a3c41 with the solver sources modified. The final tree's solver sources hash to 70e39516736a (`cat rtl/solver/*.sv | sha256sum`).

### Before and after

| Figure | Rebuilt (run 5) | Attempt 3, final tree (runs 15 to 17) | Target |
|---|---|---|---|
| TRELLIS_COMB after packing | 21,638 | 17,450 | about 14,000 |
| TRELLIS_COMB, `NIN = 12` | 21,796 | 17,595 | about 14,000 |
| TRELLIS_FF | 13,663 | 13,692 | |
| DP16KD | 28 | 28 | 28 |
| MULT18X18D | 48 | 48 | 48 |
| Fmax, static placer, seeds 1, 2, 3 (MHz) | 105.12, 105.17, 109.52 | 118.96, 116.43, 113.48 | 120 on each |
| Fmax, `NIN = 12` (MHz) | 104.03, 109.10, 105.91 | 107.48, 115.04, 112.21 | 120 on each |
| Fmax, wide band (MHz) | none | 108.20, 117.41, 107.77 | 120 on each |

### Per module, hierarchy kept

Packed cells of each module's own logic, `NIN = 8`, from `flow/ooc_solver/breakdown.sh`. "Before" is the tree of run 5, "after" the final tree. The sums are 18,024 and 18,014 with `NIN = 8` and `NIN = 12`.

| Module | Before, TRELLIS_COMB | Before, FF | After, TRELLIS_COMB | After, FF |
|---|---|---|---|---|
| solver_partition | 1,840 | 2,166 | 1,363 | 2,166 |
| tables | 1,576 | 443 | 1,252 | 503 |
| source | 5,197 | 3,049 | 3,443 | 3,090 |
| issue | 1,306 | 154 | 1,597 | 168 |
| decision | 2,961 | 1,204 | 1,680 | 1,286 |
| split | 1,610 | 561 | 1,518 | 549 |
| test row, 12 | 3,624 | 504 | 2,520 | 276 |
| write-back | 3,178 | 956 | 2,519 | 956 |
| branch, 4 | -28 | 244 | -28 | 244 |
| lane pair, 20 | 2,160 | 4,480 | 2,160 | 4,480 |
| sum | 23,424 | 13,761 | 18,024 | 13,718 |

### Area by change

Each figure is the packed count after the change, from the synthesis of `run.sh` followed by `nextpnr-ecp5 --pack-only`. The unit bench (15 of 15) and the solver lines of the top-level short list (20 of 20: `accept_boost`, `accept_boost_dcm`, `accept_drive`, `accept_pv_npc`, `full_capacity`, `saturation`, `shoot_through_npc`, `event_solver` and `event_saturated` with their bad-input lines) passed on the trees of rows 3, 7, 9 and 10, and the unit bench on rows 5 and 6 and on the trees of runs 10 to 14.

| Change | TRELLIS_COMB |
|---|---|
| rebuilt, run 5 | 21,638 |
| select cells in the write-back and the test rows | 20,621 |
| one change subtraction at the value register | 20,152 |
| test windows in the snapshot, rounded in the split unit | 19,583 |
| three flags per decision copy, selected by select cells | 18,868 |
| value register built from select cells | 18,599 |
| operand, input and readback selects | 17,678 |
| one bus for the streamed values, value readback registered | 17,456 |
| encoded split intake | 17,416 |
| timing changes of runs 10 to 15, final tree | 17,450 |

### Runs

Runs 7 to 14 are intermediate trees of this attempt, runs 15 to 17 the final tree. The path columns give the worst path of each seed with its logic and routing delay in ns.

| Run | Change | TRELLIS_COMB | Fmax by seed (MHz) | Worst paths |
|---|---|---|---|---|
| 7 | select cells, one change subtraction, windows for the split unit, three flags per copy | 17,678 | 104.61, 108.83, 105.82 | split flags through the correction pick into the issue register (2.69, 6.87), register address through the value readback (2.02, 7.43) |
| 8 | value readback registered, one bus for the streamed values, encoded split intake | 17,416 | 105.99, 107.10, 112.28 | quarter sums of a slot's ticks (3.26, 6.18) |
| 9 | as run 8, wide band | | refused | band prefixes `g_state` and `g_output` match no cell |
| 10 | tick sums in three stages, wide band | 17,397 | 118.64, 118.32, 123.21 | state unit fit flag (2.68, 5.75), room through the verdict into the streamed values (2.27, 6.18), test row spill flag (2.50, 5.62) |
| 11 | fit flags from a mask, verdict of a pass registered in the pick cycle | 17,395 | 97.74, 101.99, 111.92 | split flags through the count into the verdict (3.29, 6.95), reverted |
| 12 | verdict back at `d + 1`, new values reach the slots a cycle later | 17,476 | 119.20, 116.05, 120.13 | index through the selects into the value register (2.41, 5.98), split flags into the last-column flag (2.38, 5.95) |
| 13 | one subtraction for every column | 17,467 | 120.61, 107.12, 116.25 | index into the value register (2.82, 6.51), last split stage into the end-point flags (2.17, 6.43) |
| 14 | index register copied for each select, end-point flags of a split fraction from the stored fraction | 17,422 | 113.12, 101.65, 109.73 | pick into the index copies (2.11, 7.73), copies reverted |
| 15 | final tree | 17,450 | 118.96, 116.43, 113.48 | index into the value register (2.43, 5.98), decision into the column number (2.41, 6.18) |
| 16 | final tree, `NIN = 12` | 17,595 | 107.48, 115.04, 112.21 | lane operand through its multiplier (3.46, 5.84), index into the value register (2.49, 6.43) |
| 17 | final tree, wide band | 17,450 | 108.20, 117.41, 107.77 | slot kind and index into the value register (2.71, 6.53) |

```
Info: 	        TRELLIS_COMB:   17450/  83640    20%
ERROR: Max frequency for clock 'clk': 118.96 MHz (FAIL at 120.00 MHz)
| partition_a | 2,2-124,45 | TRELLIS_COMB | 16453 | 40344 | 40.8% | 80% | ok |
floorplan: PASS, 28109 cells inside their regions
```

### Causes and fixes

Yosys maps every binary select of four or more inputs to generic wide LUTs, four LUT4 for each 4:1 step, while the slice's PFUMX and L6MUX21 can take the upper select bits for free. A 35-bit window shifted by 0 to 15 packed into 298 cells as written and into 147 when built from the slice muxes. The partition is made mostly of such selects (the row picks and shifts of the write-back and test rows, the value register, the multiplier operands, the decision's flag selects and the register readback), so `solver_select` builds them from LUT4, PFUMX and L6MUX21 in synthesis and is a plain select in simulation. The select cells account for roughly 2,900 of the 4,200 cells saved (table above). `flow/ooc_solver/select_check.sh` proves each select size equal to a plain select and refutes a copy with a wrong LUT, and `flow/ooc_solver/netlist_bench.sh` runs the unit bench on the synthesized partition.

Three structural changes remove repeated arithmetic. The 16 per-slot subtractors and 16 streamed-value adders are replaced by one subtraction at the value register, the slot taking its new value when its column is issued. The test rows no longer round their values, because only the split unit needs them, so the snapshot holds the windows and the split unit rounds two of them. The decision selects three flags per copy instead of four, because `t > h` and `t < -h` never hold together and each fixes the sign. The register port already reads each table through its block RAM's own read port and takes the field from a registered word, so it kept that structure, and only its value readback moved to select cells (1,576 to 1,252 cells for the tables unit).

The worst paths were shortened without a cycle. The value readback of the register port is registered before its field is taken (a value read is answered a cycle later). The tick sums take three register stages instead of two, because each source multiplier was idle for two cycles between `(TN - TP) f` and `T s`, so that product moved a cycle later and `T s` takes `T` straight from it, as a split wave already did. The fit flags of the test rows and write-back use a mask from the row shift instead of a prefix OR and a 16:1 select. The slots take a new streamed value a cycle after its column is issued, which is safe because no streamed value is read again before the next decision, so the verdict of a pass no longer drives 288 enables in its own cycle. Two trials were reverted: judging a pass in its pick cycle (run 11) put the count and compare on the pick path, and a copy of the index for each select (run 14) moved the index registers away from the pick.

### Limits

The partition packs into 17,450 cells, 125% of the about 14,000. It fills partition A's band of `flow/floorplan.tsv` to 82% against its 70% limit, so `flow/floorplan.py` refuses that band and the banded run used rows 2 to 45 of `flow/floorplan_wide.tsv`.

```
error: region partition_a: 16500 TRELLIS_COMB cells in 20120 sites fill it to 82%, above its limit of 70%
floorplan: REFUSED
```

The lanes' 48-bit accumulators (2,160), the 8 source multipliers' rounding and the tick sums (most of the source unit's 3,443), the 12 test-row shifters and comparators (2,520) and the seven write-back units (2,519) are what is left. Reaching 14,000 needs a change this attempt was not allowed to make: sharing each test-row unit between two rows or dropping the slot copies of the decision each adds a cycle to every pass, fewer write-back units need the write-back to start before cycle 81, fewer source multipliers lengthen the split wave, and narrower accumulators or fewer slots narrow a function.

The final tree routes at 113.48 to 118.96 MHz (`NIN = 8`), 107.48 to 115.04 MHz (`NIN = 12`) and 107.77 to 117.41 MHz in the wide band. Seeds of intermediate trees reached 120.13, 120.61 and 123.21 MHz, and the spread between seeds of one tree (up to 14 MHz) is larger than the effect of the last changes. Routing is 71 to 72% of the worst path on every seed of run 15, 63 to 75% in run 16 and 71 to 72% in run 17. The paths are the value register's selects over the slot registers and its subtraction, the first column of a correction pass into the issue register, and with 12 inputs one lane's operand into its multiplier. A further register on the value or the pick path would add a cycle to every pass.

### Checks on the final tree

| Check | Result |
|---|---|
| `rtl/solver/tb/run.sh` | 15 passed, 0 failed, 37,853 checks at each input count |
| `flow/ooc_solver/netlist_bench.sh 8` | 37,853 checks, 0 failed on the netlist, 1,353 failed on the planted copy |
| `flow/ooc_solver/select_check.sh` | 8 passed, 0 failed |
| `make -C tb short` | selftest 4 passed, list 107 passed, 0 failed |
| `make test-lint`, `make -C tb lint` | clean |
| `make test-pack` (whole image) | 58,955 TRELLIS_COMB, 44,014 TRELLIS_FF |
| `make -C tb netlist` (whole image netlist at the pins) | 228 DAC frames and 8 answers equal to the RTL word for word, corrupted coefficient caught |

### Not checked

Hold was not checked. Logic without a used output and reset nets on datapath registers were not searched for as such, and the one wide enable found on a worst path (the verdict of a pass into the 288 streamed-value enables) now comes from a register. The wide band is half the die, so run 17 shows only that the partition fits it, and the band of `flow/floorplan.tsv` was not routed because the partition overfills it. The netlist bench ran with `NIN = 8` only.
