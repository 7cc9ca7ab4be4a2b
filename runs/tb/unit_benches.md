# Unit benches run by hand on the changed units

The unit benches in `rtl/*/tb` run outside CI. These runs were made on the
working tree as it was committed in the commit named, each with its build
folder outside the tree, beside place-and-route seeds on the 15-core
machine. Wall times were not taken.

| Bench | Tree | Result |
|---|---|---|
| `rtl/events/tb/run.sh` (builds `hil_core`) | adb62b3 (crossing clear copies) | passed, every planted core fault caught |
| `rtl/flash/tb/run.sh` | 815672c (poll counter of RI-9) | passed, `flash_timeout` (limit 1000) and `negative_timeout` (limit 100,000,000) as expected |
| `rtl/sdram/tb/run.sh` | b60291c (power-up flag of RI-10) | passed |
| `rtl/sdram/tb/run.sh` | 727a9ff (cycle budget in its model) | passed; `negative_budget`, a controller whose precharge counter starts a cycle ahead, caught only by the budget |
| `rtl/capture/tb/run.sh` | 727a9ff | FAIL `reset_eth`, see below |
| `rtl/capture/tb/run.sh` | 18df243 | FAIL `reset_eth`, the same |
| `rtl/capture/tb/run.sh` | 8ee8886 | passed, 30 lines |

`reset_eth` of the capture bench built from the trees of 1421710, f6d27f5
and cedcf15:

```
1421710 rc=0: reset_eth: 12 eth resets, 12 answers cut, every next request answered whole
f6d27f5 rc=1: FAIL answer: request after eth reset 0 came back with flags 2 and 0 records at 282520000
cedcf15 rc=1: FAIL answer: request after eth reset 0 came back with flags 2 and 0 records at 282520000
```

Since f6d27f5 the crossing sides take a reset copy that releases one cycle
after the domain reset, so the eth side of the capture crossing reopens a
cycle later, and the bench's request in the first cycle after the reset
found it closed. The capture chapter answers such a request at once with
no records and the not yet written flag, which is what came back. The test
now accepts that answer only when the crossing was closed at the request,
and asks again once it is open, requiring a whole answer:

```
pass reset_eth: 12 eth resets, 12 answers cut, 12 first requests answered closed, every request with the crossing open answered whole
pass negative_stale (caught: FAIL packet: trailer names another first record at 282792000)
```

The bench had been failing from f6d27f5 to 727a9ff without being seen,
because it runs outside CI.

## The other benches at 4f89b88

Every other bench ran on the working tree of 4f89b88, two to four at a
time, and passed:

| Bench | Result |
|---|---|
| `rtl/gate/tb/run.sh` | passed, 46 lines |
| `rtl/encoder/tb/run.sh` | passed, 13 lines |
| `rtl/eth/tb/run.sh` | passed, 59 lines |
| `rtl/eth/tb/mac_run.sh` | passed, 23 lines |
| `rtl/aout/tb/run.sh` | passed |
| `rtl/events/tb/run.sh` | passed, 34 lines |
| `rtl/solver/tb/run.sh` | 15 passed, 0 failed |
| `rtl/common/tb/run_unit_tests.py --jobs 2` | 0 failures, every planted fault caught |

So at 4f89b88 every unit bench in `rtl/*/tb` passes.
