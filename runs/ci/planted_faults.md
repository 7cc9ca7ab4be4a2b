# Planted faults in the SDRAM controller, capture unit and flash controller

Runs on a0a3c41 with the working-tree changes to `scripts/plant_faults.py`,
the planted target of the Makefile, the build rule of `tb/Makefile`, the
fault table and the planted list. Every run was confined to four cores with
`taskset` on the 15-core machine, which other jobs kept at a load of 12 to
16, so the times are those of four busy cores and not of CI.

## Cause

No rows had been drawn in the SDRAM controller, the capture unit or the flash
controller, because every RTL row cost a full testbench. A copy compiled the
six circuits (143 s on one core), verilated and compiled the testbench (100 s
with three jobs), ran the testbench lint (64 s, 58 s of it `g++
-fsyntax-only` of the harness) and then the planted list. The baseline did the
same before any row started. With the runner of a0a3c41 the stage took 887 s
for its two RTL rows and 1357 s once the three new rows were in.

Two faults of the runner showed up on the way. The copies inherited
`MAKEFLAGS`, so with an absolute `BUILD` every copy's `lint`, `pins`,
`flowcheck` and `flash` wrote into the same folder of the calling flow. A
`tb` check that failed for any reason counted as a catch, a broken build
included.

## Fix

The unplanted copy now builds the testbench and compiles the circuits first
(`make -C tb -j 2 build cases`), and every RTL copy takes the circuits and the
model library from it. Every compile goes through ccache (`OBJCACHE=ccache`,
`CCACHE_BASEDIR` at the stage folder). The quick baseline checks run before the
rows, the testbench baseline runs beside them, and a check counts only where
its baseline passed. The copies skip the testbench lint, because they change
no testbench file.

ccache alone left a copy at 36 to 42 s of build. Verilator 5.046 joins its
output into as many files as it has build jobs, so a one-line change
recompiled a third of the model, and the absolute path of `tb/tb_top.sv` was
written into three generated files that then differed in every copy.
`tb/Makefile` now passes `tb/tb_top.sv` relative to the tree, and the copies
build with `OUTPUT_GROUPS=0` (`--output-groups 0`), which leaves 26 generated
files. Each of the five RTL rows then recompiled exactly one of them.

The copies get an environment without the calling make's variables, and a
`tb` check catches a fault only when the planted list closes with a failure
count above zero. A run on a three-row table with a syntax error planted in
`tb/bench.cpp` fails the stage:

```
plant_faults: F902 rtl/sdram/sdram_controller.sv:238 change_constant: caught by tb (drifting_clocks)
plant_faults: F903 FAIL, tb stopped before its tests ran (logs in .../demo/flow/F903)
plant_faults: 2 caught, 1 missed, 0 equivalent in 281 s
```

The selector build, one testbench that carries every RTL row behind a
run-time switch, was not built, because its copy would not be the real RTL
with one planted line.

## New rows

`plant_faults.py draw --scope rtl --count 1` with `--under rtl/sdram --seed
11`, `--under rtl/capture --seed 12` and `--under rtl/flash --seed 13` drew
F011, F012 and F013 before any run of them. The first stage run with the new
rows missed all three with the seven-line planted list:

```
plant_faults: F011 rtl/sdram/sdram_controller.sv:238 change_constant: MISSED by lint, tb
plant_faults: F012 rtl/capture/capture_answer.sv:309 change_constant: MISSED by lint, tb
plant_faults: F013 rtl/flash/flash_controller.sv:321 invert_condition: MISSED by lint, tb
plant_faults: 6 caught, 3 missed, 2 equivalent in 887 s
```

That run still passed the calling make's `BUILD` to the copies, so its time
is not comparable with the others.

Six lines of the short list were then run on each planted copy and on the
unplanted tree, which passed all six.

| Row | Fault | Lines that fail | Lines that pass |
|---|---|---|---|
| F011 | `since_precharge` restarts at 2, so tRP is two cycles | `drifting_clocks 500 --rx-ppm -250` (`sdram-tRP`, AUTO REFRESH 19999 ps after PRECHARGE) | `sdram_checks 100`, the capture and flash lines |
| F012 | every record word of a capture answer marked last | `capture_stream 300`, `capture_sdram_reset 0` (answer of 2 bytes without its trailer) | the others |
| F013 | header-byte test of the SPI shift state inverted | `flash_update 0`, `flash_protect 0` (READ_ID still busy after 400 us) | the others |

Note that `sdram_checks` passes F011, because two cycles at 100 MHz are
exactly the 20 ns of tRP. `drifting_clocks 500 --rx-ppm -250`,
`capture_stream 300` and `flash_update 0` joined the planted list.

## Result

`make test-planted BUILD=/var/cache/aventurine-build/planted/flow` on the
final tree, with an empty cache:

```
plant_faults: unplanted testbench built in 216 s
plant_faults: baseline tb: pass in 162 s
plant_faults: F007 rtl/top/hil_resets.sv:115 swap_logic_operator: caught by tb (accept_boost, accept_drive, capture_stream, commit_gate_reset, drifting_clocks, full_capacity, gate_reset_bank, gate_reset_realign, reset_each_domain)
plant_faults: F010 rtl/eth/bridge_protocol.sv:474 change_constant: caught by tb (every test of the list)
plant_faults: F011 rtl/sdram/sdram_controller.sv:238 change_constant: caught by tb (drifting_clocks)
plant_faults: F012 rtl/capture/capture_answer.sv:309 change_constant: caught by tb (capture_stream)
plant_faults: F013 rtl/flash/flash_controller.sv:321 invert_condition: caught by tb (flash_update)
plant_faults: 9 caught, 0 missed, 2 equivalent in 528 s
```

F001 to F003 were caught by `pins` and F005 by `flowcheck` and `flash`, and
F004 and F008 stay equivalent. ccache counted 282 compiles with 52 misses, the
47 of the unplanted copy and one for each RTL row.

| Runner | Rows with a testbench | Planted list | Stage |
|---|---|---|---|
| a0a3c41 | F007, F010 | 7 lines | 887 s |
| this change | F007, F010 | 7 lines | 307 s |
| a0a3c41 | F007, F010 to F013 | 10 lines | 1357 s |
| this change | F007, F010 to F013 | 10 lines | 530 s |

| Step of an RTL copy | a0a3c41 | this change |
|---|---|---|
| circuits | 143 s | taken from the unplanted copy |
| testbench build | 100 s | 13 s with ccache, 36 to 42 s with grouped output |
| testbench lint | 64 s | skipped |

The build of the unplanted copy without groups took 113 s against 100 s
grouped. The `tb` stage keeps the grouped build.

## Unit benches

Each script in `rtl/*/tb` was run once, one after another, on the same four
cores, with its build folder outside the tree. Every one passed.

| Bench | Time |
|---|---|
| `rtl/sdram/tb/run.sh` | 339 s |
| `rtl/capture/tb/run.sh` | 1123 s |
| `rtl/flash/tb/run.sh` | 277 s |
| `rtl/encoder/tb/run.sh` | 136 s |
| `rtl/events/tb/run.sh` | 436 s |
| `rtl/gate/tb/run.sh` | 238 s |
| `rtl/eth/tb/run.sh` | 100 s |
| `rtl/eth/tb/mac_run.sh` | 21 s |
| `rtl/common/tb/run_unit_tests.py --jobs 3` (four benches and 25 faults) | 476 s |
| `rtl/solver/tb/run.sh` | 160 s |

Together they take 3306 s, more than the whole CI budget, so they can join
only in part. A `units` stage with the benches of the SDRAM controller, flash
controller, encoder, gate unit, MAC, bridge and solver (1271 s one after
another) would need about 420 s three at a time, which is the sum divided by
three and was not measured. The event log (436 s), the common benches with
their faults (476 s) and the capture bench (1123 s, 19 variant builds and the
lap test) would stay outside until they are cut. None of them was added to CI
here.

## Not checked

On the final tree `make test-flow-tests` passed (94 tests) and `make test-tb`
passed (testbench lint clean, 107 of 107 lines of the short list). The other
stages of `make test` were not run. `.ci/run` was not run in a fresh clone, so
the ccache install from its package list and the stage's time beside `synth`
and `tb` on all cores are untested. No stage run was made without ccache.
The planted list is shown to catch these rows only, and `lint` catches none
of them.
