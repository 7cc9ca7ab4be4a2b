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
| `make pnr SEEDS="1 2 3 4"` | place and route of the whole image on the real device, seeds side by side |
| `make bitstream flash` | `ecppack` of the routed image and the `ecpmulti` flash image |
| `make -C tb full` | full-length testbench runs |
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
| `tb/` | the top-level Verilator testbench |
| `flow/`, `scripts/` | synthesis, place and route, checks |
| `tests/` | unit tests, test circuits in `tests/cases/`, planted faults |
| `doc/` | the specification |
| `runs/` | run records with their figures |

## Status

Figures name the run record they come from. "CI 1bfcc48" is the fresh-clone
run of `.ci/run` recorded in `runs/ci/clean_clone_1bfcc48.md`, and "CI
e2518ba" the one before it in `runs/ci/clean_clone_e2518ba.md`.

| Item | Figure | Target | Met | Source |
|---|---|---|---|---|
| Pin plan, 115 ports with LOCATE and IO_TYPE | pin check passes | every port placed, one VCCIO per bank | yes | commit 34d171b, CI 1bfcc48 |
| Accuracy, boost, 100 ms at 10 kHz | 0.033% of full scale RMS, worst state | 2% | yes | `runs/accuracy/acceptance_100ms.md` |
| Accuracy, boost in discontinuous conduction | 1.114%, 0 non-converged steps | 2% | yes | same |
| Accuracy, rectifier-inverter drive | 0.089%, 0 non-converged steps | 2% | yes | same |
| Accuracy, PV boost with NPC inverter, power factor 0.9 | 0.164%, 0 non-converged steps | 2% | yes | same |
| RTL against the bit-exact model, short list | 28 of 28 tests, word for word, zero overruns | word for word | yes | CI 1bfcc48 |
| RTL against the bit-exact model, full length | 18 of 18 tests, 100,000 steps per circuit, word for word, zero overruns, no non-converged step | word for word | yes | `runs/tb/full_length.md` |
| Gate-to-DAC latency, every edge | largest 2733.2 ns (drifted clocks), 2716.2 ns otherwise | 3000 ns | yes | `runs/tb/full_length.md` |
| Protocol models | 33 runs as expected, each under 300 s | no error, broken variants fail | yes | `runs/model/protocol_models.md` |
| Gate capture out of context | 213 to 227 MHz gate, 148 to 159 MHz core | 200 and 120 MHz | yes | `runs/ooc/gate_capture.md` |
| Machine unit out of context | 145 to 148 MHz | 120 MHz | yes | same |
| Ethernet MAC and bridge out of context | 176 to 223 MHz | 166 MHz | yes | `runs/ooc/eth.md` |
| SDRAM controller and capture out of context | 148 to 190 MHz | 133 and 120 MHz | yes | `runs/ooc/sdram_capture.md` |
| Flash controller, event log, encoder out of context | 124 to 217 MHz | 120 and 200 MHz | yes | `runs/ooc/misc.md` |
| Solver partition out of context | best 95.45 MHz (run 7), 92.4 and 93.6 MHz on the committed RTL | 120 MHz | no | `runs/ooc/solver_partition.md` |
| Whole image, place and route on the device | routed once on an older netlist with five units as stubs: `clk_core` 50.77 MHz, every other clock met, no hold violation; the current netlist placed only, estimate `clk_core` 42.1 MHz | every clock, hold too, four seeds | no | `runs/pnr/whole_image.md` |
| Logic use after synthesis and packing | 54,194 LUT4 and 9,774 CCU2C, 80,303 of 83,640 logic cells (96%) after packing, 45,050 FF, 50 DP16KD, 104 MULT18X18D | estimate 45,000 LUTs, 112 EBR, 106 multipliers | estimate exceeded | `runs/pnr/whole_image.md` |
| CI wall time, fresh clone | 550 s, 12 of 12 stages | 20 minutes | yes | CI 1bfcc48 |
| Planted faults | 7 caught, 0 missed, 1 equivalent | every fault caught | yes | CI 1bfcc48 |
| Line coverage of the RTL, short list | 81.0% (1243 of 1535 lines) | 90% | no | `runs/tb/full_length.md` |

Units and their state:

| Unit | State |
|---|---|
| Solver partitions A and B | built, word for word with the model, timing not met |
| Gate capture, switch groups, fault injection, trip | built |
| Machine unit | built |
| Encoder emulation | built, not covered by the top-level testbench beyond lint and reset |
| Analog output, 16 DAC serializers | built |
| Step scheduler, register bus, commit state, system registers | built |
| Ethernet MAC, ARP, ICMP, UDP, register bridge | built and in the image, tested in their own unit bench only |
| SDRAM controller, capture and trigger | built and in the image, tested in their own unit benches only |
| Capture readback to Ethernet | not built: the readback engine exists but is not wired between the MAC and the controller |
| Flash controller | built, tested in its own unit bench only |
| Event log | built, six event codes have no producer wired |
| MDIO engine | not built, MDC and MDIO idle |
| Grow each partition to 12 external inputs | not started; the memory layout, register map and schedule leave room for it |


## Known issues

Each missed target, failing test and unbuilt part, with its reason.

1. **Whole image timing not met.** The one routed run (an older netlist with
   five units still stubs, 3 h 8 min of routing) gives `clk_core` 50.77 MHz
   against 90 with every other clock met. The current netlist was placed but
   not routed (router2 did not converge), with `clk_core` estimated at
   42.1 MHz (`runs/pnr/whole_image.md`). The routed image was packed and its flash
   image passes the layout check, but it misses the core clock. Hold had no
   violation; the routed crossing delays and the four-seed sign-off are open. The design
   fills 96% of the logic cells, so placement spreads each partition's lanes and the router
   cannot clear congestion quickly. The cause is in the solver partitions
   (next item). This is the first and second attempt at closure (router1 and
   router2 on the static placer); the target is not relaxed.
2. **Solver partition misses 120 MHz out of context and is about three times
   its LUT estimate.** The best routed figure is 95.45 MHz. The worst paths
   run from the changed-column flags through the lowest-slot pick into the
   branch read addresses, about 80% routing. Most of the area is the split
   units: the specification gives a split five cycles however many groups
   split, so all 16 groups must be able to split at once, which takes 8 split
   units of about 1,000 LUT4 each. A bound on simultaneous splits or cycles
   per split in the pass budget would cut it, and that is a change of the
   specification and the model, not yet made.
3. **Logic use above the estimate.** The design fills 80,303 of 83,640 logic
   cells against the 45,000-LUT estimate, mostly in the two partitions (about
   27,700 each against 10,000), gate capture (about 7,800 against 5,000,
   mostly the crossbar, the bank mux and the two read ports) and analog output
   (about 4,100 against 2,500, two 64-to-1 selection muxes). The estimates
   are not a limit, and the design was neither padded nor cut.
4. **Line coverage 81.0% against 90%.** The top-level testbench does not
   drive Ethernet traffic, flash accesses or capture readback, so the MAC,
   the flash controller and the capture unit are covered at 26% to 78%
   (`runs/tb/full_length.md`).
5. **Icarus four-state run does not compile.** `make -C tb icarus` fails:
   Icarus 13 rejects `'{default: '0}` in `rtl/gate/machine_unit.sv`, an enum
   conditional without a cast in `rtl/solver/solver_registers.sv`, and variable
   indices into multi-dimensional packed arrays in several solver and gate
   files. No four-state result exists.
6. **No netlist smoke test.** The release target calls `make -C tb netlist`,
   which is not written.
7. **Crossing delays not bounded in routed timing.** Every crossing is
   listed and synchronized (clocks and resets chapter), but no routed run has
   bounded the data-path delays of the crossings, and nextpnr reports hold
   only as violations, not as per-clock slack.
8. **Capture readback not wired.** The readback engine exists in
   `rtl/capture`, but the MAC's readback port stays idle, so CAPTURE_READ is
   answered NOT_BUILT and `capture_lap` runs only in the capture unit bench.
9. **Host protocol not tested at the top level.** The `proto_*` tests of the
   protocol chapter and the Ethernet-side DR-1 cases run in the bridge unit
   bench, not in the top-level testbench, which drives the register bus
   directly.
10. **DR-1 sweep incomplete.** `reset_each_domain` places resets at a few
   points per seed (16 seeds run), not at every cycle of a transfer.
11. **Epoch order at an Ethernet reset departs from the protocol chapter.**
    The EPOCH register can step up to 180 core cycles before a held write of
    the old epoch ends. The bridge holds the new epoch back from the Ethernet
    side until that write is done, so no host can observe it, but the RTL
    does not follow the chapter's order.
12. **Message model cut down.** The full message-model size (three rounds, a
    restart and an Ethernet reset in one run) did not finish in 600 s. It
    runs as three sizes that cover every pair, and the combination of all
    three is not checked.
13. **NPC shoot-through rule too broad.** The netlist chapter treats every NPC
    pattern outside its table as a shoot-through, including patterns that
    short nothing (s1 alone). Open-loop PWM never produces them, but a
    controller under test could, and the trip would then be false.
14. **pv_npc models shoot-through on one leg only.** The circuit runs out of
    source slots, so legs b and c drop their shoot-through terms with a
    compiler warning.
15. **Machine speed and rotor fluxes not judged for accuracy.** `hilsim`
    does not trace the speed, and the fluxes are not inductor currents or
    capacitor voltages.
16. **Golden image.** The flash image uses the routed primary image as its
    golden image, and the second multiboot slot is a copy of it, because
    `ecpmulti` requires one. The device's own fallback cannot be simulated.
17. **Initial conditions.** A state cannot be loaded, so the compiler accepts
    only `ic=0`.
18. **Assumed figures.** The SDRAM and flash timing budgets, the DAC's
    behaviour on a cut frame and the 128 Mbit flash are assumed and marked as
    such in their chapters.
19. **Planted-fault table history.** The first five rows were drawn and run
    once before the table was committed.
20. **12 external inputs.** The later change to 12 inputs per partition is
    not built.

