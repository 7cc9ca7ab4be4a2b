Accuracy against the ideal-switch reference
===========================================

The bit-exact model is judged against a double-precision ideal-switch
reference (``reference/hilref``). The reference reads the same netlist and
gate stimulus as the model compiler, but it has no partitions, no fixed point
and no switch functions, and it shares no code and no matrices with the
compiler. Every inductor current and capacitor voltage of the model must track
the reference within 2% of its full scale, RMS over 100 ms at 10 kHz
switching.

Reference model
---------------

At any instant every leg is connected to one of its rails, open, or in
shoot-through, and that set of connections is the topology. A pattern whose
two destinations in the netlist chapter are equal connects the leg to that
rail whatever the current. A pattern whose destinations differ is decided by
the leg's conduction mode: positive (the rail for positive current), negative,
or blocked. A blocked leg is open, so its current is held at exactly zero.

For each topology the reference writes the modified nodal equations
``E z' = A z``. The vector ``z`` holds the node voltages, inductor currents,
source and switch currents, the machine states and the source waveforms. A
constant source is a state with zero derivative and a sine source is a
two-state oscillator, so the system has no input. A generalized Schur (QZ)
decomposition separates the finite modes from the algebraic ones, and the
reduced matrix ``M`` of the finite modes gives the exact transition
``exp(M t)``. Ideal constraints need no parasitics this way, for example an
inductor in series with a blocked leg, a machine with one open phase, or a
capacitor across a voltage source. Modes faster than 1e15 per second are
treated as algebraic.

When the topology changes, the state is projected onto the new topology along
its algebraic modes, so inductor flux and capacitor charge carry over and the
node voltages are solved again. A change that would need a jump of charge or
flux is counted as impulsive. A group of nodes that nothing ties to ground in
one topology (machine terminals behind three blocked legs, for example) is
held at zero mean potential, the limit of equal leakage from every node.

.. list-table::
   :header-rows: 1

   * - Event
     - Condition
     - Time
   * - gate edge
     - stimulus line at tick ``n``
     - exactly ``n / 150 MHz``
   * - a conducting diode turns off
     - leg current in a diode-decided pattern reaches zero
     - Brent's method on ``exp(M t)``, to 1e-19 s
   * - a blocked leg conducts
     - open-circuit voltage leaves the range from the positive-current rail to
       the negative-current rail
     - the same

A crossing that dips below zero and returns inside one interval is found
from the slopes at both ends. At every event, and at every gate edge that
leaves a leg at zero current, the reference chooses modes for the legs at
zero current that agree with the circuit: a current of the right sign and
slope, or an open-circuit voltage between the rails. Combinations with the
fewest changes are tried first, every combination for up to five legs and a
greedy search beyond. The leg whose crossing caused the event must leave the
mode it crossed in.

The induction machine is modeled in the stationary frame with the
amplitude-invariant Clarke transform, so ``M.ialpha`` is the phase ``a``
current. Its states are the stator currents and the rotor fluxes. The torque
is ``3/2 (poles/2) (lm/lr) (psialpha ibeta - psibeta ialpha)`` and the speed
follows ``j dw/dt = torque - kf w - tload``. Over each interval (1 us at
most) the speed is held at its midpoint value, found by a prediction and one
correction, and is advanced by Simpson's rule. Against an independent ODE
solution of the same machine the reference agrees within 1e-9 of the peak.

The trace has one line per step at ``t = (k + 1) us``, the end of step ``k``,
with the columns ``step`` and ``time``, then every inductor current and
capacitor voltage under the element's name, the machine's ``M.ialpha``,
``M.ibeta``, ``M.psialpha``, ``M.psibeta`` and ``M.speed`` (rad/s), and every
``.output`` row, all in SI units.

What the reference leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference has no partitions, so there is no coupling lag, and the
machine's speed terms have no one-step lag. It has no fixed point, no
saturation, no hysteresis and no correction budget, and it switches at the
exact instant rather than averaging ticks over the step. Diodes and switches
have no forward drop and no resistance. A shoot-through is two resistors of
half the ``.shoot_through`` value from ``p`` and from ``n`` to the output, for
an NPC leg too. The ``.pwm`` lines are ignored, because the stimulus file is
the only gate input.

Readings the reference takes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Reading
   * - sine source
     - ``amplitude sin(2 pi f t + phase)``
   * - NPC pattern outside the table (``s1`` alone, for example)
     - shoot-through, as the netlist chapter says, although ``s1`` alone
       shorts nothing
   * - shoot-through of an NPC leg
     - between ``p`` and ``n``
   * - machine terminals fed through series inductors
     - accepted, although the three inductors form a cut set, because the
       netlist chapter allows that connection
   * - other cut sets of inductors and current sources, loops of capacitors
       and voltage sources
     - rejected with the elements named, like the compiler
   * - group of nodes left floating by a topology
     - zero mean potential

Running
-------

You run the reference alone with::

   PYTHONPATH=reference python3 -m hilref tests/cases/boost.cir boost.stim \
       --steps 100000 --trace boost_reference.csv --summary boost_reference.json

.. list-table::
   :header-rows: 1

   * - Option
     - Meaning
   * - ``--steps N`` or ``--duration S``
     - length of the run in 1 us steps or in seconds
   * - ``--trace``
     - CSV trace to write
   * - ``--summary``
     - JSON file with the counts of gate edges, conduction events,
       topologies, impulsive changes and unresolved conduction choices
   * - ``--progress N``
     - progress line every ``N`` steps, 10,000 by default

A bad netlist or stimulus ends the run with ``file:line`` and the reason, and
exit status 1.

You run the comparison with::

   python3 scripts/accuracy.py [--duration 0.1] [--cases boost boost_dcm drive pv_npc]
                               [--inputs 8|12] [--jobs 3] [--work DIR] [--hilsim PATH]
                               [--record FILE]

The script builds the model with ``make -C model BUILD_DIR=<work>/model``,
then for each circuit of ``tests/cases`` runs the compiler, ``hilsim`` and
the reference over the same stimulus, at most three circuits side by side.
A state word ``x`` is converted to ``x FS / 2^31`` with the full scale from
``<name>.meta.json``, and each figure is
``100 sqrt(mean((model - reference)^2)) / FS``. Inductor currents, capacitor
voltages and machine stator currents are judged. Rotor fluxes are listed and
not judged, and oscillator states are skipped. ``--inputs 12`` compiles
44-column images and runs ``hilsim`` with 12 inputs. ``--record`` writes the
run record with the commit, the command and the tables, which give for each
partition the non-converged steps, the most passes in a step, the first
decision and the latest pass end from the ``hilsim`` summary.

The script exits with status 1 when a judged figure is above 2% or a
circuit has a non-converged step, and also when a netlist is missing, a tool fails or times out, a trace has the wrong
shape or a line that does not parse, a summary line does not parse, the
model's non-convergence counter disagrees with its trace, the model reports
an overrun or lacks a schedule figure, or the reference reports an
impulsive change or an unresolved conduction choice. The four circuits take about 100 s of wall time.

Machine speed
~~~~~~~~~~~~~

For a circuit with a machine the script lists the mechanical speed beside the
states, as ``M.speed`` in rad/s with the speed full scale from ``meta.json``,
and does not judge it. The model's value is the ``speed`` column of the
``hilsim`` trace, the MACHINE_SPEED word after the step, and a trace without
that column fails the run. The run record "Machine speed against the
reference" gives the ``drive`` figures.

Results
-------

The latest runs are recorded in ``runs/accuracy/revised_schedule.md``, 100 ms
of every acceptance circuit on the revised pass schedule, once with 40-column
and once with 44-column images. The compiler writes the same image at both
widths for these circuits, because none of them uses more than 8 inputs, so
the two runs give the same figures:

.. list-table::
   :header-rows: 1

   * - Circuit
     - Largest judged RMS error, % of full scale
     - Non-converged steps A / B
     - Latest pass end A / B
   * - boost
     - 0.033 (L1)
     - 0 / 0
     - 36 / 36
   * - boost_dcm
     - 1.114 (C1)
     - 0 / 0
     - 71 / 36
   * - drive
     - 0.089 (M1.ialpha)
     - 0 / 0
     - 71 / 71
   * - pv_npc
     - 0.143 (La)
     - 0 / 0
     - 73 / 71
   * - dense
     - 0.076 (LB3)
     - 507 / 567
     - 84 / 84

Every acceptance circuit meets the 2% target with no non-converged step,
and the latest pass end leaves 11 cycles before cycle 84. The dense circuit
is not an acceptance circuit. Its non-converged steps are split decisions
that come too late for the split pass, and the run record gives the cause.
The C1 figure of ``boost_dcm`` is a steady
1.7 V offset that the switch-function method itself causes, because the
switched signals are taken at the start of the step, and the inductor current
falls by up to 1 A within a step while the diode conducts. The same method in
double precision gives 1.118%, so fixed point adds nothing to it. The run
records in ``runs/accuracy/`` keep the earlier runs and their causes.

Tests
-----

``python3 -m pytest tests/reference`` runs 47 tests in about 40 s. Each check
has a negative test that must fail on a wrong circuit or a wrong expectation.

.. list-table::
   :header-rows: 1

   * - Test
     - What it shows
   * - RC and RL steps
     - the analytic exponentials within 1e-9, and a 1% wrong capacitor seen
   * - half bridge into RL
     - gate edges on odd ticks within 1e-9 A, and edges one tick late seen
   * - LC through a diode, also with 1 A at t = 0
     - the hand-calculated half sine and the held voltage within 1e-9
   * - boost into a fixed 100 V
     - discontinuous conduction within 1e-9 A and the current exactly zero
       while held, and the hold check failing at 60% duty
   * - NPC leg into RL
     - the dead-time patterns routed by current direction, held zero
       current, and a direction-blind table seen
   * - three-phase rectifier
     - line currents summing to the leakage, energy balance within 1e-4,
       start from rest, greedy search equal to exhaustive, and a 1% wrong load
       seen
   * - machine on a stiff supply
     - agreement with an independent ODE in stator and rotor currents within
       1e-6, and a wrong pole count seen
   * - inverter-fed machine with 2 us dead time
     - energy balance within 1e-4 over about 200 blocked-phase events, and a
       5% wrong load torque seen
   * - bad netlists and stimuli
     - 15 faults each stopped with ``file:line`` and the reason, also through
       the command line
   * - accuracy script
     - a 1% error passing and a 3% error missing, missing columns, an
       overrun, short and unparsed traces, an unparsed summary and a missing
       circuit failing, and a 2 ms run of ``boost`` through all three tools

Not run: the RTL against the reference, and the ``saturation`` circuit,
which is not an acceptance circuit. The output rows are not compared,
because they are not part of the target.
