# Solver partition, out of context

`solver_partition` (`NIN = 8`) was synthesized alone and placed and routed out of context on the LFE5U-85F-8BG381 against 120 MHz, the 90 MHz core clock with a third of margin. Each run is `flow/ooc_solver/run.sh`, which runs `synth_ecp5` with wide LUTs (`flow/ooc_solver/synth.ys`), then `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 120` with the static placer on seeds 1, 2 and 3 side by side and with the default placer on seed 1, and finally `flow/ooc_solver/summary.py` on the logs. The target is not met. The best routed figure is 95.45 MHz (run 7, static placer, seed 1), which clears the 90 MHz core clock by 6% out of context.

Every run was made on a tree whose solver files were not yet committed or were ahead of the commit:

| Run | Tree | Solver files |
|---|---|---|
| 0 | 2ebcbec | untracked, first version |
| 1 | 5b94d3a | untracked |
| 2 | d7e8371 | untracked |
| 3 | 6b92080 | untracked |
| 4 | bed6d4d | untracked |
| 5 | e2518ba | `solver_partition.sv` modified |
| 6 | e1a7f4f | `solver_partition.sv`, `solver_registers.sv` modified |
| 7 | 127e043 | five solver sources modified |
| 8 | 127e043 | five solver sources modified, the pick as run 7 describes |

## Figures

| Run | Change | LUT4 | CCU2C | FF | Static 1 | Static 2 | Static 3 | Default |
|---|---|---|---|---|---|---|---|---|
| 0 | first version | 31,873 | 5,534 | 19,053 | 59.09 | stopped | stopped | stopped, 44 placed |
| 1 | tables in distributed memory, branch-local read address, shared split units | 19,408 | 3,678 | 14,897 | 60.77 | 63.69 | 66.54 | 71.15 |
| 2 | registered step phases, split capture on parallel carry chains | 19,019 | 3,825 | 15,072 | 73.16 | 70.68 | 77.86 | stopped |
| 3 | go from a registered room, streamed values one cycle later | 19,410 | 3,839 | 15,107 | 77.63 | 83.04 | 74.37 | stopped |
| 4 | hysteresis flags in the rounding stage, radix-4 split steps, registered multiplier operands | 19,150 | 4,287 | 15,767 | 82.84 | 81.62 | 83.76 | stopped |
| 5 | go one cycle after the count, multiplier schedule two cycles ahead | 19,212 | 4,285 | 15,814 | stopped | 77.47 | 87.02 | stopped |
| 6 | register reads from registered table outputs | 19,192 | 4,286 | 15,905 | 79.13 | 88.50 | 87.64 | stopped |
| 7 | split digit one-hot, wave select registered, split change flag by equality | 19,365 | 4,285 | 15,953 | 95.45 | 92.07 | 91.10 | 87.70 |
| 8 | pick of the lowest slot by prefix OR, column number per slot | 19,546 | 4,278 | 15,952 | 92.40 | 93.60 | not run | not run |

Fmax in MHz after routing. Every run has 48 MULT18X18D and 20 DP16KD. From run 1 on, the summary also counts 48 multiplications in the RTL before mapping, so none became LUTs. "Stopped" marks a run that was ended to free the machine for the next one, once its result was no longer needed.

## Causes and fixes

The first version ran at 59 MHz. Its worst path went from the step counter through the schedule comparisons of the source multipliers into their operand multiplexers and the multiplier itself, and its logic was 43,000 LUT4 equivalents, so the tables moved to distributed memory read one entry per cycle, the source unit rounded once per multiplier instead of once per slot, and the split units were shared by pairs of groups.

In run 1 the worst paths started at the step counter again (counter, table address multiplexer, distributed memory, input selection) or ran through the split unit's capture stage (12-way multiplexer, negation, subtraction). Every phase of the step became a register computed from the next cycle number, the input selection got a register behind the table read, and `|t|` and `|ta| + |t|` became two parallel carry chains with the sign as carry in.

Run 2 was limited by the decision to go, where the changed flags went through a population count and an adder into the enables of all 288 streamed-value flip-flops. The room left for a pass is now kept in a register, so go compares the count only, and the streamed values are updated one cycle later.

Run 3 was limited by the decision stage itself, from the test row value through the hysteresis comparisons to the group and slot state. The comparisons moved into the rounding stage of the test rows, where they run on the shifted accumulator beside the rounding carry chain (`t > h` when `w >= 2h + 1`, `t < -h` when `w < -2h - 1`). The same run replaced the three chained division steps per stage by radix-4 steps with three parallel subtractions, and registered the operands of the source multipliers.

Run 4 showed the go path again (now count, compare, pass enable) and the schedule logic feeding the new operand registers. The count is registered and go is decided in the next cycle, and the multiplier schedule is registered two cycles ahead. Run 5 then showed the register port's read path through a distributed memory and two multiplexers.

Run 6 was limited by two paths into the source multipliers during a split. One took the new fraction of a group through the 16-way selection of each multiplier's slot group into its operand register, the other took the product through the rounding adder and a subtraction into the change flag. The last digit of the split is now kept one-hot, the selection's slot group is registered one cycle ahead, and the change flag compares for equality instead of subtracting. About 80% of each of these paths is routing.

Run 7 is limited by the first column of a correction pass. The changed flags of the resolving cycle go through the pick of the lowest slot (a carry chain), the column number and the read address multiplexer into the four branch registers. Run 8, the state of the sources at the end, picks by a prefix OR and takes the column number as a constant per slot. It ran two seeds only, and its figures are within the spread of run 7. Its worst paths are the decision stage (a test row flag through the group's stage logic into the enables of its state) and the full-pass selection of the value root, both near 10.8 ns with 80% routing. Further steps would need a floorplan that keeps the loop's units together, or another cycle in the loop, which the schedule does not leave.

## Worst paths of run 7

One path per seed, from the nextpnr reports:

| Seed | From | To | Delay | Routing |
|---|---|---|---|---|
| 1 | `split_resolve` | `g_branch[1].u_branch.branch_address` | 10.48 ns | 8.21 ns |
| 2 | `u_decision.slot_split` | `g_branch[0].u_branch.branch_address` | 10.86 ns | 8.40 ns |
| 3 | `u_decision.split` | `g_branch[1].u_branch.branch_address` | 10.98 ns | 8.66 ns |

```
Info: 2.27 ns logic, 8.21 ns routing
ERROR: Max frequency for clock 'clk': 95.45 MHz (FAIL at 120.00 MHz)
Info:         TRELLIS_COMB:   30259/  83640    36%
Info:           TRELLIS_FF:   15953/  83640    19%
```

In the routed slack histogram of seed 1, between 700 and 900 endpoints lie below -0.19 ns, the worst at -2.1 ns. Run 7 uses 30,259 TRELLIS_COMB, 15,953 flip-flops, 83 TRELLIS_RAMW, 20 DP16KD and 48 MULT18X18D.

## Not checked

The default placer was run to the end in runs 1 and 7 only. It gave 71 MHz against 61 to 67 MHz for the static placer in run 1, and 87.70 MHz against 91 to 95 MHz in run 7, where its worst path is the same first column of a correction pass, ending at the value root. Synthesis without wide LUTs (`-nowidelut`) gave the same LUT4 count on the partition and was not placed. Hold was not checked, and no run used a floorplan that keeps the lanes on one multiplier row, so the broadcast and write-back distances of the full device are not in these figures.
