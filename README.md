# aventurine-hil

Production image of a power-electronics hardware-in-the-loop simulator on a
Lattice LFE5U-85F (speed grade 8, CABGA381). Two solver partitions step
coupled converter models once per microsecond from gate signals captured at
150 MHz, and 16 DACs show the result within 3 us of a gate edge. A model
compiler turns a circuit netlist into coefficient images, a C++ bit-exact
model is the reference for the RTL, and a double-precision ideal-switch
reference judges the model's accuracy.

The specification starts at `doc/specification.rst`.

## Test command

```
make test
```

`.ci/run` installs what the tests use and calls this command. It runs the
pin check, the compiler, reference, flow and model unit tests, Verilator lint
of the whole design, the short top-level testbench, synthesis of the whole
design with `synth_ecp5`, a nextpnr pack for the LFE5U-85F in CABGA381, the
flash layout check and the planted faults, and closes with one line
`N passed, N failed` counting the stages.

Runs outside CI, each one make target:

| Target | What it runs |
|---|---|
| `make model` | the Murphi models of the host protocol and the bridge pipeline |
| `make accuracy` | the bit-exact model against the ideal-switch reference, 100 ms per circuit |
| `make ooc` | out-of-context timing of each unit |
| `make floorplan`, `make place` | the region check of the floorplan table, and placement alone with the regions |
| `make pnr SEEDS="1 2 3 4"` | place and route of the whole image with the floorplan, seeds side by side |
| `make bitstream flash` | `ecppack` of the routed image and the `ecpmulti` flash image |
| `make -C tb full` | full-length testbench runs at the pins |
| `make -C tb coverage` | line coverage of the RTL from the short list |
| `make -C tb icarus` | the four-state run of `hil_top` in Icarus |
| `make -C tb netlist` | the smoke test on the synthesized netlist |
| `make release` | every full-size run from a clean checkout |

## Layout

| Folder | Contents |
|---|---|
| `constraints/` | the LPF, the frozen pin plan |
| `rtl/` | SystemVerilog, one folder per unit, `rtl/files.f` lists the design |
| `compiler/` | the model compiler `hilc` (Python) |
| `model/` | the bit-exact model and `hilsim` (C++) |
| `reference/` | the ideal-switch reference `hilref` (Python) |
| `murphi/` | the protocol models |
| `tb/` | the top-level Verilator testbench at the pins of `hil_top`, the four-state run (`tb/fourstate`) and the netlist smoke test (`tb/netlist`) |
| `flow/`, `scripts/` | synthesis, place and route, checks |
| `tests/` | unit tests, test circuits in `tests/cases/`, planted faults |
| `doc/` | the specification |
| `runs/` | run records with their figures |

## Status

Figures name the run record they come from and the tree it names. "CI
<commit>" is a fresh-clone run of `.ci/run` recorded in `runs/ci/`.

| Item | Figure | Target | Met | Source |
|---|---|---|---|---|
| Pin plan, 115 ports with LOCATE and IO_TYPE | pin check passes | every port placed, one VCCIO per bank | yes | commit 34d171b, CI 6085ef4 |
| Accuracy at 40 columns, boost, 100 ms at 10 kHz | 0.033% of full scale RMS, worst state, 0 non-converged steps | 2%, 0 | yes | `runs/accuracy/revised_schedule.md` |
| Accuracy at 40 columns, boost in discontinuous conduction | 1.114%, 0 non-converged | 2%, 0 | yes | same |
| Accuracy at 40 columns, rectifier-inverter drive | 0.089%, 0 non-converged | 2%, 0 | yes | same |
| Accuracy at 40 columns, PV boost with NPC inverter | 0.143%, 0 non-converged | 2%, 0 | yes | same |
| Accuracy at 44 columns (12 inputs), the same four circuits | identical to 40 columns, 0 non-converged | 2%, 0 | yes | same |
| Latest pass end of any step, acceptance circuits | 36 (boost), 71 (boost DCM, drive), 73 (PV NPC) | 84 | yes | same |
| Dense circuit, non-converged steps in 100,000 | 507 (A) and 567 (B), at 40 and 44 columns | reported, no bar | | same |
| Machine speed against the reference, drive | RMS 0.0132 rad/s, 0.007% of 200 rad/s | reported, not judged | | `runs/accuracy/machine_speed.md` |
| Shoot-through on every pv_npc leg | flagged and modelled in its own step on each leg | within one step | yes | `runs/accuracy/shoot_through.md`, `shoot_through_npc` in the short list |
| Solver partition against its own reference and the model | 15 of 15 cases, 37,853 checks per input count | word for word | yes | `rtl/solver/tb/run.sh` at f3b4cd7, `doc/solver_rtl.rst` |
| RTL against the bit-exact model, short list at the pins | 127 of 127 lines, word for word, zero overruns outside `event_overrun`, every bad input caught by its check | word for word | yes | CI ec1ea54 |
| RTL against the bit-exact model, full list at the pins | 61 of 61 lines without `capture_lap` at b60291c: every acceptance circuit 100,050 steps word for word, zero overruns, capture 32.0 MB/s written and read back over UDP for 100 ms, SDRAM busy 41.4%, every sweep offset reached; `capture_lap` alone at b60291c: 1,049,004 steps word for word, the ring wrapped, records older than a lap flagged overwritten | word for word, every line | yes | `runs/tb/full_list_b60291c.md`, `runs/tb/capture_lap_pins.md` |
| Gate-to-DAC latency, every edge | largest 2,751.1 ns over the full list at b60291c (`reset_sweep_readback`), 2,750.0 ns in `latency` over 100,000 steps (nominal 2,763 ns with the pattern register of RI-5) | 3000 ns | yes | `runs/tb/full_list_b60291c.md`, `doc/specification.rst` |
| Four-state run (Icarus) of `hil_top` | 587,269 control samples without X or Z; a planted register without reset caught | no X or Z on a control output after reset | yes | `make -C tb icarus` at b60291c, `runs/tb/fourstate_netlist.md` |
| Smoke test of the synthesized netlist | 200 boost steps, 228 DAC frames and 8 bridge answers equal to the RTL word for word; a one-LSB coefficient change caught | passes | yes | `make -C tb netlist` at b60291c, `runs/tb/fourstate_netlist.md` |
| Line coverage of the RTL, short list | 96.57% (1,943 of 2,012 lines), lowest unit the scheduler at 87.5% | 90% | yes | `runs/tb/coverage_pins.md`, commit cedcf15 |
| Step overrun event 0x05 | produced by a testbench hook that hides one `step_done` from the scheduler; 0x05 at the late step's number plus one, OVERRUN_COUNT 1, cleared by CONTROL[1] | every event code produced in a test | yes, by a hook, no pin stimulus can cause it | `event_overrun` in the short list |
| Protocol models | 35 runs as expected, including the new epoch-order variants | no error, broken variants fail | yes | `runs/model/epoch_order.md` |
| Solver partition out of context, `NIN = 8` | 118.96, 116.43, 113.48 MHz (seeds 1 to 3), attempt 3 | 120 MHz | no | `runs/ooc/solver_partition.md`, run 15 |
| Solver partition out of context, `NIN = 12` | 107.48, 115.04, 112.21 MHz | 120 MHz | no | same, run 16 |
| Solver partition size after packing | 17,450 cells (17,595 with 12 inputs), 28 DP16KD, 48 MULT18X18D; 82% of its band of `flow/floorplan.tsv` | about 14,000 cells, 70% of its band | no | same |
| Gate capture out of context | 213 to 227 MHz gate, 148 to 159 MHz core | 200 and 120 MHz | yes | `runs/ooc/gate_capture.md` |
| Machine unit out of context | 145 to 148 MHz | 120 MHz | yes | same |
| Ethernet MAC and bridge out of context | 176 to 223 MHz (before the capture port) | 166 MHz | yes | `runs/ooc/eth.md` |
| Capture answer, MDIO engine, event sources out of context | 172.4 and 179.3, 264.0, 359.7 MHz | 166, 120, 120 MHz | yes | `doc/sdram.rst`, `doc/ethernet.rst`, `doc/events.rst` |
| SDRAM controller and capture out of context | 148 to 190 MHz | 133 and 120 MHz | yes | `runs/ooc/sdram_capture.md` |
| Flash controller, event log, encoder out of context | 124 to 217 MHz | 120 and 200 MHz | yes | `runs/ooc/misc.md` |
| Whole image, place and route with the floorplan, landed RTL (b60291c) | attempt 9, seed 2: `clk_core` 95.22 MHz, `clk_gate` 167.17, `clk_sdram` 131.98, `clk_dac` 145.86 met; `clk_eth` 116.67 and `rgmii_rxc` 124.33 missed; no hold violation. Seeds 1, 3 and 4 did not finish routing (40,271 to 105,333 overused wires after 8,000 s or more) | every clock, hold too, committed seed and one of three others | no: `clk_eth` and `rgmii_rxc` on seed 2, committed seed 4 not finished | `runs/pnr/floorplan_attempt9.md` |
| Whole image with 12 inputs (`make pnr NIN=12`), landed RTL | attempt 9, seeds 1 and 2: every clock met, `clk_core` 98.43 and 97.04 MHz, `clk_gate` 165.10 and 152.51, `clk_sdram` 131.79 and 136.50, `clk_eth` 131.35 and 126.49, `rgmii_rxc` 146.76 and 130.91, `clk_dac` 186.53 and 167.56, no hold violation; seed 1 inside its regions, status 0 | as above | yes, seeds 1 and 2 (seeds 3 and 4 not run) | `runs/pnr/floorplan_attempt9.md` |
| Whole image, earlier attempts | attempt 8 at adb62b3 (crossing clear copies), seeds 2 and 3: `clk_gate` 158.23 and 166.39, `clk_eth` and `rgmii_rxc` met, `clk_core` 94.23 and 89.86 (flash poll counter, RI-9), `clk_sdram` 87.04 (power-up counter, RI-10) and 133.71; attempt 7 at 5368ba3, seeds 3 and 4: every clock met, `clk_core` 92.95 and 92.73 MHz, `clk_gate` 153.37 and 162.39; attempt 6b at f6d27f5, seeds 1, 3, 4: `clk_core` met, `clk_gate`, `clk_eth` or `clk_sdram` missed on each; attempt 5b: `clk_core` 88.09 to 91.95 MHz; attempt 4: `clk_core` 70.78 to 74.51 MHz | as above | 7 met on two seeds, 8 no | `runs/pnr/floorplan_attempt8.md`, `runs/pnr/floorplan_attempt7.md`, `runs/pnr/floorplan_attempt6.md`, `runs/pnr/floorplan_attempt5.md`, `runs/pnr/floorplan_attempt4.md` |
| Routed crossing delays | at most 4.40 ns between clocks on the three finished seeds of attempt 9, 4.82 ns on attempt 8, each below its receiving period | bounded | yes, on the seeds tabled | `runs/pnr/floorplan_attempt9.md`, `runs/pnr/floorplan_attempt8.md` |
| Logic use after packing | 59,304 of 83,640 logic cells (70.9%), 44,810 FF, 68 DP16KD, 104 MULT18X18D at b60291c; 59,420 (71.0%) with 12 inputs | estimate 45,000 LUTs, 112 EBR, 106 multipliers | estimate exceeded | `runs/pnr/floorplan_attempt9.md` |
| CI wall time, fresh clone | 7 min 34 s, 12 of 12 stages, short list 127 of 127, planted 9 caught, 0 missed; synth 326 s, tb 438 s, planted 282 s | 20 minutes | yes | CI ec1ea54 (`runs/ci/clean_clone_ec1ea54.md`) |
| Planted faults | 9 caught, 0 missed, 2 equivalent (F004, F008), with F010 in the bridge and F011 to F013 in the SDRAM controller, capture unit and flash controller; F011 now caught by every planted line with SDRAM traffic; a row whose text moved to several lines fails the stage | every fault caught | yes | CI ec1ea54, `runs/ci/planted_faults.md` |

Units and their state:

| Unit | State |
|---|---|
| Solver partitions A and B | rebuilt on the revised schedule and reduced in attempt 3, word for word with the model, timing and size not met |
| Gate capture, switch groups, fault injection, trip | built, in the top-level bench at the pins |
| Machine unit, encoder emulation | built, A, B, Z and trips checked at the pins every gate edge |
| Analog output, 16 DAC serializers | built, DAC lines decoded at the pins |
| Step scheduler, register bus, commit state, system registers | built; start, bank, clear and `outputs_done` registered with one copy per receiving unit, register bus request copied per unit |
| Ethernet MAC, ARP, ICMP, UDP, register bridge, MDIO engine | built, every register access of the top-level bench goes over RGMII at the pins |
| SDRAM controller, capture and trigger, capture readback | built, checked at the SDRAM pins by a model with the assumed part's timing |
| Flash controller | built, field update and protection checked at the pins with a SPI flash model |
| Event log | built, every code wired and produced in a test; 0x0D (DAC clamp) from the analog unit, checked by `event_dac_clamp`; 0x05 (overrun) through a testbench hook, checked by `event_overrun` |
| Grow each partition to 12 external inputs | the partition, model and compiler run at 12 inputs (44 columns) with the same step; the whole image is routed at 8 and, with `make pnr NIN=12`, meets every clock at 12 on two seeds (attempt 9); the testbench runs at 8 |


## Known issues

Each missed target, failing test and unbuilt part, with its reason.

1. **Whole image of the landed RTL not met on the committed seed.**
   Attempt 9 (b60291c, `flow/floorplan_halves.tsv`, router1) finished one of
   four 8-input seeds: seed 2 meets `clk_core`, `clk_gate`, `clk_sdram` and
   `clk_dac` and misses `clk_eth` at 116.67 MHz, on the fanout of the
   bridge protocol's single reset copy across rows 24 to 83, and
   `rgmii_rxc` at 124.33 MHz, on the receive FIFO's fill test (9 logic
   steps). Seeds 1, 3 and 4, the committed seed among them, were still in
   router1 after 8,000 s or more and were stopped. The 12-input image of
   the same RTL meets every clock on seeds 1 and 2. The next changes are a
   reset copy per block of `bridge_protocol` and a fill flag registered a
   cycle ahead in the receive FIFO; neither was made, because no routed run
   of it could finish in the session. Attempts 7 (seeds 3 and 4, every clock
   met) and 8 (seeds 2 and 3) route earlier RTL; attempt 8's misses were
   fixed as RI-9 and RI-10 (`runs/pnr/floorplan_attempt7.md` to
   `floorplan_attempt9.md`). Router1 times vary from 1,347 s to more than
   8,000 s between seeds of one netlist. A few cells that sample the other
   partition end one to five columns outside their half, so the region
   check of `make pnr` fails on most seeds. The edge units have no region
   (design review RI-11).
2. **Solver partition misses 120 MHz out of context and its size.** Three
   well-founded attempts are recorded (`runs/ooc/solver_partition.md`): the
   first build (30,259 cells, 95.45 MHz), the rebuild with one split unit,
   tables in block RAM and a registered issue stage (21,638 cells, 105.1 to
   109.5 MHz), and attempt 3 without a schedule change (selects built from
   the slice muxes, one subtraction at the value register instead of 32
   per-slot adders, rounding moved out of the test rows, registered value
   readback and tick sums). The best figures are 17,450 cells (17,595 at
   `NIN = 12`), 82% of its band of `flow/floorplan.tsv` against 70%, and
   113.48 to 118.96 MHz (`NIN = 8`, 107.48 to 115.04 at `NIN = 12`) against
   120, limited by paths that are 63% to 75% routing (index into the value
   register, decision into the column). Further cuts (shared test rows, no
   slot copies, fewer write-back units, narrower accumulators) would add a
   cycle to every pass or narrow a function, so none was made. Attempt 3's
   partition was routed in the whole image in attempts 6 to 9, where it
   shows on no worst path of any finished seed.
   Its select cells rely on `SYNTHESIS` stand-ins of LUT4, PFUMX and L6MUX21
   in `solver_pkg.sv`; the four-state Icarus run passed with them (587,269
   control samples without X or Z at b60291c, planted reset fault caught).
3. **Logic use above the estimate.** With attempt 3's partition the image
   packs into 59,314 of 83,640 logic cells (70.9%, pack stage of CI 70bc02e) against
   the 45,000-LUT estimate, mostly in the two partitions (about 17,100 each
   against 10,000), gate capture (about 8,300
   against 5,000) and analog output (about 4,200 against 2,500). Gate
   capture and analog output were not reduced, because no routed run has
   yet shown them on a critical or congested path. The estimates are not a
   limit, and the design was neither padded nor cut.
4. **Dense circuit non-convergence grew.** On the revised schedule a split
   pass costs `22 + k` cycles, so the dense circuit has 507 and 567
   non-converged steps in 100,000 (10 and 40 on the first schedule at 40
   columns), each a second decision with a split late in the window. With a
   full mask of 44 columns no split can be applied at all (first decision
   53, earliest split pass end 86). The acceptance circuits are unaffected
   (first decision 36). Shortening the split overhead would add logic depth
   on paths that already miss timing.
5. **Split residual (RS-3).** A split whose rounded sources equal the
   streamed ones ends the loop as converged although the group may fail its
   consistency test, and one split can leave up to 1.4 ticks' worth of test
   value (design review, RS-3). Not changed in this revision.
6. **`capture_lap` seed 1 only.** It passed at b60291c, the landed RTL
   (`runs/tb/capture_lap_pins.md`, 1,049,004 steps with the ring wrapped,
   5,220 s), and runs alone outside the full list because it takes about
   1.5 hours; only seed 1 and no drifting clocks were run.
7. **Readback rate.** 32 MB/s read back at the same time as 32 MB/s
   captured is shown at the pins at the capture rate (the test reads as
   records complete, 32.0 MB/s over 100 ms); the link's own maximum was not
   measured at the pins. In the bridge bench a 32-record request
   takes 27.7 us from preamble to the end of the answer, about 37 MB/s with
   no host turnaround, so the specified rate needs a host that answers
   within about 3.4 us.
8. **Planted stage relies on ccache for its time.** Each RTL row's copy
   recompiles only the file its line changes when ccache is present (`.ci/run`
   installs it). Without it the stage builds every copy in full, which was
   not run and would exceed the CI budget.
9. **Unit benches outside CI.** The unit benches in `rtl/*/tb` run by hand.
   One run of each, one after another on four cores, took 3,306 s in all
   (sdram 339 s, capture 1,123 s, flash 277 s, encoder 136 s, events 436 s,
   gate 238 s, eth 100 s, MAC 21 s, common 476 s, solver 160 s), more than
   the CI budget (`runs/ci/planted_faults.md`). The gate bench had been
   deadlocking since a change of `domain_reset` until its wiring was fixed
   (`runs/tb/gate_unit_bench.md`). The capture bench's `reset_eth` failed unseen from
   f6d27f5 until its test was corrected in 8ee8886
   (`runs/tb/unit_benches.md`). At 4f89b88 every unit bench passes.
10. **Crossing delays tabled on some seeds only.** Attempts 4 and 5 give
    the routed delay of every pair of clocks on seeds 1 and 2 (attempt 4)
    and 1 and 3 (attempt 5b), at most 5.28 ns, each below its receiving
    period. nextpnr reports hold only as
    violations (none), so no hold slack figure exists.
11. **Device restart in epoch 1.** After a core reset EPOCH is 1 again, so a
    host whose last session was in epoch 1 gets SESSION and cannot tell a
    restart from another host taking the device. The protocol chapter needs
    a rule (for example an epoch that is not 1 after a core reset).
12. **SOFT_RESET[3] over the link locks the host out.** Writing it holds the
    eth domain and the bridge in reset until a core reset
    (`eth_soft_reset_lockout` records this).
13. **Reset sweeps.** The sweeps cover the gate, dac, rx, eth and sdram
    domains at every offset of their crossings' transfers, and the
    core-to-gate and core-to-dac settings crossings
    (`runs/tb/reset_sweeps.md`). A SOFT_RESET cannot land inside a settings
    transfer or a readback request from the pins, so those sweeps reset the
    receiving side with PLL B (gate, dac and sdram together) and the core
    side with PLL A (every domain). An access in the first core cycle after
    a gate, dac or sdram reset cannot be placed from the pins (the next
    transfer lands about 25 cycles later).
14. **Event codes.** 0x05 (overrun) is produced only through a testbench
    hook that hides one `step_done` from the scheduler, because no pin
    stimulus can cause an overrun. A short in the shortened first window after a gate
    reset trips the line but is neither counted nor modelled, because no
    step takes an incomplete frame (gate capture chapter). A 0x0D entry
    carries the number of the step after the one that clamped, because the
    scaling ends after the next step has started.
15. **Shoot-through drains the link too little.** A modelled short of a
    pv_npc leg drops the DC link by 0.05 to 0.77 V where the reference drops
    17 to 20 V, because the coefficients of the link capacitor rows are
    clipped (`runs/accuracy/shoot_through.md`).
16. **Four-state run judges control outputs only.** The DAC and RGMII data
    are X in Icarus because the solver reads its memories before anything
    writes them, and DAC_SAT_COUNT reads as X for the same reason.
17. **Netlist smoke test.** It runs in Verilator (two-state), because Icarus
    did not finish elaborating the netlist, compares with the RTL rather
    than the model, on 200 steps of boost only, and last ran
    at b60291c (`runs/tb/fourstate_netlist.md`).
18. **TRIGGER and FLASH requests.** The bridge answers both NOT_BUILT; the
    field update works through the FLASH registers.
19. **Message model cut down.** The full message-model size did not finish
    in 600 s; it runs as three sizes that cover every pair.
20. **Golden image.** The flash image uses the routed primary image as its
    golden image, and the device's own fallback cannot be simulated.
21. **Initial conditions.** A state cannot be loaded, so the compiler accepts
    only `ic=0`.
22. **Assumed figures.** The SDRAM part (tRCD and tRP now take three cycles,
    because two undercut 20 ns with a 50 ppm fast oscillator), the flash
    timing, the DAC's behaviour on a cut frame and the PHY's MDC limit are
    assumed and marked in their chapters.
23. **Planted-fault table history.** The first five rows, and F011 to
    F013, were drawn and run once before the table was committed.
24. **12 external inputs.** The partition, model and compiler run at 12
    inputs, and the whole 12-input image of the landed RTL meets every
    clock on seeds 1 and 2 of attempt 9. The testbench, CI and the
    bitstream targets build the 8-input image.
25. **Paths between units left unregistered.** `frame_counts` and
    `frame_group` between the frame buffer and the partitions (the solver
    schedule has no spare cycle), the partitions' `state_bcast`, which is
    zeroed in cycle 0 from `step_clear` and feeds the analog output and the
    machine unit, the bus's `reg_valid` and responses (a register would add a
    bus cycle). Each partition takes one reset copy for all its reset
    flip-flops, and the loads of a copy were not counted. Registering `state_bcast` needs a partition change.
26. **SDRAM cycle budget across a clock stop.** Both SDRAM models count
    tRCD, tRP, tRAS, tRC, tRFC and tWR in clock edges against the SDRAM
    chapter's cycle column, so planted fault F011 (the precharge counter
    started a cycle ahead) is caught by every top-level line with SDRAM
    traffic (CI 70bc02e) and by `negative_budget` in the unit bench. The
    top-level model judges a pair of commands across a stop of PLL B in ps
    only, because the clock pin and the controller's clock stop at
    different edges, so a budget miss right at a PLL loss is not seen. The
    second SDRAM output register of fcc16ef, reverted because it hid F011
    before this check existed, was not tried again.
27. **Python packages unpinned.** `.ci/run` installs the newest NumPy,
    SciPy and pytest. SciPy 1.17.1 on a new machine made the reference
    refuse a topology until its finite-mode limit moved
    (`runs/accuracy/finite_limit.md`), so a library release can fail CI
    without a change here. The versions of each CI run are in its record.
