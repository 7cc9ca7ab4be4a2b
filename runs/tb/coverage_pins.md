# Line coverage of the RTL from the testbench at the pins

Tree: commit cedcf15, exported with `git archive`, run as

    make -C tb coverage JOBS=4

which builds the testbench with Verilator line coverage and runs the short
list on it (11 min 24 s on the shared machine, beside six place-and-route
seeds). All 121 lines of the short list passed in that build. The RTL's lines
are covered to 96.57% (1,943 of 2,012) against the 90% target:

| Unit | Lines covered | Lines | Share | a4aeecc |
|---|---|---|---|---|
| rtl/aout | 65 | 67 | 97.0% | 96.7% |
| rtl/capture | 257 | 271 | 94.8% | 93.4% |
| rtl/common | 24 | 24 | 100.0% | 100.0% |
| rtl/encoder | 50 | 52 | 96.2% | 96.2% |
| rtl/eth | 428 | 439 | 97.5% | 97.5% |
| rtl/events | 62 | 62 | 100.0% | 96.8% |
| rtl/flash | 99 | 106 | 93.4% | 93.4% |
| rtl/gate | 225 | 233 | 96.6% | 96.6% |
| rtl/regs | 68 | 74 | 91.9% | 84.1% |
| rtl/sched | 14 | 16 | 87.5% | 85.7% |
| rtl/sdram | 35 | 37 | 94.6% | 94.6% |
| rtl/solver | 584 | 599 | 97.5% | 96.2% |
| rtl/top | 32 | 32 | 100.0% | 100.0% |

The last column is the share of the earlier run on commit a4aeecc (95.63%,
1,903 of 1,990 lines, 105 lines of the short list). `event_overrun` now
reaches the scheduler's overrun lines and the event log's 0x05 producer.
The scheduler (87.5%) is the lowest unit, and which of its lines are not
covered was not examined.

`capture_readback` and `capture_answer` are counted, as `hil_top` wires the
capture port. The full list was not run with coverage. Commit 98b6ff2 changed
the bridge's capture handshake after this run, and it was not measured again.
