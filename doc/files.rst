File formats
============

The model compiler, the bit-exact model, the reference and the testbench
exchange four kinds of text file. Every file starts with a title line that
names its kind and version, and lines that start with ``#`` are comments.

Coefficient image
-----------------

The image is the list of register writes that loads one coefficient set. The
first line is ``# aventurine image 1``. Every other non-comment line is one
write, an address and a value, each as eight hexadecimal digits:

.. code-block:: text

   # aventurine image 1
   # circuit boost
   00100000 0001f3a2
   00104000 0000000a

Banked tables are written with bit 16 of the address clear. A loader that
fills bank 1 sets bit 16 of every banked address (bit 19 clear, unit 1, 2, 3 or 5)
and leaves the others alone. Writes are applied in file order, and the image
never relies on reset values. Unbanked writes, such as host input values,
the machine speed and the DAC settings, take effect at once, also when the
banked part of the image goes into the inactive bank.

Circuit description
-------------------

The compiler writes ``<circuit>.meta.json`` next to the image. It names every
state, output row, test row, external input and source slot of both
partitions with its full scale in SI units, lists the switch groups with
their gates, and gives the coupling between the partitions. The accuracy run
reads the names and full scales from it. The fields are listed in the
compiler's chapter.

Gate stimulus
-------------

The first line is ``# aventurine stimulus 1``. Every other line gives a gate
tick, counted at 150 MHz from the start of the run, and the level of all 32
gate inputs from that tick on, in hexadecimal:

.. code-block:: text

   # aventurine stimulus 1
   0 00000000
   150 00000001

Ticks are strictly increasing. Window ``k`` of the gate domain covers ticks
``150k`` to ``150k + 149``, and its frame is used by solver step ``k``. The
reference takes the same edges at time ``tick / 150 MHz``.

Trace
-----

The bit-exact model and the reference write CSV with one line per step and a
header line naming the columns. The model writes raw words (``A.x3``,
``B.y0``, ``dac5``) and the reference writes SI values under the names of the
circuit description.
