Model compiler
==============

The model compiler (``compiler/hilc``) reads a circuit netlist, builds the
switch-function state space of each solver partition, discretizes it exactly
at the 1 us step and writes the fixed-point coefficient image that the RTL
and the bit-exact model run. It also writes a description of every quantity
in SI units and the open-loop gate stimulus of the netlist's ``.pwm`` lines.
The netlist format is defined in the netlist chapter, the step arithmetic in
the solver chapter and the files in the file-format chapter.

Running it
----------

.. code-block:: text

   PYTHONPATH=compiler python3 -m hilc tests/cases/boost.cir -o build/compiler --duration 100m

.. list-table::
   :header-rows: 1

   * - Option
     - Default
     - Meaning
   * - ``circuit``
     -
     - the netlist
   * - ``-o``, ``--output``
     - ``.``
     - directory for the three files
   * - ``--name``
     - netlist base name
     - base name of the files
   * - ``--duration``
     - ``100m``
     - length of the stimulus in seconds, SPICE suffixes allowed
   * - ``--estimate``
     - the duration
     - length of the full-scale estimate run
   * - ``--inputs``
     - 8
     - external inputs per partition, 8 or 12

The compiler needs Python 3, numpy and scipy. It prints each stage as it
goes and ends with the files it wrote:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``<name>.img``
     - coefficient image, the register writes of one coefficient set
   * - ``<name>.meta.json``
     - names, units and full scales of every state, input, source, test row
       and output row, the groups, the coupling, the machine settings, the
       DAC mapping and the quantization error of every row
   * - ``<name>.stim``
     - gate stimulus from tick 0 to the end of the duration

A bad or unsupported netlist stops the compiler with one line of the form
``file:line: error: what is wrong`` and exit status 1, and no file is
written, because the three files are staged and renamed only after all of
them are complete. Warnings (a state that exceeds a given full scale in the
estimate run, shoot-through terms dropped or clipped) are printed and kept in
``meta.json``.

Circuit to state space
----------------------

Each partition is solved as a resistive network in which every capacitor is a
voltage source of its state, every inductor a current source of its state,
every constant source an external input and every sine source a pair of
oscillator states. Modified nodal analysis then gives each capacitor current,
inductor voltage, node voltage and source current as a linear function of the
states, the external inputs and the switch-function products, which yields
``dx/dt = A x + B [u; p]`` and the output and test rows in the same terms.
A singular network is diagnosed before the solve as a loop of capacitors and
voltage sources or a cut set of inductors and current sources, and the error
names the elements. A part of a partition with no path to ground is pinned at
one of its nodes, so machine and inverter circuits may float.

Every leg becomes a controlled voltage source from its output node to a
reference node, plus controlled current sources from each rail to the same
reference node. Over one step the output voltage is the sum over destinations
``d`` of ``T[g][d] / 150`` times the rail voltage, and rail ``d`` supplies
``T[g][d] / 150`` times the leg current. A shoot-through (destination 3) puts
the output at the middle of ``p`` and ``n``, draws half the leg current from
each and adds ``(v(p) - v(n)) / R`` from ``p`` to ``n``. Each rail voltage
against the reference node is read along the capacitors and voltage sources
that join the rails, so it is a sum of states, external inputs and constants.
Every term of that sum and of the leg current becomes one source slot, the
product of a destination's tick count and one signal. The compiler tries every
node joined to the rails as reference and keeps the one that needs the fewest
slots, preferring ground and then the rails ``n``, ``o``, ``p``. For a split DC
link this puts the NPC reference at the midpoint, so ``p`` is ``+v(C1)`` and
``n`` is ``-v(C2)``. Slots whose column is zero in every row (a rail current
that flows into a voltage source) are dropped.

Destinations are numbered 0 for ``p``, 1 for ``o``, 2 for ``n`` and 3 for
shoot-through. Groups are numbered in netlist order, partition A first. A leg
of partition B with the gates of a leg of A, or a diode leg next to a free
diode group of A, shares that group, because each partition keeps its own
fraction ``f`` of the group.

When the ordinary slots of a partition fit 16 and the shoot-through slots do
not, the shoot-through terms of the last legs are dropped until they fit. A
shoot-through on such a leg is still counted and trips, but the output sits
at the reference node and the rails carry no current for those ticks. More
than 16 ordinary slots is an error.

Sources and inputs
~~~~~~~~~~~~~~~~~~

Each constant source is a host input (INPUT_VALUE) holding its value at half
its full scale (the full scale is twice the value), so the host can change it
at run time. When a partition needs more inputs than are available, the last
constant sources that feed only source slots become slot constants instead,
as few as needed. Each sine frequency of a partition becomes two states,
``sin(wt)`` and ``1 - cos(wt)``, driven from zero by the constant host input
``one``, so a sine source starts at its exact phase from a zero state.
Coupled values are kind 1 inputs and the machine speed terms are kind 2
inputs (machine outputs 0 and 1).

.. list-table::
   :header-rows: 1

   * - Input
     - Kind
     - Full scale
   * - constant source ``Vname``, ``Iname``
     - 0, host
     - twice the value (1 for a zero source)
   * - ``one``
     - 0, host
     - 2, value 1
   * - ``C.v``, ``L.i`` from the owner
     - 1, output row of the other partition
     - the state's
   * - ``C.i``, ``L.v`` from the other side
     - 1
     - the exporting row's
   * - ``M.w_psibeta``, ``M.w_psialpha``
     - 2, machine outputs 0 and 1
     - speed full scale times flux full scale

Coupling
~~~~~~~~

The owner of a coupled capacitor exports its voltage as the output row
``C.v``, and the other partition exports the current it draws from the
capacitor's nodes as ``C.i``. For a coupled inductor the rows are ``L.i`` and
``L.v``. Both partitions latch each other's rows at the end of a step and use
them in the next one.

Machine
~~~~~~~

The machine's stator currents and rotor fluxes are states of its partition.
The products of speed and flux enter through the two machine inputs, so the
matrix does not depend on speed. The machine unit gets

* ``kte = phi / J * FS_T / FS_w * 2^(14 + rw)``,
* ``kf = (exp(a h) - 1) * 2^(14 + rw)``,
* ``kload = -phi / J * tload / FS_w * 2^(31 + rw) / 131071``,

with ``a = -kf / J``, ``phi = (exp(a h) - 1) / a`` (``h`` when ``kf`` is 0),
``FS_T = 3/2 p (lm / lr) FS_i FS_psi`` and ``rw`` the largest shift at which
all three fit 18 bits. Both stator currents share one full scale and both
fluxes another, because the torque product mixes them. The initial speed is
written to MACHINE_SPEED.

Discretization
--------------

``Ad = exp(A h)`` and ``Bd`` come from the exponential of the augmented
matrix ``[[A, B], [0, 0]] h`` with ``h = 1 us``, a zero-order hold on every
input and product. State rows hold ``[Ad - I | Bd]``, test and output rows
``[C Ad | C Bd + D]``, the end-of-step value. A test row is the leg current
of its group.

Fixed point
-----------

Full scales
~~~~~~~~~~~

States and output rows without a given full scale are estimated. The
compiler steps the double-precision switch-function model (conduction
settled exactly, coupling and machine with their one-step lag) through the
stimulus, takes the peak of each quantity, multiplies it by 1.25 and rounds
up to 1, 1.2, 1.5, 2, 2.5, 3, 4, 5, 6 or 8 times a power of ten. An estimated
output row is also raised until its own coefficients fit shift 0. A test row
takes the full scale of its leg current, and oscillator states take 1.25 and
2.5. Every state starts at zero, so start-up transients set many of the full
scales.

Columns and rows
~~~~~~~~~~~~~~~~

Column ``j`` of row ``i`` holds the coefficient scaled to full scales,
``c = M[i][j] FS[j] / FS[i]``, and a source column uses ``FS = 512 / 150`` times
its signal's full scale, which folds the tick factor into the column. The
row shift ``r`` is the largest from 0 to 15 at which every
``round(c 2^(14 + r))`` fits 18 bits, rounding half up. Shoot-through columns
are left out of that choice as long as the largest ordinary mantissa keeps 12
bits; what still does not fit is clipped to the mantissa range and reported.
For a direct term of an output row this acts like the row saturating. For a
state row it means the short discharges the rail more slowly than the
``.shoot_through`` resistance says (``saturation.cir`` keeps about a fifth of
it). Unused slots select the constant with value 0, so they never count as
changed columns.

Hysteresis
~~~~~~~~~~

For test row ``k`` of group ``g`` the compiler takes each diode-decided
pattern, moves all 150 ticks from ``dpos`` to ``dneg`` with every signal at
its full scale, sums the absolute change of the test value per signal, and
keeps the largest change ``dt`` over the patterns, in test-row LSB. Then
``h = ceil(dt / 128) + 2``. That is twice the change for one step of ``f``
(``dt / 256``), because after an interpolation the tick rounding of ``T``
adds up to ``dt / 300`` and the rounding of ``f`` another ``dt / 512``, and
the two LSB cover the rounding of the sources and of the row.

DAC
~~~

Channels 0 to 15 show the ``.output`` rows in netlist order and then the
states of A and B, with gain 32767 and offset 32768, so plus and minus full
scale map to codes 65535 and 1. Channels left over get gain 0.

Image contents
~~~~~~~~~~~~~~

The image writes every banked register of both partitions (all 40 by 44
coefficients, shifts, hysteresis, slots, conduction entries, patterns, input
selects and the column mask), the gate groups and shoot-through masks, the
machine unit and the 16 DAC channels, all to bank 0. It then writes the
unbanked host input values of both partitions and MACHINE_SPEED. It relies on
no reset value.

The column mask (COLUMN_MASK, ``0x04900`` for columns 0 to 31 and
``0x04904`` bits 11 to 0 for columns 32 to 43) has bit ``c`` set when column
``c`` holds a nonzero mantissa in any of the 40 rows. The full pass issues
only those columns, and a correction pass counts and issues only changed
source columns whose bit is set, so a sparse circuit reaches its first
decision earlier. A coefficient that rounds to zero leaves its column out.
The compiler prints the number of issued columns and the mask of each
partition:

.. list-table::
   :header-rows: 1

   * - Circuit
     - Issued columns A / B
   * - boost
     - 5 / 0
   * - boost_dcm
     - 6 / 0
   * - drive
     - 14 / 22
   * - pv_npc
     - 21 / 19
   * - dense
     - 39 / 39
   * - saturation
     - 12 / 0

These counts are the same with ``--inputs 12``, because a circuit uses no
more inputs when more are available.

Circuit description
-------------------

``meta.json`` holds:

.. list-table::
   :header-rows: 1

   * - Field
     - Contents
   * - ``format``, ``circuit``, ``title``
     - ``aventurine meta 1``, the base name, the netlist title
   * - ``step``, ``ticks_per_step``, ``external_inputs``
     - 1e-6, 150, 8 or 12
   * - ``duration``, ``estimate_steps``
     - stimulus length in seconds, steps of the estimate run
   * - ``partitions.A``, ``partitions.B``
     - the tables below
   * - ``states``
     - index, name, kind (inductor, capacitor, machine, oscillator), unit, full scale, whether it was given
   * - ``inputs``
     - index, column, name, kind, unit, full scale, host value or source row
   * - ``sources``
     - index, column, leg, group, destination, signal, select, signal and column full scale, constant
   * - ``tests``
     - index, row, name, leg, group, full scale, hysteresis in LSB and in SI units, full-range change
   * - ``outputs``
     - index, row, name, kind (output or couple), expression, unit, full scale
   * - ``legs``
     - name, kind, group, reference node, test row, whether shoot-through is modeled
   * - ``rows``
     - row, name, shift, ``mantissa_error_max`` (worst relative rounding error of a nonzero coefficient), ``flushed`` (coefficients rounded to zero), ``row_error_lsb`` (sum of the rounding errors at full-scale columns, in row LSB), ``clipped``
   * - ``spectral_radius``
     - of ``Ad`` and of its quantized form
   * - ``column_mask``, ``columns``
     - the partition's column mask as 11 hex digits, and the issued columns
   * - ``groups``
     - index, kind, gates, legs, shoot-through mask
   * - ``coupling``
     - row name, source partition and row, target partition and input, full scale
   * - ``machine``
     - selects, ``kte``, ``kf``, ``kload``, ``shift``, speed and torque full scales, initial speed
   * - ``dac``
     - channel, signal, select, full scale, gain, offset
   * - ``warnings``
     - every warning printed

Limits of the method
--------------------

* Switch-function products take their signals at the start of the step, so
  a rail voltage or leg current that moves within the step is seen one step
  late in the products.
* A leg's switching within the step is replaced by its average, which is
  exact for the charge moved but not for the ripple inside one step.
* Coupled values are one step old. A voltage exported as an end-of-step row
  is the other partition's start-of-step value, but a current reaches the
  owner one step after it flowed.
* The machine's speed terms use the speed after the mechanical step and the
  fluxes from the start of the previous one, so they lag the electrical
  states by one step.
* States cannot be loaded, so every circuit starts from zero and the
  acceptance circuits carry their inrush in the first milliseconds.
* A sine source is an oscillator state pair. Its amplitude drifts by the
  rounding of its rotation coefficients, about 2e-9 per step.
* Shoot-through terms may be dropped or clipped, as described above.

Verification
------------

``python3 -m pytest tests/compiler`` runs 96 tests in about 22 s. They cover
the discretization against the analytic RC and RL steps, shift selection and
rounding, the image round trip against ``meta.json`` with the column mask
against the nonzero columns, the pattern tables of
every leg kind, the hysteresis rule, coupling against the same circuit in one
partition, the stimulus, a bad-input case for each error class, and an
independent integer step of the solver chapter (``tests/compiler/stepper.py``,
with the column mask and pass schedule version 1) that runs the image and
stimulus files and must track the double-precision model within 0.2% of full
scale over 1.5 ms. Each check also has a negative test that must fail:
forward Euler, a changed row shift, a used column left out of the mask, a
malformed image, a stimulus without dead time, an NPC table without current
direction and a run with zero hysteresis.

The circuits were compiled for 100 ms and the integer step was run on the
first 20 ms of each image against the double model with
``python3 tests/compiler/compare.py tests/cases/<name>.cir --steps 20000``,
which exits with status 1 when the largest RMS error passes 0.2% of full
scale:

.. list-table::
   :header-rows: 1

   * - Circuit
     - States A / B
     - Sources A / B
     - Largest RMS error, % of full scale
     - Steps not converged A / B
   * - boost
     - 2 / 0
     - 2 / 0
     - 0.0015
     - 0 / 0
   * - boost_dcm
     - 3 / 0
     - 2 / 0
     - 0.029
     - 0 / 0
   * - drive
     - 6 / 4
     - 6 / 16
     - 0.024
     - 0 / 0
   * - pv_npc
     - 7 / 4
     - 10 / 14
     - 0.019
     - 0 / 0
   * - dense
     - 16 / 16
     - 16 / 16
     - 0.078
     - 507 / 567 of 20,000

The dense circuit runs out of correction cycles while it starts from zero
states. Up to twelve groups move at once, and when groups split in the
decision after the first correction pass, the split pass no longer fits
before cycle 84. The hardware counts those steps, and they are expected. The
bit-exact model counts the same 507 / 567 steps over 100 ms, all of them in
the first 9.5 ms. ``saturation.cir`` is left out of the table, because its
states saturate by design after 1.2 ms and the double model does not.

This compares the image with the compiler's own double-precision model, not
with the ideal-switch reference, so it checks quantization and the file
contract but not the switch-function method. The 100 ms comparison against
the reference, the C++ model and the RTL were not run here.
