# First runs of the top-level testbench

Commit: `11366db` for the short list and coverage, `ba8d9c8` for the full list, each with the uncommitted working tree

Commands: `make -C tb lint short`, `make -C tb full JOBS=2`, `make -C tb coverage`, `make -C tb icarus`

| Run | Result | Time |
|---|---|---|
| lint | clean | 10 s |
| short | 25 passed, 3 failed | 2 min 21 s |
| full | 12 passed, 6 failed | 17 min |
| coverage | 768 of 817 RTL lines, 94.0%, target 90% | 3 min 43 s |
| icarus | RTL does not compile in iverilog -g2012 | 1 s |

Every acceptance circuit matches the bit-exact model word for word, states,
output rows, broadcast values and DAC codes, over 100,000 steps, with zero
overruns and the counters equal to the model's. Latency over all runs:

```
  latency: 29616 edges, min 1709.5 ns, mean 2206.2 ns, max 2702.9 ns, bound 3000 ns, 0 edges outside compared windows
  latency: 2001 edges, min 1702.3 ns, mean 2208.3 ns, max 2714.5 ns, bound 3000 ns, 0 edges outside compared windows
```

The first is the full `latency` run, the second the full `drifting_clocks`
run. The maximum is about 70 ns above the 2638 ns of the latency table,
because the frame reaches the core domain up to 203 ns after the window
counter's last tick, against 46 ns in the table.

Three checks fail on the RTL and stay failing:

```
FAIL reset_each_domain [reset] write of 0x380010 was accepted and answered while the gate domain was in reset
FAIL reset_each_domain [reset] read of 0x400014 was accepted and answered while the dac domain was in reset
FAIL gate_reset_bank [bus] COMMIT after a gate reset with bank 0 half written: read 5, the model reads 1
```

The first two are accesses to units whose domain is in reset. The RTL answers
them at once and carries writes over after the reset, and the interface
chapter says they wait. The third is COMMIT bit 2 keeping the old pending
bank after the swap, where the model reads 0. One full run also saw a DAC
frame cut to one bit by the dac domain reset after a PLL B lock loss, which
did not recur on the next RTL.

The first short runs failed on the testbench itself, and these were fixed
before the runs above:

| Fault in the testbench | Seen as | Fix |
|---|---|---|
| steps before the first compared step never left the log | "DAC frames stopped following the steps" after 4096 steps | trim steps that have their DAC frame |
| COMMIT while pending expected as 7 | commit_gate_reset failed | [2] is the pending bank, 0, so 3 |
| held access dereferenced an empty bus slot | segmentation fault, counted as a failure by the runner | return when nothing is presented |
| lint self-check planted an unused signal | Verilator 5.046 does not warn on it | plant a width mismatch |

Icarus stops at `rtl/gate/machine_unit.sv` 127 to 130 (`'{default: '0}`).
A copy with those lines changed shows the remaining refusals in
`solver_registers.sv` 102 (enum conditional without a cast) and variable
indices into multi-dimensional packed arrays in `solver_source.sv`,
`solver_decision.sv`, `solver_partition.sv`, `gate_regs.sv`,
`gate_patterns.sv` and `gate_tally.sv`.
