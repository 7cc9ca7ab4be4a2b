Solver step
===========

This chapter defines the arithmetic of one solver step exactly. The bit-exact
model (``model/``) and the RTL (``rtl/solver/``) implement it word for word,
and the model compiler (``compiler/``) produces coefficients for it. Where the
model and the RTL disagree, this chapter decides which one is wrong.

Vector and matrix
-----------------

Each partition holds one matrix of 40 rows and 44 columns and steps the
vector ``v`` once per step.

.. list-table::
   :header-rows: 1

   * - Column
     - Contents
     - Issue order
   * - 0 to 15
     - state broadcast values ``b(x0)`` to ``b(x15)``
     - first, ready at cycle 0
   * - 16 to 27
     - external inputs ``u0`` to ``u11``
     - second
   * - 28 to 43
     - switch sources ``s0`` to ``s15``
     - last

.. list-table::
   :header-rows: 1

   * - Row
     - Kind
     - Result
   * - 0 to 15
     - state rows, delta form
     - ``x(k+1)``
   * - 16 to 27
     - conduction test rows
     - ``t0`` to ``t11``
   * - 28 to 39
     - output rows, end-of-step values
     - ``y0`` to ``y11``

The external input count ``NIN`` is 8 in the first build and 12 after the
planned change. With ``NIN = 8`` columns 24 to 27 are never issued and their
coefficients are ignored, so the memory layout and the register map do not
change when the design grows. The number of issued columns is
``NCOL = 32 + NIN``, so 40 or 44.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Real value
   * - Signal (broadcast value, external input, output row, test row)
     - 18-bit two's complement
     - ``v / 2^17 * FS``
   * - State
     - 32-bit two's complement
     - ``x / 2^31 * FS``
   * - Coefficient mantissa ``m``
     - 18-bit two's complement
     - ``m * 2^-(14 + r)``
   * - Row shift ``r``
     - 4-bit unsigned, 0 to 15
     -
   * - Product
     - 36 bits
     -
   * - Accumulator
     - 48-bit two's complement, never wraps for legal coefficients
     -
   * - Tick count
     - 8-bit unsigned, 0 to 150
     -
   * - Switch source
     - 17-bit two's complement, carried as 18 bits
     - ``T * sig / 2^9``
   * - Split fraction ``f``
     - 9-bit unsigned, 0 to 256
     - ``f / 256``
   * - Hysteresis ``h``
     - 17-bit unsigned
     - in test-row units
   * - DAC code
     - 16-bit offset binary
     -

``FS`` is the full scale that the compiler gives each state and signal. A
state and its broadcast value share one full scale.

Rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~

Every right shift in the step rounds half up:
``rnd(a, n) = (a + 2^(n-1)) >> n`` with an arithmetic shift, and
``rnd(a, 0) = a``. ``sat(a, w)`` clamps ``a`` to the ``w``-bit two's
complement range. The rules are:

.. list-table::
   :header-rows: 1

   * - Value
     - Rule
   * - Broadcast value
     - ``b(x) = min(rnd(x, 14), 131071)``. The clamp is needed because
       ``rnd(0x7FFFFFFF, 14) = 131072``, which would wrap to -131072 in 18
       bits. The lower end cannot overflow.
   * - State write-back
     - ``x(k+1) = sat(x(k) + rnd(acc, r), 32)``, evaluated without overflow
       in at least 49 bits
   * - Test row
     - ``t = sat(rnd(acc, 14 + r), 18)``
   * - Output row
     - ``y = sat(rnd(acc, 14 + r), 18)``
   * - Switch source
     - ``s = rnd(T * sig, 9)``, never saturates because
       ``|T * sig| <= 150 * 131072``
   * - DAC code
     - see the analog output chapter of the specification

A step in which any state write-back or any output row saturated increments
the partition's saturation counter once.

The delta form adds the identity term at full state width, so a coefficient
close to one loses no precision. The compiler stores ``Ad - I`` in the state
rows, ``[C Ad | C Bd]`` in the output rows and the same end-of-step form in
the test rows.

Switch groups and sources
-------------------------

The gate frame gives, for each of the 16 switch groups, the number of gate
ticks ``cnt[g][p]`` spent in each of the 16 patterns ``p`` of the group's up to
four gates in the step's window. The counts of a complete frame add up to 150.
Pattern bit ``i`` is the gate in slot ``i`` of the group's crossbar entry.

Each partition has a pattern table that gives every pattern of every group two
destinations, ``dpos[g][p]`` and ``dneg[g][p]``, each 0 to 3. ``dpos`` is used
while the group's current is positive and ``dneg`` while it is negative. A
pattern whose two destinations differ is decided by the diodes. The compiler
sends shoot-through patterns to destination 3 in both columns. From the
counts the partition forms, for each group and destination,

* ``TP[g][d]``, the sum of ``cnt[g][p]`` over patterns with ``dpos[g][p] = d``,
* ``TN[g][d]``, the same sum over ``dneg``,
* ``D[g]``, the sum of ``cnt[g][p]`` over patterns with
  ``dpos[g][p] != dneg[g][p]``, the diode-decided ticks.

A group's assignment is its split fraction ``f[g]``, the share of the
diode-decided ticks sent to the negative destinations. The destination ticks
are

``T[g][d] = TP[g][d] + rnd((TN[g][d] - TP[g][d]) * f[g], 8)``

so ``f = 0`` is the positive conduction state, ``f = 256`` the negative one,
and any value between is a split. The fraction applies to every diode-decided
pattern in proportion, so the test value is linear in ``f`` also for a
three-level leg, whose patterns have different destination pairs. The split
works on the diode-decided ticks of the step only, never on 150.

Source slot ``j`` (0 to 15) names a group ``g``, a destination ``d`` and a
signal. The signal is a state broadcast value (select 0 to 15), an external
input (select 16 to 27) or the slot's 18-bit constant (select 63), always
taken from the start of the step. The source value is
``s[j] = rnd(T[g][d] * sig, 9)``. The compiler folds ``512 / 150`` into the
source columns, so the hardware multiplies by the raw tick count.

Conduction decision
-------------------

Group ``g`` takes part in the decision when its conduction entry is enabled
in the partition. Its entry names one test row ``k``, which the compiler
builds as the group's current at the end of the step. The hysteresis is
``h[k]``. A group with ``D[g] = 0`` in a step has no diode-decided ticks, so
its sources do not depend on ``f``. Such a group only tracks the sign of its
current: after the full pass ``f`` becomes 0 if ``t > h``, 256 if
``t < -h`` and is kept otherwise, and nothing is corrected.

For a group with ``D[g] > 0`` the result ``t`` of the current assignment is
consistent when

* ``f = 0`` and ``t >= -h``,
* ``f = 256`` and ``t <= h``, or
* ``0 < f < 256`` and ``-h <= t <= h``.

Each group keeps one remembered point ``(fa, ta)`` and a stage inside the
step. At the first decision of the step the stage is 0. After every pass each
inconsistent group moves as follows, and every consistent group keeps its
``f`` and returns to stage 0.

.. list-table::
   :header-rows: 1

   * - Stage
     - Condition
     - Action
   * - 0 or 2
     - inconsistent
     - remember ``(f, t)``, set ``f`` to 256 if ``t < 0``, else 0, go to stage 1
   * - 1
     - inconsistent, ``t`` and ``ta`` of opposite sign
     - interpolate, go to stage 2
   * - 1
     - inconsistent, same sign
     - remember ``(f, t)``, set ``f`` to 256 if ``t < 0``, else 0, stay in
       stage 1

Interpolation puts the current through zero at the end of the step:

``den = |ta| + |t|``,
``q = floor((|ta| * 256 + floor(den / 2)) / den)``, 0 to 256,
``f = fa + rnd((f - fa) * q, 8)``.

Because ``t`` is linear in ``f`` while no other group moves, one
interpolation ends the current at zero within the rounding of ``f``. The
compiler sets ``h`` of a test row at least as large as the test value's
change for one step of ``f``, so the result is consistent. The same split
holds a blocked branch at zero current, because its node then averages to
the open-circuit voltage between the two rails. When the open-circuit
voltage leaves the rails, the interpolation has no zero inside ``[0, 256]``
and the group moves to the conducting state at an end point instead. A
blocked branch therefore needs one test row only.

A decision changes a source slot when the slot's new value differs from the
value last streamed. The first guess of a step is the ``f`` that each group
held at the end of the previous step, and that ``f`` is stored also when the
step ran out of cycles before it was applied.

Pass schedule
-------------

Cycle 0 of a step is the cycle in which the scheduler's start pulse is seen
by the partition. All cycle numbers below count from there.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - frame counts, external inputs, coupling values and bank latched
   * - 1 to 16
     - state columns issued
   * - 17 to 16 + NIN
     - external input columns issued
   * - 17 + NIN to NCOL
     - source columns issued
   * - NCOL + 6
     - last accumulation
   * - NCOL + 8
     - first decision complete (48 at 40 columns, 52 at 44)
   * - to 84
     - correction passes while they fit
   * - 85 to 88
     - state write-back, output rows, coupling values latched

A correction pass streams only the changed source columns, as the difference
between the new and the streamed value. Every row accumulates it, so the
result is the same, word for word, as a full pass with the new sources. The
pass after a decision that completes at cycle ``d`` issues its first changed
column at ``d + 4`` (``d + 9`` if any group interpolated in that decision),
one column a cycle, and its own decision completes 8 cycles after its last
issue. With ``n`` changed columns that is

``e = d + 11 + n`` without interpolation, ``e = d + 16 + n`` with it.

The pass is issued only if ``e <= 84``. Otherwise the decision is not applied,
the step is written back with the sources last streamed, and the partition's
non-convergence counter is incremented once. A decision with no changed
column ends the loop, and the step has converged. A step cannot overrun,
because no pass is issued that ends after cycle 84. The overrun counter
counts any step whose write-back was not complete by cycle 88 of its own
schedule and must stay at zero.

With 40 columns a first correction pass of all 16 source columns fits
(48 + 11 + 16 = 75), and a pass of 2 columns leaves room for one more with
interpolation (48 + 13 = 61, 61 + 18 = 79). With 44 columns the window
shrinks by four cycles (52 + 13 = 65, 65 + 18 = 83).

Coupling and output rows
------------------------

The output rows are end-of-step values, ``y(k+1) = C x(k+1)`` written as
``[C Ad | C Bd] v(k)`` plus any direct term, so the DACs show the state after
the step that used the newest gate frame. Output row ``o`` of one partition
becomes an external input of the other partition when that partition's
external input select names it. The value latched at cycle 88 of step ``k``
is used in step ``k + 1`` in both partitions, so the two partitions run in
lockstep and neither waits for the other.

Bank selection
--------------

Every table of a partition that the compiler writes is banked: coefficients,
row shifts, hysteresis, source slots, conduction entries, pattern table and
external input selects. The bank used by a step is latched at cycle 0 and
does not change inside the step. The conduction state ``f`` and the states
``x`` are not banked, so a coefficient set change keeps the circuit's state.

Machine unit
------------

The induction machine's electrical states (stator currents and rotor fluxes
in the stationary frame) live in a partition's matrix. The products of the
mechanical speed and the rotor flux, which would make that matrix depend on
speed, are computed by the machine unit and fed back as external inputs
(kind 2). The unit keeps the speed ``w`` as a 32-bit state with its own full
scale and works once per step from values latched at cycle 0 of step ``k``:
the broadcast values of four selected states ``ia``, ``ib``, ``pa`` and
``pb`` (stator currents and rotor fluxes) and ``b(w(k))``.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
   * - Torque signal
     - ``e = sat(rnd(pa * ib - pb * ia, 17), 18)``
   * - Speed
     - ``w(k+1) = sat(w(k) + rnd(kte * e + kf * b(w(k)) + kload * 131071, rw), 32)``
   * - Output 0
     - ``sat(rnd(b(w(k+1)) * pb, 17), 18)``
   * - Output 1
     - ``sat(rnd(b(w(k+1)) * pa, 17), 18)``
   * - Output 2
     - ``b(w(k+1))``
   * - Output 3
     - ``e``

``kte``, ``kf`` and ``kload`` are 18-bit two's complement mantissas and ``rw``
a 4-bit shift, all banked. The outputs become external inputs of step
``k + 1``, so the speed-dependent terms lag the electrical states by one
step.

.. list-table::
   :header-rows: 1

   * - Offset from ``0x500000``
     - Name
     - Contents
   * - ``0x00000 + n * 4``
     - MACHINE_SELECT
     - banked, signal ``n`` (0 ``ia``, 1 ``ib``, 2 ``pa``, 3 ``pb``):
       [0] partition, [7:4] state
   * - ``0x00010``
     - MACHINE_KTE
     - banked, [17:0]
   * - ``0x00014``
     - MACHINE_KF
     - banked, [17:0]
   * - ``0x00018``
     - MACHINE_KLOAD
     - banked, [17:0]
   * - ``0x0001C``
     - MACHINE_SHIFT
     - banked, [3:0] ``rw``
   * - ``0x80000``
     - MACHINE_SPEED
     - unbanked, speed state ``w``, read and write
   * - ``0x80004``
     - MACHINE_TORQUE
     - unbanked, read only, ``e`` of the last step
