Solver partition RTL
====================

``solver_partition`` in ``rtl/solver`` computes one partition's step as the
solver step chapter defines it. It streams one column per cycle into 40
lanes, settles the conduction decision with correction passes, and writes
back the states and output rows by cycle 88. Its ports are those of the
units chapter (Solver partition and Register port), with ``clk``, a
synchronous ``rst`` and the parameter ``NIN`` (8 or 12). The array ports are
packed, element ``i`` of ``out_rows`` in bits ``18i+17:18i``. The sources are
listed in compile order in ``rtl/solver/files.f``.

The loop runs ahead of the nominal pass schedule of the solver step chapter.
Each decision is resolved against the nominal cycle with the chapter's
formulas, so the passes that are issued are exactly those of the bit-exact
model, while the hardware finishes each of them earlier. The margin this
leaves is derived under `Schedule`_.

Modules
-------

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``solver_partition``
     - step sequence, table reads, external inputs, column pick and value
       root, nominal schedule, states, counters
   * - ``solver_branch``, ``solver_lane_pair``
     - four broadcast branches of five lane pairs, each pair with its
       coefficient memory, two multipliers and two accumulators
   * - ``solver_row_round``
     - ``sat(rnd(acc, 14 + r), 18)`` for the 12 test rows and the output rows
   * - ``solver_source``
     - frame reads, destination ticks, the 8 source multipliers, streamed
       values and the candidate values at both end points
   * - ``solver_decision``, ``solver_split``
     - group and slot decisions, 8 split units shared by pairs of groups
   * - ``solver_writeback``
     - two state units and two output units
   * - ``solver_registers``
     - register port, banked tables in distributed memory
   * - ``solver_pkg``
     - constants of the schedule

Lanes and coefficient memories
------------------------------

Lane ``i`` computes row ``i``. Lanes ``2p`` and ``2p + 1`` share one block
RAM that Yosys infers as a DP16KD in its 512 x 36 mode. The address is
``{2'b00, bank, column}``, so each memory holds both banks and uses 128 of its
512 words. The low half of the word belongs to the even lane. A register
write of COEF writes one 18-bit half through the byte enables of the write
port, and the lanes read through the other port, so host writes never wait.
The memory carries ``no_rw_check``, because the host only writes the bank
that no step reads.

Each lane has one MULT18X18D fed by a fabric operand register and the
registered memory output, a product register and a 48-bit accumulator of
CCU2C cells. The accumulator is cleared through the flip-flop reset in the
cycle before the first product of a step arrives.

Column pipeline
---------------

A column leaves the root as a read address and a value in the same cycle.
The read address goes straight into the branch registers, the value into
the value root. Stage numbers count from the value root.

.. list-table::
   :header-rows: 1

   * - Stage
     - Register
     - Where
   * - 0
     - value root, branch read address
     - center, branches
   * - 1
     - branch value, memory read
     - branches, block RAMs
   * - 2
     - operand, coefficient
     - lane pairs
   * - 3
     - product
     - lane pairs
   * - 4
     - accumulator
     - lane pairs
   * - 5
     - rounded test value and its comparison with the hysteresis
     - test rows
   * - 6
     - decision and change flags of every slot
     - center

The chapter's cycle table counts 6 stages from issue to the last
accumulation and 8 to the decision. This pipeline needs 4 and 6, so its
first decision is registered at cycle ``NCOL + 6``, two cycles ahead of the
nominal ``NCOL + 8``.

The branches are kept as separate hierarchy (``keep_hierarchy``), and so are
the lane pairs, because their registers have the same inputs and would
otherwise be merged into one. Read the sources with ``read_slang
--best-effort-hierarchy`` so that the attribute survives elaboration. With a
plain ``read_slang`` the broadcast registers are merged.

Step sequence
-------------

Cycle 0 is the cycle in which ``step_start`` is high.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - bank, clear, coupling and machine values sampled
   * - 0 to 39
     - one entry of each banked table read per cycle into working registers
   * - 1 to 12
     - external inputs selected, stored at cycles 3 to 14
   * - 3 to 18
     - frame counts of each slot's group, destination ticks summed
   * - 19 to 34
     - frame counts of groups 0 to 15, diode-decided ticks
   * - 14 to 29
     - signal, first fraction and tick difference of slot ``k`` loaded at
       cycle ``14 + k``
   * - 16 to 34
     - source multipliers: four products per slot, slot ``k`` from cycle
       ``16 + k`` and slot ``k + 8`` from ``24 + k``
   * - 1 to ``NCOL``
     - full pass, column ``k`` at the value root in cycle ``k + 1``
   * - ``NCOL + 6``
     - first decision registered
   * - then
     - correction passes
   * - 76 to 83
     - write-back picks the accumulators
   * - 88
     - ``step_done``, ``nonconv``, ``saturated``, ``passes``

A register read of a banked table or INPUT_VALUE waits while the step reads
its tables (cycles 0 to 40), and a write of INPUT_VALUE waits until the
inputs are taken (cycle 13), so the step sees the values of cycle 0. A
COEF read waits for a cycle in which no column uses the memories' read
port.

Sources
-------

The frame buffer is read twice, once for each slot's group and once for
every group. For a slot, two masked sums of the 16 counts give ``TP`` and
``TN`` of its destination. For a group, an OR over its patterns gives
whether it has diode-decided ticks. The multiplier of slot ``k`` (and
``k + 8``) then forms, in four consecutive cycles, ``(TN - TP) f``,
``TP s``, ``T s`` and ``TN s``, where ``s`` is the slot's signal and ``f``
the group's fraction from the previous step. The operands are registered,
and ``T = TP + rnd((TN - TP) f, 8)`` goes from the product of one cycle
straight into the operand of the next. ``rnd(T s, 9)`` is the
streamed value of the full pass. ``rnd(TP s, 9)`` and ``rnd(TN s, 9)`` are
the candidate values at ``f = 0`` and ``f = 256``, and the source unit keeps
their differences from the streamed value and whether they are equal to it.

A slot selecting an external input at or beyond ``NIN`` reads 0, and so does
a select from 28 to 62, as the bit-exact model reads them.

Decision
--------

The test rows compare their value with the hysteresis in the rounding
stage. With ``w`` the window of the accumulator before the rounding carry,
``t > h`` when ``w >= 2h + 1``, ``t < -h`` when ``w < -2h - 1`` and
``t < 0`` when ``w < -1``, and a value that saturates takes the flags of its
sign (``t > h`` is never true for ``h = 131071``). The comparisons therefore
run beside the carry chain, and the decision stage starts from three
registered flags per test row.

Each group keeps its fraction, stage, remembered fraction and the sign and
magnitude of its remembered test value. Every slot keeps a copy of its
group's stage, end point and remembered sign, and repeats the group's
decision in the same cycle. A slot whose group moves to an end point is
changed when its candidate value differs from the streamed one, and its
change is the stored difference. Its flag is therefore ready in the
decision register itself.

A group with no diode-decided ticks only follows the sign of its test value
at the first decision and changes no column. A group whose conduction entry
names test row 12 to 15 is always consistent and never moves.

Split
-----

Eight split units serve the groups in pairs. The even group enters in the
decision cycle and the odd group one cycle later, so one 12-way test value
multiplexer serves both. A unit computes

``q = floor((|ta| 256 + floor(den/2)) / den)``, ``den = |ta| + |t|``,

with a restoring division of eight quotient bits and one rounding step
(``q`` gains one when twice the remainder is at least ``den``). The first bit
is ``|ta| >= |t|``, because ``2 |ta| >= |ta| + |t|``. The other bits come two
at a time from three parallel subtractions of ``den``, ``2 den`` and ``3 den`` from
four times the remainder. The first stage takes the first bit and bits 6
and 5, the second bits 4 to 2, the third bits 1 and 0 and the rounding
step. ``f = fa + rnd((f - fa) q, 8)`` is accumulated as the quotient
bits appear, from the multiples 1, 3, 5 and 7 of ``f - fa``, and the last
stage registers the five fractions that the last digit (0 to 4) can give.
The even group's fraction is ready four cycles after the decision, the odd
group's five.

The source multipliers then form ``(TN - TP) f`` for slots 0 to 7 and 8 to
15 in two cycles, and ``T s`` in the next two, so the change flags of all
slots are registered ten cycles after the decision. A slot of a splitting
group is changed when ``rnd(T s, 9)`` differs from its streamed value.

The unit's input multiplexer also captures the test value of every group
that moves to an end point, which becomes the remembered value one or two
cycles after the decision.

Correction loop
---------------

A decision is resolved in the cycle its flags are registered, in the
decision cycle itself or ten cycles later when a group splits. With ``n``
changed columns the nominal end of the next pass is ``e = d + 11 + n``, or
``d + 16 + n`` after a split, where ``d`` is the nominal cycle of the
decision (``NCOL + 8`` for the first). The pass is issued when ``n > 0`` and
``e <= 84``, and ``e`` becomes the nominal cycle of its decision. A decision
with ``n = 0`` ends the loop with the step converged, one with ``e > 84`` ends
it not converged.

The columns of a pass leave lowest slot first, one a cycle. In the resolving
cycle the number of changed columns is registered, and the first column is
picked with its read address and its value. In the next cycle the count is
compared with the room left, ``84 - 11 - d`` or ``84 - 16 - d``, which is
kept ready in a register, and the result reaches the branches together with
the first column, so a pass that does not go never reaches an accumulator.
The streamed values of the changed slots are updated one cycle after that,
and the candidate differences one cycle later again.

Schedule
--------

Let the earliness of a decision be its nominal cycle minus the cycle in
which it is registered.

.. list-table::
   :header-rows: 1

   * - Event
     - Physical
     - Nominal
     - Earliness gained
   * - first decision
     - ``NCOL + 6``
     - ``NCOL + 8``
     - 2
   * - pass after a decision ``D`` without split
     - ``D + 6 + n``
     - ``d + 11 + n``
     - 5
   * - pass after a split decision
     - ``D + 16 + n``
     - ``d + 16 + n``
     - 0

Only the second or a later decision can split, because every group starts
the step in stage 0, and a pass without split always precedes it. Every
decision after the first is therefore at least 7 cycles early. Two limits
follow:

* The last column of any pass leaves the root by cycle
  ``84 - 7 - 6 = 71``, so every accumulator is final at cycle 75. The
  write-back picks rows from cycle 76.
* A last decision with a split, at nominal cycle 84, is registered by cycle
  77 and resolved by 87, and the count is compared in cycle 88. ``nonconv``
  is therefore combinational from registers in that cycle, beside
  ``step_done``. This case has no margin left, and the unit test reaches
  it.

Simulation assertions in ``solver_partition`` stop the run if a column
leaves the root at cycle 72 or later or a decision is resolved at cycle 88
or later.

Write-back
----------

Two state units take rows 0 to 7 and 8 to 15, one per cycle from cycle 76.
Each computes ``rnd(acc, r)`` as ``(floor(2 acc / 2^r) + 1) >> 1`` on a
35-bit window with a flag for values that do not fit, adds the state and
saturates to 32 bits, and one cycle later forms the broadcast value with
the clamp at +131071. Two output units take rows 28 to 33 and 34 to 39
through the same rounding as the test rows. The last broadcast value is
stored at the end of cycle 87. A step with any saturated state or output
row raises ``saturated``.

Registers
---------

The banked tables (row shifts, hysteresis, slots, slot constants, conduction
entries, input selects, patterns) and the host input values are
distributed memories addressed by bank and index. Each has one read port,
used by the step from cycle 0 to 40 and by the register port otherwise. The
offset is decoded in a register, the table outputs are registered, and a
request is answered four cycles after ``reg_valid``, or later when it waits
as described under `Step sequence`_. Unmapped offsets and writes to
read-only registers answer ``reg_error`` and change nothing.

The partition has no input to clear its counters, so CONTROL[1] of the
register map cannot reach NONCONV_COUNT, SAT_COUNT and PASS_COUNT.

Resources
---------

The figures below are those of run 7 in the run record
(``runs/ooc/solver_partition.md``), ``synth_ecp5`` with wide LUTs on the
whole partition with ``NIN = 8``.

.. list-table::
   :header-rows: 1

   * - Resource
     - Used
   * - LUT4 and CCU2C after synthesis
     - 19,365 and 4,285
   * - TRELLIS_COMB after packing
     - 30,259
   * - flip-flops
     - 15,953
   * - distributed memory (TRELLIS_DPR16X4)
     - 83
   * - DP16KD
     - 20
   * - MULT18X18D
     - 48, for the 48 multiplications of the RTL

The 48 multipliers are the 40 lanes and the 8 source multipliers, and none
of them is built from LUTs. The logic is three times the 10,000 LUTs of the
architecture's unit table, so two partitions and the other units
(35,000 LUTs) would not fit in the 83,640 LUTs of the device. Most of the
excess follows from the split: the schedule allows five cycles for a split
whatever the number of splitting groups, so all 16 groups must be able to
split at once. Synthesized alone, the decision unit comes to 11,800 LUT4
equivalents (CCU2C counted twice), and its eight split units take 8,500 of
them.

Verification
------------

``rtl/solver/tb/run.sh`` lints the sources with Verilator (``-Wall``) and
elaborates them with ``read_slang`` for both input counts, builds the bit-exact model library from
``model/``, and runs a Verilator testbench for ``NIN = 8`` and ``NIN = 12``.
The testbench drives the register port and the frame read port, compares
every step with its own reference of the solver step chapter
(``tb/solver_reference.cpp``), and then compares partition A of the
bit-exact model with the RTL word for word.

.. list-table::
   :header-rows: 1

   * - Case
     - What it shows
   * - register port
     - readback of every table kind, both COEF halves, unmapped offsets and
       read-only writes refused
   * - hand-made set
     - a boost-like diode: the first decision moves it, one correction pass,
       then a split to ``f = 156`` and a consistent test value of 157
   * - held accesses
     - an INPUT_VALUE write at cycle 3 waits past cycle 12, a ROW_SHIFT read
       at cycle 5 waits past cycle 40
   * - late split
     - a split pass ending at nominal cycle 84 and a second split decision
       there, not converged, resolved in time
   * - many splits
     - 16 groups (15 with 12 inputs) split in one decision
   * - saturation
     - states at both limits, the broadcast value 131071 of ``0x7FFFFFFF``,
       output rows at both limits
   * - random sets
     - coefficient sets in both banks, narrow and full-range, with
       corrections, splits and steps not converged
   * - bit-exact model
     - the four hand-made sets and six random sets, 8 steps each, with
       coupling and machine inputs from the model's previous step

The script also checks itself: each of three faults planted in the
reference (split rounding, the hysteresis edge, the pass window) must make
the run fail, and a build with a pass window of 120 instead of 84 must stop
on the schedule assertion. ``flow/ooc_solver/test_summary.sh`` feeds the
timing summary six reports with missing or wrong figures, and each must be
refused.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``rtl/solver/tb/run.sh``
     - 11 passed, 0 failed, 8,120 checks per input count
   * - steps compared with the reference
     - 69 (60 random) per input count, 309 with ``SOLVER_TB_STEPS=300``
   * - steps compared with the bit-exact model
     - 80 per input count, with 65 and 62 correction passes and 12 and 14
       steps not converged (8 and 12 inputs)
   * - ``flow/ooc_solver/test_summary.sh``
     - 6 passed, 0 failed

Not run: the top-level testbench, a gate-level simulation of the
synthesized partition, and any comparison with the model on compiled
images of the acceptance circuits.
