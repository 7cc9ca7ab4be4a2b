Encoder emulation
=================

The encoder emulation gives the controller under test the A, B and Z lines of
an incremental encoder on the machine shaft. Once per step the speed
broadcast ``b(w)`` (output 2 of the machine unit) is latched at cycle 0 and
turned, on ``clk_core``, into a rate in quarter lines per gate cycle. The
rate crosses to ``clk_gate`` through a double buffer and a select toggle. The
gate domain adds it to a 32-bit fraction on every 150 MHz cycle and moves the
angle by one quarter line at each carry or borrow, so the angle is
interpolated between steps at the gate clock's 6.7 ns resolution. The lines
are registered in the gate domain and change one quarter line at a time.

The angle counts quarter lines from the index, modulo four times the lines
per revolution. A positive speed counts up and A leads B by a quarter line.

.. list-table::
   :header-rows: 1

   * - Quarter (angle modulo 4)
     - A
     - B
   * - 0
     - 1
     - 1
   * - 1
     - 0
     - 1
   * - 2
     - 0
     - 0
   * - 3
     - 1
     - 0

Z is high during quarter 0 of line 0, where A and B are both high, so it
comes once per revolution in either direction.

Rate
----

The speed ``w`` of the machine unit is the mechanical speed in rad/s, and
``b(w) = 131072`` stands for the speed full scale ``W`` (netlist chapter,
Machine). With ``N`` lines per revolution the angle moves by
``4 N w / (2 pi)`` quarter lines per second. In units of ``2^-32`` quarter
lines per gate cycle, and with ``S = W * 65536`` held in ENC_SPEED_SCALE,
this is ``b S N / (pi * 150e6)``. The hardware forms it by shift and add in
three products and truncates twice:

``G = floor(S * N * K / 2^24)``, ``R = sign(b) * min(floor(|b| * G / 2^28), 2^31 - 1)``

with ``K = 9556935``, which is ``2^52 / (pi * 150e6)`` rounded (relative
error 2.4e-8). The first truncation costs at most ``2 / (S N)`` of the rate
and the second at most one unit of ``R``, 0.035 quarter lines per second.
ENC_RATE reads ``R`` of the last step, and the testbench checks it against
this rule bit for bit.

The clamp at ``2^31 - 1`` is half a quarter line per gate cycle, 75 million
quarter lines per second, so A and B never change closer than two gate
cycles apart. As an example, ``W = 4000`` rad/s, ``N = 256`` and
``b = 100000`` give ``w = 3051.8`` rad/s, 497,300 quarter lines per second
and ``R = 14240942``.

The machine unit holds ``b(w(k+1))`` from about cycle 10 of step ``k``. It is
latched at cycle 0 of step ``k + 1``, and its rate reaches the gate domain
about 66 core cycles (0.73 us) later. The lines therefore follow the machine
speed 0.73 us late, held constant over each step.

Registers
---------

The registers sit in the unbanked space of the machine unit. They take
effect at the next step and can be written in any order.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - ``0x580100``
     - ENC_LINES
     - RW
     - [15:0] lines per revolution ``N``. 0 holds every line low and the
       angle at quarter 2. A new value keeps the quarter, so A and B do not
       jump, and moves the angle into line 0 if it lies beyond the new
       revolution.
   * - ``0x580104``
     - ENC_SPEED_SCALE
     - RW
     - [31:0] speed full scale ``W`` in rad/s, unsigned, 16 fraction bits
   * - ``0x580108``
     - ENC_RATE
     - R
     - rate ``R`` of the last step, two's complement

After a reset ENC_LINES and ENC_SPEED_SCALE are 0, so the lines stay low
until the host or the image loader writes them. The model compiler must
write ENC_SPEED_SCALE as ``round(W * 65536)``, where ``W`` is the machine's
speed full scale (``speed_fullscale`` of the ``machine`` section of its
report), and ENC_LINES as the encoder's lines per revolution, which the
netlist does not give yet. No pole-pair value is written, because ``w`` is
already the mechanical speed.

Crossing and resets
-------------------

The core side writes the word (``N`` and ``R``, 48 bits) into the buffer
half that the gate side is not reading and flips the select one core cycle
later. The gate side brings the select through two flops and takes the
word behind it. The word is then at least one core cycle old and stays put
for the rest of the step, so no handshake is needed. The select is off
every reset, and the core side sends nothing while its side of the crossing
to the gate domain is cleared.

.. list-table::
   :header-rows: 1

   * - Reset
     - Lines
     - After release
   * - core
     - low, the gate domain is held too
     - ENC_LINES and ENC_SPEED_SCALE are 0
   * - gate alone
     - low, rate and lines per revolution cleared
     - the angle restarts at quarter 2, half a line past the index, and
       moves from the first step that is sent after release. The angle
       before the reset is lost.

Starting at quarter 2, where A and B are low like the lines in reset, keeps
the first move after a reset a single quarter step.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Clock
     - Meaning
   * - ``reg_*``
     - in, out
     - core
     - register port of the units chapter, offsets ``0x80100`` to
       ``0x80108``, every other offset answered ERROR
   * - ``step_start``
     - in
     - core
     - cycle 0 of a step
   * - ``speed``
     - in
     - core
     - 18 bits, machine unit output 2, ``b(w)``
   * - ``core_clear``
     - in
     - core
     - core side of the crossing to ``clk_gate`` is cleared
   * - ``rst_gate``, ``gate_clear``
     - in
     - gate
     - gate reset and the gate side of the crossing cleared
   * - ``enc_a``, ``enc_b``, ``enc_z``
     - out
     - gate
     - encoder lines, registered

``encoder`` holds ``encoder_rate`` on ``clk_core`` and ``encoder_lines`` on
``clk_gate``, which are timed apart.

What was run
------------

``rtl/encoder/tb/run.sh`` builds the testbench in Verilator with a 90 MHz
core clock and a 150 MHz gate clock of unrelated phase, decodes the lines on
every gate cycle and runs the cases below. Each check is also run once
against a bad input or a changed design copy and must fail there.

.. list-table::
   :header-rows: 1

   * - Case
     - Setting
     - Result
   * - forward
     - ``b = 100000``, ``W = 4000``, ``N = 256``, 5 ms
     - 2487 edges against 2486.8, Z 1024 edges apart, A leads B
   * - reverse
     - ``b = -100000``, 5 ms
     - -2487 edges against -2486.8, Z 1024 edges apart, B leads A
   * - slow
     - ``b = 1500``, ``W = 300``, ``N = 1024``, 10 ms
     - 22 edges against 22.4
   * - zero
     - ``b = 0``, 2 ms
     - no edge
   * - clamp
     - ``b = -131072``, ``W`` and ``N`` at their largest
     - ENC_RATE ``0x80000001``
   * - disabled
     - ENC_LINES 0
     - every line low, no edge
   * - gate reset
     - gate reset for 20 steps in mid-run, then 1 ms
     - lines low in reset, 124 edges against 124.3 after it
   * - core reset
     - access in the first cycle after release
     - answered OK, ENC_LINES 0

No run on a board and no check with a real encoder interface has been made.
The routed delay of the buffer words against the select is not checked,
because the out-of-context runs time each clock domain alone.
