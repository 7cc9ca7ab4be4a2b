Bit-exact model
===============

The bit-exact model is a C++17 library that computes every word the image
computes: the solver step of both partitions, the gate frame, the machine
unit, the DAC codes and the registers. It has no clock. One call to
``step()`` is one solver step, and a register access takes effect when it is
made. The Verilator testbench links the library and compares the RTL with it
word for word, and the accuracy runs use it through ``hilsim``.

The arithmetic is the one of the solver chapter and the register map, and
the model adds no rule of its own. Where those chapters leave a choice open,
the model takes the reading listed under `Readings the model fixes`_, and
the RTL must take the same one.

Building
--------

You build the library, ``hilsim`` and the unit tests with::

   make -C model

The products are placed in ``build/model/`` unless you set ``BUILD_DIR``
(``make -C model BUILD_DIR=/tmp/m``). Everything is compiled by ``g++ -O2
-std=c++17 -fPIC``. Do not add ``-march=native``, because gcc 12 miscompiles
under it on the project machines.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``all`` (default)
     - ``libhilmodel.a``, ``hilsim`` and ``model_tests``
   * - ``test``
     - runs the unit tests, the planted runner failure and the ``hilsim``
       checks
   * - ``mutants``
     - builds copies of the model with planted faults and runs the unit tests
       on each, about 80 s
   * - ``check``
     - ``test`` and ``mutants``
   * - ``ready``
     - the ``hilsim`` checks, then writes ``build/model/READY``
   * - ``flags``
     - prints the include and link flags for a testbench

A testbench includes ``model/hil_model.h`` and links
``build/model/libhilmodel.a``. With Verilator that is::

   verilator --cc --exe ... -CFLAGS -I$(pwd)/model \
       -LDFLAGS $(pwd)/build/model/libhilmodel.a

Running hilsim
--------------

.. code-block:: text

   hilsim --image X.img --stim X.stim --steps N [--inputs 8|12]
          [--trace out.csv] [--every K] [--summary]

``hilsim`` loads the coefficient image, reads the gate stimulus, runs ``N``
steps and writes the trace and the summary. Progress goes to standard error,
the summary to standard output. A file that cannot be read, a line that does
not parse, a register write that the image makes and the model refuses, or a
trace that cannot be written ends the run with exit status 1, and a bad
option with status 2.

.. list-table::
   :header-rows: 1

   * - Option
     - Meaning
   * - ``--image``
     - coefficient image, format of the file formats chapter
   * - ``--stim``
     - gate stimulus, window ``k`` feeds step ``k``
   * - ``--steps``
     - number of steps
   * - ``--inputs``
     - external inputs per partition, 8 (default) or 12
   * - ``--trace``
     - CSV trace, one line per traced step
   * - ``--every``
     - trace steps ``0, K, 2K, ...`` only
   * - ``--summary``
     - print the counters after the run

The trace has a header line and 78 columns of raw words in decimal:

.. list-table::
   :header-rows: 1

   * - Columns
     - Contents
   * - ``step``
     - step number from 0
   * - ``A.x0`` to ``A.x15``, ``A.y0`` to ``A.y11``
     - states after write-back (32 bits) and output rows (18 bits) of A
   * - ``B.x0`` to ``B.x15``, ``B.y0`` to ``B.y11``
     - the same for B
   * - ``dac0`` to ``dac15``
     - DAC codes computed from the step's results
   * - ``A.passes``, ``B.passes``
     - correction passes issued in the step
   * - ``A.converged``, ``B.converged``
     - 1 when the step's last decision changed no column
   * - ``speed``
     - MACHINE_SPEED after the step, the 32-bit speed state

The summary gives one ``name value`` pair a line:

.. list-table::
   :header-rows: 1

   * - Name
     - Meaning
   * - ``steps``, ``active_bank``
     - steps run and the bank active at the end
   * - ``tag_errors``
     - frames whose tag was neither the active nor the pending bank
   * - ``overruns``, ``missing_frames``, ``shoot_through_frames``,
       ``dac_clamped``
     - system counters as read from the registers
   * - ``A.nonconv``, ``A.saturated``, ``A.passes``
     - partition counters as read from the registers, then B
   * - ``A.worst_passes``
     - most correction passes in one step, then B
   * - ``A.first_cycle``
     - latest first decision of a step, set by the column mask, then B
   * - ``A.worst_cycle``
     - latest pass end, the largest cycle at which the last decision of a
       step completed, then B
   * - ``A.unresolved``
     - steps whose last decision was left unresolved, then B

Initial bank
------------

After reset bank 0 is active and nothing is pending, as in the RTL, so a
write to bank 0 of a banked table is refused. The first coefficient set is
therefore loaded like every later one:

#. Load the image into bank 1 (``load_image(path, 1)``).
#. Write 1 to COMMIT. A commit is now pending.
#. Build the first frame with ``frame_bank()``, which is 1 while the commit
   is pending, and step it. The step swaps to bank 1 before it latches
   anything, so step 0 already runs on the loaded set.

``hilsim`` does exactly this, and the testbench must drive the RTL the same
way, so that step 0 of both runs on bank 1.

Programming interface
---------------------

.. list-table::
   :header-rows: 1

   * - Call
     - Effect
   * - ``Model(num_inputs)``
     - reset state, 8 or 12 external inputs, otherwise throws
   * - ``write(address, data)``
     - register write, returns ``kOk`` or ``kError``
   * - ``read(address, data)``
     - register read, returns ``kOk`` or ``kError`` with ``data`` 0
   * - ``load_image(path, bank)``
     - applies the image's writes in file order, banked addresses retargeted
       to ``bank``, throws on the first bad line or refused write
   * - ``build_frame(levels, bank_tag)``
     - counts 150 ticks of pin levels through the forces and the crossbar
       and shoot-through masks of ``bank_tag``
   * - ``step(frame)``
     - one solver step, see below
   * - ``active_bank()``, ``commit_pending()``, ``pending_bank()``
     - bank state
   * - ``frame_bank()``
     - the tag the gate domain puts on its next frame
   * - ``tag_error_count()``
     - frames whose tag named neither the active nor a pending bank
   * - ``step_count()``
     - steps run

``step(frame)`` does the following in order:

#. If the frame is complete, a pending commit whose bank equals the tag
   swaps the banks of both partitions, the gate tables and the machine unit,
   and a tag that is not the active bank otherwise counts a tag error and
   is used with the active bank. A frame with shoot-through groups counts in
   SHOOT_THROUGH_COUNT and latches TRIP_STATUS if it is clear.
#. If the frame is incomplete, the previous complete frame's counts are used
   and MISSING_FRAME_COUNT is incremented. Its tag is ignored.
#. A pending clear of CONTROL[0] zeroes the states and fractions.
#. Both partitions latch their broadcast values and external inputs, with
   coupling values and machine outputs from the previous step, and then run
   the full pass, the decisions and the correction passes, and write back.
#. The machine unit steps from the values latched in 4.
#. The DAC codes are computed from the new output rows and states.

``StepResult`` carries, for each partition, the states, output rows, final
test rows, fractions, the number of correction passes, the cycles at which
the first and the last decision completed, the converged, unresolved and
saturated flags, and also the DAC codes, the four machine outputs and the
active bank.

The arithmetic helpers (``rnd``, ``sat``, ``broadcast``,
``destination_ticks``, ``interpolate``, ``dac_code``, ``consistent`` and
``decide``) and the schedule helpers (``issued_columns``, ``column_ready``,
``last_issue``, ``first_decision``, ``pass_end`` and ``unresolved``) are
public so that the unit tests can check each rule alone.

Schedule
--------

The model follows the pass schedule of the solver step chapter, version 1.
Every figure of it is a named constant in ``model/hil_model.h`` and is used
only by the schedule helpers in ``model/arith.cpp``, so a new version of the
schedule changes those two places and the unit tests that check its figures
(``schedule figures``, ``pass end`` and the budget cases). ``hilsim``
prints the version it implements when it loads an image.

The full pass issues only the columns whose COLUMN_MASK bit is set, and
never column ``16 + i`` for ``i >= NIN``. A correction pass streams only
changed source columns whose bit is set, and only those count as changed
columns. A column with a clear bit adds nothing to any row, whatever its
coefficients hold.

The model evaluates every decision in three steps. If the shortest pass
that could follow it (one changed column) would end after cycle 84, the
decision is unresolved: every group keeps its fraction, stage and remembered
point, nothing is issued, and the step is not converged if an enabled group
with diode-decided ticks was inconsistent. Otherwise, a decision that changes
no column ends the step as converged. A decision whose pass would end after
cycle 84 is applied but not issued, its fractions are the next step's first
guess, and the step is not converged.

Readings the model fixes
------------------------

These cases are not settled by the solver chapter or the register map. The
model takes the reading below, and the RTL must match it.

.. list-table::
   :header-rows: 1

   * - Case
     - Model
   * - Banked write while a commit is pending
     - ERROR, nothing written. The RTL holds such a write until the swap, so
       the testbench must give it to the model only when the RTL answers.
   * - COMMIT write while a commit is pending
     - nothing changes, status OK
   * - COMMIT read [2] with nothing pending
     - 0
   * - Image loaded into bank 1
     - bit 16 is set on units 1, 2, 3 and 5 only, because the analog output
       unit has no banked table. A banked address with bit 16 already set
       is refused.
   * - Conduction test row 12 to 15
     - the group takes no part in the decision
   * - Slot signal select 28 to 62, external input kind 3 or an index past
       the end, DAC select 12 to 15 or 28 to 31
     - the value is 0
   * - Slot or input select of inputs 8 to 11 with 8 inputs
     - the value is 0
   * - CONTROL[1]
     - clears the overrun, missing frame, shoot-through and DAC_SAT_COUNT
       counters at once, and NONCONV_COUNT, SAT_COUNT and PASS_COUNT of both
       partitions at the start of the next step, before that step counts. The
       step counter and the model's tag error count are kept.
   * - COLUMN_MASK after reset
     - 0 in both banks, so a set whose mask is not written issues no column
       and its steps only add the identity term
   * - CONTROL[0]
     - the machine speed is not a partition state and is kept
   * - Step whose last pass does not fit
     - keeps the fractions of that decision as the next step's first guess,
       unless the decision was unresolved
   * - TRIP_STATUS group bits
     - the groups shorted at the first shoot-through tick of the frame, or
       every shorted group when the frame does not say (a frame taken from
       the RTL ports)

Note that an unused source slot whose mask bit is set still counts as a
changed column when its value changes. The compiler clears the bit of every
column without a coefficient, and it also parks every unused slot on the
constant (select 63) with a zero constant.

The stage table's row "stage 1, same sign" cannot be reached through
``step()``. A group in stage 1 sits at the end that the sign of its
remembered test value asked for, and it is inconsistent there only with the
opposite sign. The row is implemented and tested through ``decide()``.

What the model leaves out
-------------------------

The model has no time, so it has no BUSY status, no held bank write and no
clock-domain crossing. It never returns ``kBusy``. The following registers
read as shown and must not be compared with the RTL:

.. list-table::
   :header-rows: 1

   * - Register
     - Model
   * - STATUS
     - ``0xF``, all PLLs locked and steps timed by gate frames
   * - BUSY_COUNT, EPOCH, LATENCY_MAX
     - 0
   * - GATE_LEVEL
     - 0
   * - SOFT_RESET
     - stored and read back, with no effect
   * - units ``0x600000`` to ``0x800000``
     - not mapped, ERROR

The model does not drive the trip or encoder lines, and DAC settings take
effect at the end of the next ``step()`` instead of at the next DAC frame.
The overrun counter stays at zero, because no pass is issued that would end
after cycle 84.

Tests
-----

``make -C model test`` runs the unit tests in ``tests/model/``, whose last
line is ``N passed, N failed``. The coefficient sets are written through
``write()`` and do not depend on the compiler.

.. list-table::
   :header-rows: 1

   * - Test
     - What it shows
   * - round half up, saturate, broadcast clamp, split rounding, dac code
     - each rounding and clamping rule at its edges, including a state at
       ``0x7FFFFFFF`` broadcasting 131071
   * - row rounding, row saturation, source rounding
     - the same rules through the model, test rows saturating without
       counting and output rows counting once a step
   * - saturated state broadcast
     - a state driven to ``0x7FFFFFFF`` reads 131071 in every row of the
       next step
   * - consistency, stage table, interpolate
     - the consistency rule, every row of the stage table with the same-sign
       case, and the interpolation rounding
   * - split 90 gated, 60 off
     - a leg at +1 A with ``f = 256`` and -1 A with ``f = 0`` ends at 30
       diode ticks on each side, not 75, at zero current and cycle 79
   * - group without diode ticks, sign from the full pass
     - a group with ``D = 0`` only follows its sign, taken from the full
       pass alone
   * - schedule figures, pass end
     - the ready cycle of every column kind, the last issue and first
       decision for several masks, pass ends with 0 to 12 splitting groups
       and both edges of the unresolved rule
   * - budget at 40 and 44 columns, budget with interpolation
     - a pass ending at cycle 84 is issued and one ending at 85 is applied
       but not issued, at 40 and at 44 columns, and a split that leaves no
       room for one column is unresolved, with the non-convergence count
   * - many splits
     - 1 to 12 groups splitting in one decision: 6 fit, 7 and 8 are applied
       but not issued, 9 and 12 are unresolved
   * - unresolved decision
     - a third decision at cycle 75 is followed by a one-column pass, one at
       76 leaves the group's fraction unchanged and counts the step
   * - column mask register, in the full pass, in a correction pass
     - both words and their 12-bit upper half, banking, a closed column
       that adds nothing, input columns past ``NIN`` never issued, and a
       closed source column that neither counts nor is streamed
   * - counters clear at the next step
     - CONTROL[1] leaves the partition counters until the next step, which
       then counts alone
   * - commit rule
     - no swap on a tag without a pending commit, swap on the pending bank's
       tag, writes to the active bank refused
   * - gate frame, missing frame
     - crossbar, forces and their precedence, shoot-through mask and trip,
       the previous frame reused
   * - coupling, input count, machine, dac channels
     - coupling one step old, 8 against 12 inputs, the machine unit's
       torque, speed and outputs, DAC selection and the clamp counter
   * - register map, image loader, bad images, stimulus
     - decoding, masks, counters, and refusal of bad files
   * - runner catches failure
     - a wrong expected value is reported as a failure by the runner

``tests/model/check_runner.sh`` runs the test binary with ``--planted`` and
fails unless it reports its one wrong value as ``0 passed, 1 failed``.
``tests/model/check_hilsim.sh`` runs ``hilsim`` for 100,000 steps on the
hand-made buck image ``tests/model/inputs/buck.img`` with a 10 kHz stimulus
that it writes, checks the summary (with the first decision at cycle 36 and
no unresolved step), the trace shape and the settled output voltage, and
checks that seven kinds of bad input are refused.
``tests/model/model_mutants.py`` plants 25 faults, one at a time, in copies
of the model and fails unless the unit tests catch each.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - unit tests
     - 38 passed, 0 failed
   * - planted runner failure
     - reported as 0 passed, 1 failed
   * - ``hilsim`` checks
     - 24 passed, 0 failed
   * - mutants
     - 25 passed, 0 failed

These are the results of ``make -C model test`` and ``make -C model
mutants`` on schedule version 1. The accuracy runs on that schedule are
described in the accuracy chapter. Not run: the model has not been compared
with the RTL of the revised schedule.
