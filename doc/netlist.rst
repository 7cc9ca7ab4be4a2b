Circuit netlist
===============

A circuit is described in a SPICE-like text file with the extension
``.cir``. The model compiler turns it into a coefficient image, and the
ideal-switch reference reads the same file on its own. The first line is the
title, as in SPICE. Names are case-sensitive, node ``0`` is ground, and values
take the SPICE suffixes ``f p n u m k meg g``. A ``*`` starts a comment line
and ``;`` a comment to the end of the line. A ``+`` at the start of a line
continues the previous one.

Linear elements
---------------

.. list-table::
   :header-rows: 1

   * - Line
     - Element
   * - ``Rname n1 n2 value``
     - resistor
   * - ``Lname n1 n2 value [ic=amps]``
     - inductor, current from ``n1`` to ``n2`` through it; a state
   * - ``Cname n1 n2 value [ic=volts]``
     - capacitor, voltage ``v(n1) - v(n2)``; a state
   * - ``Vname n1 n2 dc value``
     - constant voltage source, ``v(n1) - v(n2) = value``
   * - ``Vname n1 n2 sin amplitude frequency phase_deg``
     - sine voltage source
   * - ``Iname n1 n2 dc value``
     - constant current source, from ``n1`` to ``n2`` through it

Every inductor current and capacitor voltage is a state of the partition
that holds the element. A loop of capacitors and voltage sources or a cut set
of inductors and current sources is rejected with an error, because the
state would not be independent.

Switch legs
-----------

Switches appear only inside legs. A leg has an output node, rails, and gate
numbers 0 to 31 that name the gate input pins. Every switch has an
antiparallel diode, and every diode is ideal. The leg's current is the current
that leaves the output node into the rest of the circuit, and it must be the
current of exactly one inductor connected to the output node.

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

With the gates off, a positive leg current flows through the lower diodes and
a negative one through the upper diodes. The destinations of a pattern are the
rail that the output node connects to for each current direction:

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
   * - NPC: s1 s2 / s2 s3 / s3 s4
     - ``p`` / ``o`` / ``n``
     - ``p`` / ``o`` / ``n``
   * - NPC: s2 only / s3 only / all off
     - ``o`` / ``n`` / ``n``
     - ``p`` / ``o`` / ``p``
   * - NPC: any other pattern
     - shoot-through
     - shoot-through

During a shoot-through the output node is taken to the middle of the rails and
the rails are shorted through the resistance given by ``.shoot_through``.

Machine
-------

``Mname a b c induction rs=.. rr=.. ls=.. lr=.. lm=.. poles=.. j=.. kf=.. tload=.. [speed=rad_per_s]``
is a star-connected induction machine with the neutral floating, modeled in
the stationary frame. Its states are the two stator currents and the two
rotor fluxes, and its speed is held by the machine unit. ``ls`` and ``lr`` are
the total stator and rotor inductances, ``kf`` the viscous friction in N m s,
``tload`` a constant load torque in N m, and ``speed`` the initial mechanical
speed. The terminal nodes must each connect to a leg output through an
inductor or directly to a leg output, and in the second case the machine's
stator current is the leg current.

Directives
----------

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``.partition A name ...`` and ``.partition B name ...``
     - the elements held by each partition. Every element is in exactly one.
   * - ``.couple name``
     - a capacitor voltage or inductor current that one partition exports to
       the other. Elements on both sides that touch the coupling node or
       branch see it as a source. Only states may couple.
   * - ``.fullscale name value``
     - the full scale of a state, in volts or amps. States without one get
       the compiler's estimate.
   * - ``.output name v(n1[,n2]) | i(Lname)``
     - an output row with its own full scale, ``.output name expr fs=value``
   * - ``.shoot_through ohms``
     - rail resistance during a shoot-through, default 10 mohm
   * - ``.pwm ...``
     - open-loop gate stimulus, see below
   * - ``.end``
     - end of the netlist

Gate stimulus
-------------

``.pwm gate=hi,lo carrier=10k duty=0.6 dead=1u`` gives a fixed duty cycle on a
triangle carrier. ``.pwm gate=hi,lo carrier=10k sine=m,f,phase_deg dead=1u``
gives sine-triangle modulation with index ``m`` of frequency ``f``. A single
gate takes ``gate=lo``. For an NPC leg ``.pwm npc gates=s1,s2,s3,s4 ...`` uses
two level-shifted carriers. The compiler writes the stimulus file from these
lines, with edges on gate ticks of 1/150 MHz, and the reference takes the same
file.
