# Line coverage of the RTL from the testbench at the pins

Tree: commit a4aeecc, exported with `git archive`, run as

    make -C tb coverage JOBS=4

which builds the testbench with Verilator line coverage and runs the short
list on it (10 min 47 s on the shared machine). All 105 lines of the short
list passed in that build. The RTL's lines are covered to 95.63%
(1,903 of 1,990) against the 90% target:

| Unit | Lines covered | Lines | Share |
|---|---|---|---|
| rtl/aout | 58 | 60 | 96.7% |
| rtl/capture | 242 | 259 | 93.4% |
| rtl/common | 20 | 20 | 100.0% |
| rtl/encoder | 50 | 52 | 96.2% |
| rtl/eth | 428 | 439 | 97.5% |
| rtl/events | 60 | 62 | 96.8% |
| rtl/flash | 99 | 106 | 93.4% |
| rtl/gate | 225 | 233 | 96.6% |
| rtl/regs | 58 | 69 | 84.1% |
| rtl/sched | 12 | 14 | 85.7% |
| rtl/sdram | 35 | 37 | 94.6% |
| rtl/solver | 586 | 609 | 96.2% |
| rtl/top | 30 | 30 | 100.0% |

The register block (84.1%) and the scheduler (85.7%) are the lowest. Which
of their lines are not covered was not examined.
`capture_readback` and `capture_answer` are counted, now that `hil_top`
wires the capture port. The full list was not run with coverage.
