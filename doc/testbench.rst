Top-level testbench
===================

The testbench drives ``hil_core`` in Verilator from its pins and compares it
with the bit-exact model word for word at every solver step. A C++ harness
(``tb/bench.cpp``) owns the clocks, the gate pins, the register bus and the
DAC lines. The wrapper ``tb/tb_top.sv`` instantiates ``hil_core`` and brings a
few internal signals out as probe ports, and ``tb/tests.cpp`` holds the tests
of the test plan. The model is ``model/`` built into the testbench's own
build folder, and the coefficient images and stimuli are compiled from
``tests/cases`` by the model compiler when you build.

Running
-------

You need Verilator 5, Icarus Verilog 13, g++ and Python 3 with the compiler's
packages. Everything is built under ``build/tb/``.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make -C tb lint``
     - Verilator ``-Wall`` on ``tb_top`` and ``icarus_top`` (the RTL is linted
       by its own stage), and the harness compiled with ``-Werror``
   * - ``make -C tb short``
     - the testbench self-checks, then every line of
       ``tests/cases/tb/short.list``. This is what CI runs. The last line is
       ``N passed, N failed`` and any failure gives a non-zero exit. It takes
       about 2 minutes on one core after a 45 s build, and 5 minutes from an
       empty build folder.
   * - ``make -C tb full``
     - ``tests/cases/tb/full.list``, the acceptance circuits for 100 ms and the
       other tests longer and with more seeds, for a release. ``JOBS=2`` runs
       two tests side by side.
   * - ``make -C tb coverage``
     - the short list on a build with ``--coverage-line``, then the covered
       share of the RTL's lines against the 90% target
   * - ``make -C tb icarus``
     - a four-state run of ``hil_core`` in Icarus (``iverilog -g2012``)

The PWM stimuli of the testbench are written by ``tb/make_stimulus.py`` from
``tests/cases/tb/stimuli.list``, and ``tests/cases/tb/remap.set`` holds the
group-table write of the remapped set. A list line is a test name, a step
count and options. ``--seed`` changes the
bus stalls and the moments of the resets, ``--stall`` sets the largest stall
between bus transfers in core cycles, and ``--bad KIND --expect-fail CHECK``
feeds the test a bad input and passes only when the named check catches it.
Each test writes its log to ``build/tb/logs/<list>/``.

You can run one test by hand, for example::

   build/tb/obj/Vtb_top --test accept_boost --steps 5000 \
       --cases build/tb/cases --tb-cases tests/cases/tb

The state storage of ``solver_partition`` is reached through the macro
``TB_STATE_STORAGE`` (``STATE_STORAGE=state`` in the Makefile), so a renamed
storage needs only that setting.

Harness
-------

Clocks
~~~~~~

A time wheel in picoseconds toggles every clock from its own period. The edge
times are computed from the edge count, so no error accumulates, and a
clock can carry a drift in ppm, a phase offset and a slow sinusoidal phase
wander. A stopped clock gives no edges and restarts with a new phase, which
is how a PLL that loses lock is modelled.

.. list-table::
   :header-rows: 1

   * - Clock
     - Rate
     - Phase
     - In ``drifting_clocks``
   * - ``clk_core``
     - 90 MHz
     - 0
     - +50 ppm, 300 ps wander over 37 us
   * - ``clk_gate``
     - 150 MHz
     - 1234 ps
     - +110 ppm, 200 ps wander over 53 us
   * - ``clk_dac``
     - 50 MHz
     - 777 ps
     - -30 ppm, 250 ps wander over 41 us
   * - ``clk_sdram``, ``clk_sdram_ps``
     - 100 MHz
     - 333 ps, 2833 ps
     - +50 ppm
   * - ``clk_eth``
     - 125 MHz
     - 555 ps
     - +50 ppm, 150 ps wander over 29 us
   * - ``clk_rx``
     - 125 MHz
     - 2100 ps
     - +300 ppm, so RXC is 250 ppm from ``clk_eth``

Gate pins
~~~~~~~~~

Stimulus tick ``n`` changes the pins at ``origin + n / 150 MHz``, on the
controller's time base and independent of ``clk_gate``. Tick 0 is put half a
gate cycle ahead of the edge three cycles before a window opens, so that a
stimulus window lands close to a gate window. The I/O register of
``hil_top`` is modelled in C++: at every rising edge of ``clk_gate`` the pin
level just before the edge is sampled and driven onto ``gate_pins`` after the
edge. A pin change at the same picosecond as a clock edge misses that edge.

The two synchronizer flops and the pattern pipeline are not modelled. The
harness watches the window counter (``u_gate.u_window``: ``run``, ``start``,
``last``, ``complete``, ``bank``) and keeps every pin sample in a ring. Tick 0
of a window is the sample taken ``A`` gate cycles before the counter's
``start``, and ``A`` is found by trying 0 to 8 against the counts that the
partitions read until exactly one value fits. It is then fixed for the run,
so any later frame that does not fit fails. The value found is 2 on every run.

Register bus
~~~~~~~~~~~~

The driver holds ``req_valid`` until ``req_ready`` and waits for the single
``rsp_valid``. Before every transfer it waits a random 0 to ``--stall`` core
cycles. A response without a request, or before acceptance, fails. In the
reset tests a background stream of reads of ID, VERSION and every address the
image wrote is checked against the model's register map. An access can be
held back until a domain's reset ends, and then goes out in the first core
cycle after it with the bus kept free.

DAC lines
~~~~~~~~~

The DAC I/O registers are modelled like the gate ones. ``dac_sclk`` is
``clk_dac`` inverted at the pin, so the harness takes each bit at the falling
edge of ``clk_dac`` while ``dac_sync_n`` is low, MSB first. A frame must hold
exactly 16 bits, and all 16 codes are taken at the rising edge of
``dac_sync_n``. A frame belongs to the last step whose ``outputs_done`` came
before its falling ``dac_sync_n``. Every step must get exactly one frame,
except while the dac domain is in reset.

Comparison with the model
-------------------------

The image is loaded into bank 1, COMMIT is written with 1, and the comparison
starts at the first step that uses a frame tagged 1, which is model step 0
(the initial-bank convention of the model chapter). For every step after that
the harness does the following at the next step start:

#. If a complete frame started the step, it builds the model frame from the
   pin samples of the window that the RTL counted, with the bank tag of the
   RTL frame, and checks that the counts that both partitions read through
   ``frame_group``/``frame_counts`` equal the model's. A fallback step gets
   an incomplete frame, and the counts read must be those of the last
   complete frame.
#. It steps the model and compares all 16 states of both partitions
   (32 bits, from the state storage), the 12 output rows and the 16
   broadcast values (``b(x)``, with the clamp of a saturated state).
#. When the step's DAC frame arrives, it compares the 16 codes.

The first difference stops the test with the step, the partition, the word,
the expected and the got value. A model tag error also fails.

The harness checks the schedule from the step starts. A frame that arrives at
cycle 89 or later must start the step in the same cycle, an earlier one at
cycle 89. A fallback step starts at cycle 92 after a frame-timed step and at
cycle 90 after a fallback step. No step is shorter than 89 or longer than 92
cycles, and both partitions signal ``step_done`` by cycle 88. Every window
the gate domain closes must arrive as one frame with its complete flag and
bank, except windows caught in a gate reset, and a complete frame that
arrives before the previous one was used is a lost frame.

At the end of a test the counters are read inside cycles 20 to 80 of a step,
where the partition and DAC counters of the previous step are final.

.. list-table::
   :header-rows: 1

   * - Register
     - Expected
   * - OVERRUN_COUNT
     - 0
   * - MISSING_FRAME_COUNT
     - the number of fallback steps seen since reset, and the model's count
       equals the fallback steps compared
   * - STEP_LO
     - the number of step starts seen since reset
   * - NONCONV_COUNT, SAT_COUNT, PASS_COUNT of A and B
     - the model's, and the figures are printed
   * - DAC_SAT_COUNT
     - the model's

Latency
-------

Every change of a gate pin is an edge. The harness notes its time at the pin
and the index of the first gate clock edge that samples it. The edge belongs
to the window whose samples contain that index, and its latency is the time
from the pin change to the rising ``dac_sync_n`` of the DAC frame of the step
that used that window. Any edge above 3000 ns fails the test. Edges in
windows that no step used (a window cut by a gate reset, or before the first
compared step) are counted and printed but not measured. Each run prints the
count, the minimum, the mean, the maximum and a histogram in 250 ns bins.

An edge sampled in the last tick of a window gives the minimum of about
1710 ns, and one in the first tick waits 149 ticks longer, about 2705 ns.
That maximum exceeds the 2638 ns of the latency table by about 70 ns and
stays within the 3000 ns bound. The run also prints the time from the last
tick of the window counter to the frame's arrival in the core domain, which
is up to 203 ns against the 46 ns of the table's two rows for the frame
close and the frame toggle.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Test
     - What it does
     - What it checks beyond the comparison
     - Bad input in the short list
   * - ``accept_boost``, ``accept_boost_dcm``, ``accept_drive``,
       ``accept_pv_npc``
     - the compiled circuit and its own stimulus
     - counters, latency, non-convergence printed
     - one model coefficient changed
   * - ``full_capacity``
     - the ``dense`` circuit with stalls of up to 24 cycles and background
       reads
     - zero overruns
     - one window dropped from the harness's record
   * - ``latency``
     - ``boost`` with a 148 kHz PWM whose edges fall on every tick of the
       window
     - every edge below 3000 ns
     - a bound of 2000 ns
   * - ``saturation``
     - the ``saturation`` circuit
     - a state at ``0x7FFFFFFF`` broadcasts 131071, SAT_COUNT above zero
     - 131072 expected
   * - ``commit_remap``
     - ``boost`` on ``two_gates``, then bank 0 with group 0 moved to gate 1
       and a commit in mid-run
     - exactly one swap, both sets word for word
     - the model keeps the old group table
   * - ``reset_each_domain``
     - resets of gate, dac, sdram, eth and rx through SOFT_RESET, rx alone
       by stopping RXC, PLL B and PLL C lock losses, each in mid-traffic,
       then PLL A
     - an access in the first cycle after each reset answered correctly
       and taking effect (trip levels, EPOCH once per eth reset), no access
       answered entirely inside its domain's reset, no phantom response, no
       lost step, the core-reset read accepted in the first cycle after it
     - a step limit of 91 cycles
   * - ``commit_gate_reset``
     - commit to bank 0 and a bank write with the gate domain in reset
     - BUSY after 180 cycles, stepping goes on, BUSY_COUNT, the commit
       completes after the reset
     - BUSY expected by 170 cycles
   * - ``gate_reset_realign``
     - gate reset of 20 us
     - fallback steps of 90 cycles, first complete frame at cycle 89 or 90,
       no step cut short, locked mode afterwards
     - cycle 88 expected
   * - ``gate_reset_bank``
     - gate reset with bank 0 half written, then a gate reset with a commit
       pending
     - bank 0 never goes live, the pending commit completes, COMMIT as the
       model reads it
     - every frame given to the model with tag 0
   * - ``drifting_clocks``
     - clocks of the table above
     - no fallback step
     - the gate clock 2% fast

The short list also holds a run with a missing image, which must fail as a
setup error. ``tb/selftest.sh`` runs first and checks the checkers: the runner
must fail an unknown test, a negative run caught by the wrong check and a
missing binary, the coverage summary must fail 50% against 90%, and the lint
must catch a planted width mismatch.

Four-state run
--------------

``tb/icarus_top.sv`` runs ``hil_core`` with all clocks for 30 us after the core
reset, makes one read and one write, and checks at every core, gate and DAC
clock edge that ``trip_out``, ``dac_sync_n``, ``dac_sdi``, ``enc_a``,
``enc_b``, ``enc_z``, ``rsp_valid`` and ``req_ready`` are neither X nor Z.

Icarus 13 cannot compile the RTL yet, so the run has not been made. The
constructs it refuses are listed below. The first is a parse error that stops
the compile, and the others were found by compiling a copy with that line
changed.

.. list-table::
   :header-rows: 1

   * - Place
     - Construct
   * - ``rtl/gate/machine_unit.sv`` 127 to 130
     - assignment pattern ``'{default: '0}``, syntax error
   * - ``rtl/solver/solver_registers.sv`` 102
     - ``cond ? SLOT_CONST : SLOT`` into an enum variable, "requires an
       explicit cast"
   * - ``rtl/solver/solver_source.sv`` 89, 91, 114,
       ``rtl/solver/solver_decision.sv`` 41 to 43,
       ``rtl/solver/solver_partition.sv`` 472,
       ``rtl/gate/gate_regs.sv`` 76, 77, 79, 123,
       ``rtl/gate/gate_patterns.sv`` 57, 59,
       ``rtl/gate/gate_tally.sv`` 103, 134
     - a variable index into a multi-dimensional packed array inside a
       procedural block (``row[pattern][1:0]``), "Array index expressions
       must be constant here"

Results
-------

The short list and the coverage run were made on commit ``11366db`` and the
full list on ``ba8d9c8``, each with the uncommitted RTL, model, compiler and
testbench of the working tree at the time.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make -C tb lint``
     - clean
   * - ``make -C tb short``
     - 25 passed, 3 failed, 2 min 21 s with lint and build
   * - ``make -C tb full JOBS=2``
     - 12 passed, 6 failed, 17 min
   * - ``make -C tb coverage``
     - 768 of 817 RTL lines, 94.0%, against 90%
   * - ``make -C tb icarus``
     - fails, the RTL does not compile in Icarus

Every acceptance circuit, ``full_capacity``, ``latency``, ``saturation``,
``commit_remap``, ``commit_gate_reset``, ``gate_reset_realign`` and
``drifting_clocks`` match the model word for word with zero overruns, in the
short list and over 100,000 steps in the full list, and every bad input is
caught by its check. No step of the four acceptance circuits ran out of
correction cycles. The largest latency of any run is 2714.5 ns (the full
``drifting_clocks`` run) over 29,616 edges of the full ``latency`` run and
the edges of every other run.

The failures are the RTL's and stay in the lists:

.. list-table::
   :header-rows: 1

   * - Test
     - Failure
   * - ``reset_each_domain``, every seed
     - a TRIP_CONTROL write made while PLL B is unlocked is accepted and
       answered while the gate domain is in reset. With other seeds a
       background read of a gate or analog output register during that
       domain's soft reset is answered too. The interface chapter says such a
       request waits until the reset and its handshake have ended. The
       written level does reach ``trip_out`` after the reset, so nothing is
       lost, and either the RTL or that sentence must change. Note that a
       request that waits while SOFT_RESET holds its domain would block the
       only bus master, and with it the write that releases the reset.
   * - ``reset_each_domain``, full list seed 5
     - once, a DAC frame with one bit was cut short by the reset of the
       dac domain after PLL B lost lock, so a DAC would take a partial code.
       It did not recur after the RTL changed and is not understood yet.
   * - ``gate_reset_bank``
     - COMMIT reads 5 after the first commit has completed, because bit 2
       keeps the old pending bank. The model reads 1, and the model chapter
       fixes bit 2 at 0 with nothing pending.

Not run: the DR-1 case of a reset at every cycle of a transfer (the seeds
place the resets at a few positions only), the eth-side phantom requests of
DR-1 and the replay cases of DR-3, because the UDP bridge is not built, the
smoke test on the synthesized netlist, and the four-state run.
