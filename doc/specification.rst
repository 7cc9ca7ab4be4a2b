Specification
=============

The image steps two solver partitions once per microsecond on an LFE5U-85F
(speed grade 8, CABGA381). Gate signals from the controller under test are
sampled at 150 MHz and reduced, for every step, to the number of 150 MHz ticks
that each switch group spent in each gate pattern. Each partition turns those
counts into switch-function sources, multiplies one fixed matrix by its
state, input and source vector, settles diode conduction inside the step, and
hands its outputs to the DACs, the capture memory, the machine unit and the
other partition. A host loads coefficient sets, reads results and captures
over UDP on gigabit Ethernet, and a new set takes effect on a step boundary.

This specification refines the architecture of the HIL simulator image and
the findings of its design review. Departures from the architecture are
recorded in the design review table with their reasons.

.. toctree::
   :maxdepth: 1

   pin_plan
   floorplan
   units
   clocks_resets
   solver
   gate_capture
   solver_rtl
   registers
   protocol
   capture
   events
   analog_out
   flash
   netlist
   files
   compiler
   model
   accuracy
   ethernet
   sdram
   encoder
   interface
   design_review
   test_plan
   testbench
   flow

Step and timebase
-----------------

The gate clock is the timebase. Its window counter runs 150 cycles per step,
and the end of every window closes a frame that carries the counts, a
complete flag, the bank tag of the group tables that counted it and the
groups that saw a shoot-through. The frame crosses to ``clk_core`` through a
ping-pong buffer and a toggle, and its arrival starts the next step. All
clocks come from one oscillator, so a step is 90 core cycles on average, and
the toggle synchronizer makes one step 89, 90 or 91 cycles long. The solver
schedule ends by cycle 88.

The step scheduler works in two modes.

.. list-table::
   :header-rows: 1

   * - Mode
     - Step start
   * - Locked
     - a complete frame starts the step once the running step has reached
       cycle 89. A frame that arrives earlier waits until cycle 89.
   * - Fallback
     - when no complete frame has arrived by cycle 92, the scheduler starts
       the step itself with the counts of the last complete frame, counts a
       missing frame and from then on starts a step every 90 cycles.

An incomplete frame, whose window was cut by a reset of the gate domain, is
never used. Stepping therefore never depends on the gate domain, and the
model and the DACs keep their rate while the gate domain is in reset.

The cycles of this table are counted by the scheduler from its start
decision, which it takes in the cycle in which the frame arrives. The
decision is registered before it leaves the scheduler, so every unit sees
``step_start`` one core cycle later, and that cycle is cycle 0 of the step
schedule below. A cycle ``n`` of the scheduler is therefore cycle ``n - 1``
of the units. The step scheduler section of the units chapter lists the
registered outputs and their timing.

After a reset of the gate domain the windows must return in phase with the
running steps. A frame that arrived in the middle of a step would either cut
the step short or wait for most of a step, which adds up to 878 ns to the
gate-to-DAC bound of the Latency section and takes it past 3000 ns. The scheduler
therefore toggles ``step_marker`` at cycle 0 of every step, and after its
reset the gate domain waits for the first marker edge and starts a shortened
first window, marked incomplete, whose length puts the next complete frame
at cycle 89 or 90 of a fallback step. The scheduler then returns to the
locked mode without a lost or shortened step. The gate capture chapter
derives the length from the real pipeline.

Step schedule
-------------

.. list-table::
   :header-rows: 1

   * - Core cycle
     - Work
   * - 0
     - frame, inputs, coupling and bank latched
   * - 2 on
     - full pass, only the columns of the bank's column mask, each no
       earlier than its value is ready
   * - ``max(L + 8, 36)``
     - first decision, ``L`` the issue cycle of the last column
   * - to 84
     - correction passes while they fit
   * - 81 to 88
     - write-back, outputs and coupling latched, ``step_done`` at 88

A correction pass of ``n`` changed source columns after a decision at cycle
``d`` ends at ``d + n + 8``, or at ``d + n + k + 22`` when ``k`` groups split,
and is issued only if that is at most 84. The same figures hold with 8 and
with 12 external inputs. The exact rules are in the solver step chapter.

Latency
-------

The table gives the bound on the gate-to-DAC latency of the built pipeline.
It holds at every phase of the gate, core and DAC clocks, because the two
phase waits, at the frame toggle into ``clk_core`` and at the DAC toggle into
``clk_dac``, are each taken as one full period of the receiving clock. The
gate capture and analog output chapters give the registers behind each row.

.. list-table::
   :header-rows: 1

   * - Stage, worst case from gate pin to DAC update edge
     - Clock periods
     - ns
   * - level translator (assumed)
     -
     - 10.0
   * - edge just after the last sampling edge of a window, waiting for the
       I/O register to sample the last tick of the next window
     - 150 gate
     - 1000.0
   * - two synchronizer flops, gate forces, crossbar in two steps and the
       pattern register next to the tally
     - 6 gate
     - 40.0
   * - run-length flush, copy into the ping-pong buffer, header and frame
       toggle
     - 24 gate
     - 160.0
   * - frame toggle into ``clk_core``, with the phase wait, the second
       synchronizer flop and ``frame_valid``
     - 3 core
     - 33.3
   * - start decision to ``step_start`` at the units
     - 1 core
     - 11.1
   * - solver step, cycles 0 to 88 with ``step_done`` in cycle 88
     - 89 core
     - 988.9
   * - ``outputs_done`` registered in the scheduler
     - 1 core
     - 11.1
   * - output selection and scaling of 16 channels, DAC toggle
     - 11 core
     - 122.2
   * - DAC toggle into ``clk_dac``, with the phase wait and the second
       synchronizer flop
     - 2 DAC
     - 40.0
   * - code load into the shift registers, ``dac_sync_n`` low
     - 1 DAC
     - 20.0
   * - 16 bits and the I/O register, to the ``dac_sync_n`` rising edge at
       the pin (assumed 16-bit DAC)
     - 17 DAC
     - 340.0
   * - total, against 3000
     -
     - 2776.7

At the pins, without the level translator, the bound is 2766.7 ns. In the
locked mode frames arrive 89 to 91 core cycles apart, never before the
scheduler's cycle 89, so no frame waits for a start and the table has no row
for it. The architecture budgeted 2638 ns. The built frame copy walks the 16
groups of the buffer and takes 24 gate cycles instead of two, the crossbar
and the pattern register add three gate cycles, the start and completion
registers of the scheduler add two core cycles, and the output path is
shorter than budgeted. A DAC with a 24-bit frame would add eight DAC cycles
(160 ns). The output rows are end-of-step values, so the DACs show
``x(k+1)`` of the step that used the newest frame.

The acceptance figure is the per-edge latency measured in the Verilator runs.
The largest measured over the full list is 2756.7 ns at the pins (run
record *Full list at the pins on 6de1b8f*), below the bound and below 3000 ns.
