Circuit netlist
===============

A circuit is described in a SPICE-like text file with the extension
``.cir``. The model compiler turns it into a coefficient image, and the
ideal-switch reference reads the same file on its own, so this chapter is the
only description of the format. The first line is the title, as in SPICE.
Names are case-sensitive, node ``0`` is ground, and values take the SPICE
suffixes ``f p n u m k meg g``. A value is a number with an optional suffix
and nothing after it, so ``10u`` is valid and ``10uH`` is not. A ``*`` starts
a comment line and ``;`` a comment to the end of the line. A ``+`` at the
start of a line continues the previous one. Lines after ``.end`` are ignored,
and a file without ``.end`` is rejected.

Linear elements
---------------

.. list-table::
   :header-rows: 1

   * - Line
     - Element
   * - ``Rname n1 n2 value``
     - resistor
   * - ``Lname n1 n2 value [ic=0]``
     - inductor, current from ``n1`` to ``n2`` through it, a state
   * - ``Cname n1 n2 value [ic=0]``
     - capacitor, voltage ``v(n1) - v(n2)``, a state
   * - ``Vname n1 n2 dc value``
     - constant voltage source, ``v(n1) - v(n2) = value``
   * - ``Vname n1 n2 sin amplitude frequency phase_deg``
     - sine voltage source, ``v(n1) - v(n2) = amplitude sin(2 pi frequency t + phase)`` from ``t = 0``
   * - ``Iname n1 n2 dc value``
     - constant current source, from ``n1`` to ``n2`` through it

Every inductor current and capacitor voltage is a state of the partition that
holds the element, and every state starts at zero. The image cannot load a
state, so ``ic=`` is accepted only with the value 0. Resistor, inductor and
capacitor values must be positive.

A loop of capacitors and voltage sources, or a cut set of inductors and
current sources, is rejected, because its states would not be independent. A
three-phase set of line inductors that meets a rectifier or an inverter with
no other path forms such a cut set, so such a circuit needs a resistor from
the converter side to the grid neutral (see ``tests/cases/drive.cir``).

Switch legs
-----------

Switches appear only inside legs. A leg has an output node, rails, and gate
numbers 0 to 31 that name the gate input pins. Every switch has an
antiparallel diode, and every diode is ideal. The leg current is the current
that leaves the output node into the rest of the circuit. The output node
must connect to the leg and to exactly one inductor or one machine terminal,
and to nothing else, so the leg current is always a state or a machine
current.

.. list-table::
   :header-rows: 1

   * - Line
     - Leg
     - Patterns
   * - ``Xname halfbridge out p n gates=hi,lo``
     - two switches, ``p`` to ``out`` and ``out`` to ``n``
     - bit 0 is ``hi``, bit 1 is ``lo``
   * - ``Xname boost out p n gate=lo``
     - a diode from ``out`` to ``p`` and a switch from ``out`` to ``n``
     - bit 0 is ``lo``
   * - ``Xname diode out p n``
     - two diodes, ``out`` to ``p`` and ``n`` to ``out``
     - no gate, every tick is pattern 0
   * - ``Xname npc out p o n gates=s1,s2,s3,s4``
     - neutral-point-clamped leg: ``s1`` and ``s2`` in series from ``p`` to
       ``out``, ``s3`` and ``s4`` from ``out`` to ``n``, clamp diodes from
       ``o`` to the middle of each pair
     - bits 0 to 3 are ``s1`` to ``s4``

``gate=`` and ``gates=`` are accepted for every leg with gates. A gate may
drive only one leg of a partition. Legs in different partitions may share
gates only with identical gate lists, and then they share one switch group.
All legs of both partitions must fit the 16 switch groups of the gate unit.

A leg's rails must be joined to each other by capacitors and voltage sources
alone, so that the voltage of each rail against the others is a sum of
states, inputs and constants. A rail reached only through a resistor or an
inductor is rejected.

With the gates off, a positive leg current flows through the lower diodes and
a negative one through the upper diodes. The destinations of a pattern are the
rail that the output node connects to for each current direction. A pattern
that shorts a rail is a shoot-through in both columns.

.. list-table::
   :header-rows: 1

   * - Leg and pattern
     - Positive current
     - Negative current
   * - half bridge: ``hi`` only / ``lo`` only / off / both
     - ``p`` / ``n`` / ``n`` / shoot-through
     - ``p`` / ``n`` / ``p`` / shoot-through
   * - boost: ``lo`` on / off
     - ``n`` / ``n``
     - ``n`` / ``p``
   * - diode
     - ``n``
     - ``p``

Pattern bits of gate slots that a leg does not use are ignored.

NPC leg patterns
~~~~~~~~~~~~~~~~

The pattern of an NPC leg has ``s1`` in bit 0 and ``s4`` in bit 3. Positive
current reaches the output node through ``s2`` or through the lower diodes.
With ``s2`` on it comes from ``p`` when ``s1`` is on too, and otherwise from
``o`` through the upper clamp diode. With ``s2`` off it comes from ``n``.
Negative current leaves through ``s3`` or through the upper diodes. With
``s3`` on it goes to ``n`` when ``s4`` is on too, and otherwise to ``o``
through the lower clamp diode. With ``s3`` off it goes to ``p``.

A pattern shorts a rail only when ``s2`` and ``s3`` are on together with
``s1`` or ``s4``. With ``s1`` the path runs from ``p`` through the three
switches and the lower clamp diode to ``o``, with ``s4`` from ``o`` through
the upper clamp diode and the three switches to ``n``, and with both from
``p`` to ``n``. Only these three patterns are shoot-throughs, so the
shoot-through mask of an NPC group is ``0xC080``. Patterns that a modulator
never produces but that short nothing, such as ``s1`` alone or ``s1`` with
``s4``, follow the rule above like any other pattern.

.. list-table::
   :header-rows: 1

   * - Pattern
     - Gates on
     - Positive current
     - Negative current
     - Shorts a rail
   * - 0
     - none
     - ``n``
     - ``p``
     - no
   * - 1
     - ``s1``
     - ``n``
     - ``p``
     - no
   * - 2
     - ``s2``
     - ``o``
     - ``p``
     - no
   * - 3
     - ``s1 s2``
     - ``p``
     - ``p``
     - no
   * - 4
     - ``s3``
     - ``n``
     - ``o``
     - no
   * - 5
     - ``s1 s3``
     - ``n``
     - ``o``
     - no
   * - 6
     - ``s2 s3``
     - ``o``
     - ``o``
     - no
   * - 7
     - ``s1 s2 s3``
     - shoot-through
     - shoot-through
     - ``p`` to ``o``
   * - 8
     - ``s4``
     - ``n``
     - ``p``
     - no
   * - 9
     - ``s1 s4``
     - ``n``
     - ``p``
     - no
   * - 10
     - ``s2 s4``
     - ``o``
     - ``p``
     - no
   * - 11
     - ``s1 s2 s4``
     - ``p``
     - ``p``
     - no
   * - 12
     - ``s3 s4``
     - ``n``
     - ``n``
     - no
   * - 13
     - ``s1 s3 s4``
     - ``n``
     - ``n``
     - no
   * - 14
     - ``s2 s3 s4``
     - shoot-through
     - shoot-through
     - ``o`` to ``n``
   * - 15
     - all
     - shoot-through
     - shoot-through
     - ``p`` to ``n``

Shoot-through
~~~~~~~~~~~~~

During a shoot-through the output node is taken to the middle of the rails
``p`` and ``n``, the leg current is drawn half from each of them, and ``p``
and ``n`` are shorted through the resistance given by ``.shoot_through``. A
leg has one shoot-through destination, so patterns 7 and 14 of an NPC leg,
which short one half of the link, are modeled as the short from ``p`` to
``n``. The model then discharges both capacitors of a split link where the
circuit would discharge one of them.

Machine
-------

``Mname a b c induction rs=.. rr=.. ls=.. lr=.. lm=.. poles=.. j=.. kf=.. tload=.. [speed=rad_per_s]``
is a star-connected induction machine with the neutral floating, modeled in
the stationary frame. ``ls`` and ``lr`` are the total stator and rotor
inductances (``lm`` must be smaller than both), ``poles`` the number of poles,
``j`` the inertia in kg m², ``kf`` the viscous friction in N m s, ``tload`` a
constant load torque in N m against the motion, and ``speed`` the initial
mechanical speed. A circuit holds at most one machine.

The states are the stator currents ``ialpha`` and ``ibeta`` and the rotor
fluxes ``psialpha`` and ``psibeta``, with the amplitude-invariant transform
``ialpha = ia`` and ``ibeta = (ia + 2 ib) / sqrt(3)``. With ``p = poles / 2``
and ``w`` the mechanical speed, the rotor flux follows
``dpsi/dt = (rr lm / lr) i - (rr / lr) psi + j p w psi`` in complex notation,
and the torque is ``3/2 p (lm / lr) (psialpha ibeta - psibeta ialpha)``.

Each terminal node must be the output node of a leg. A series inductor
between a leg and a terminal would carry the machine current again and form a
cut set, so its inductance belongs in the machine's leakage.

Partitions and coupling
-----------------------

``.partition A name ...`` and ``.partition B name ...`` list the elements of
each partition, over as many lines as needed. Every element must be in
exactly one. A netlist without ``.partition`` lines puts everything in
partition A.

``.couple name`` names a capacitor or an inductor whose value one partition
exports to the other. The elements of the other partition that touch the
coupled element's nodes see it as a source:

* A coupled capacitor is a voltage source in the other partition, whose
  current is exported back as a current source across the capacitor. The
  other partition must touch at least one of its nodes.
* A coupled inductor is a current source from ground into the node that the
  other partition touches, and that node's voltage is exported back as a
  voltage source to ground. The other partition must touch exactly one of its
  nodes, and both partitions must use ground.

A node that elements of both partitions touch, ground included, must be a
terminal of a coupled element. Only states may couple.

Directives
----------

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``.fullscale name value``
     - full scale of a state in volts or amperes. For a machine,
       ``Mname.i`` sets both stator currents, ``Mname.psi`` both rotor fluxes
       (Wb) and ``Mname.speed`` the speed (rad/s). States without one get the
       compiler's estimate.
   * - ``.output name v(n1[,n2]) [fs=value]`` or ``.output name i(Lname) [fs=value]``
     - an output row with its own full scale. Both nodes must be in one
       partition, and a node of a part with no path to ground needs a second
       node of the same part.
   * - ``.shoot_through ohms``
     - rail resistance during a shoot-through, default 10 mohm
   * - ``.pwm ...``
     - open-loop gate stimulus, see below
   * - ``.end``
     - end of the netlist

Gate stimulus
-------------

.. list-table::
   :header-rows: 1

   * - Line
     - Stimulus
   * - ``.pwm gate=hi,lo carrier=10k duty=0.6 dead=1u``
     - complementary pair, fixed duty cycle
   * - ``.pwm gate=hi,lo carrier=10k sine=m,f,phase_deg dead=1u``
     - complementary pair, sine-triangle modulation
   * - ``.pwm gate=lo carrier=10k duty=0.6``
     - single gate, no dead time
   * - ``.pwm npc gates=s1,s2,s3,s4 carrier=10k sine=m,f,phase_deg dead=1u``
     - NPC leg, two level-shifted carriers (``duty=`` from -1 to 1 also works)

Every ``.pwm`` line is evaluated on gate ticks ``k`` at ``t = k / 150 MHz``.
The carrier is a triangle that is 0 at ``t = 0``, rises to 1 at half the
carrier period and returns to 0 at its end. For a pair or a single gate the
reference is the duty, or ``0.5 + 0.5 m sin(2 pi f t + phase)``, and the
command is on at tick ``k`` when the reference is strictly greater than the
carrier. ``hi`` follows the command and ``lo`` its complement. For an NPC
leg the reference is ``m sin(2 pi f t + phase)`` (or the duty), ``s1`` is on
when it exceeds the carrier and ``s2`` when it exceeds the carrier minus one,
and ``s3`` and ``s4`` are their complements.

Dead time is an on-delay of ``round(dead x 150 MHz)`` ticks. A gate turns on
only after its command has been on for that many ticks and turns off at once,
so a pulse no longer than the dead time disappears. Every gate is off before
tick 0. Gates that no ``.pwm`` line names stay off. The compiler writes the
stimulus file from these lines for the length given by its ``--duration``
option, and the reference takes the same file.
