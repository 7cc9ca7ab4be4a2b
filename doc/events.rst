Event log
=========

Every unit reports events to the event log in the core domain, through a
toggle synchronizer where the unit runs on another clock. The log keeps the
oldest 256 events not yet read in a block RAM, each with the step number at
which it occurred. The counters of the system registers count the same
events and do not depend on the log.

An entry is 64 bits: the step number [39:0], the code [47:40] and an argument
[63:48]. The host pops the oldest entry by reading EVENT_LOW (``0x000100``),
which latches EVENT_HIGH (``0x000104``). An empty log reads as code 0. When
the log is full the newest event is dropped and EVENT_DROPPED (``0x000108``)
counts it.

.. list-table::
   :header-rows: 1

   * - Code
     - Event
     - Argument
   * - ``0x01``
     - step started by the fallback timebase
     - none
   * - ``0x02``
     - shoot-through pattern in a frame
     - groups
   * - ``0x03``
     - step not converged
     - partition
   * - ``0x04``
     - state or output row saturated
     - partition
   * - ``0x05``
     - step overrun
     - partition
   * - ``0x06``
     - domain reset ended
     - domain (0 gate, 1 dac, 2 sdram, 3 eth, 4 rx)
   * - ``0x07``
     - PLL lost lock
     - PLL (0 A, 1 B, 2 C)
   * - ``0x08``
     - coefficient bank swapped
     - new active bank
   * - ``0x09``
     - bank write answered BUSY
     - none
   * - ``0x0A``
     - trip line asserted
     - trip lines
   * - ``0x0B``
     - RXC stopped
     - none
   * - ``0x0C``
     - capture trigger
     - trigger source
   * - ``0x0D``
     - DAC code clamped
     - channels of the step, low 16

Sources
-------

A unit on ``clk_core`` raises line ``c`` of ``core_events`` for one cycle to
log code ``c``, with its argument on ``core_arguments[c]`` in the same
cycle. Line 0 is not used. A unit on another clock writes a word
(code [23:16], argument [15:0]) and flips its toggle in the same cycle of
its own clock. It must keep the word until it flips the toggle again, at
least 8 core cycles (89 ns) later, and must never send code 0. The toggle
and the word are off every reset of the source domain, so a reset never
flips a toggle and no event appears that was not sent.

.. list-table::
   :header-rows: 1

   * - Input
     - Clock
     - Entry
   * - ``core_events[c]``, ``core_arguments[c]``, ``c`` 1 to 15
     - core
     - code ``c``, the argument of that cycle
   * - ``gate_event_toggle``, ``gate_event_word``
     - gate
     - the word
   * - ``dac_event_toggle``, ``dac_event_word``
     - dac
     - the word
   * - ``sdram_event_toggle``, ``sdram_event_word``
     - sdram
     - the word
   * - ``eth_event_toggle``, ``eth_event_word``
     - eth
     - the word
   * - ``rx_event_toggle``, ``rx_event_word``
     - rx
     - the word, only while the core side of the crossing from rx is open

Each toggle passes two core flops. The rx toggle is also guarded by
``rx_event_open`` and ``rx_event_clear``, the core side of the crossing from
``clk_rx``, because RXC can stop or glitch while the core runs. While the
side is cleared a change of the toggle is absorbed, so an event that was in
flight when the rx domain entered reset is logged whole or not at all.

Order and losses
----------------

The log writes one entry per core cycle. Events wait in one slot per
source, and the waiting source with the lowest number is written first
(core lines 1 to 15, then gate, dac, sdram, eth and rx). Events of different
cycles are therefore logged in the order they occurred, except that events
waiting at the same time are written in that order. No event waits longer
than 20 cycles, so its entry keeps the step number of the cycle it occurred
in, even across a step start. Every entry taken from a slot is also shown for
one cycle on ``event_code`` and ``event_valid`` for the capture trigger,
whether or not the log had room for it.

EVENT_DROPPED counts an event that found the log full, and an event of a
source whose slot still held its previous event. Reading EVENT_LOW of an
empty log returns 0 and latches 0 into EVENT_HIGH. EVENT_HIGH and
EVENT_DROPPED have no side effect, and every write to the three registers
is answered ERROR. Each read is answered two cycles after its request. A
core reset empties the log and zeroes EVENT_DROPPED.

Ports
-----

Besides the sources above, the log has the register port of the units
chapter for the offsets ``0x000100`` to ``0x000108`` of the system unit,
every other offset answered ERROR, and ``step_count`` of the step scheduler,
of which bits 39 to 0 are stored.

What was run
------------

``rtl/events/tb/run.sh`` builds the testbench in Verilator with the core
clock at 90 MHz and the five other domains at 150, 50, 100, 125 and 125 MHz
plus 250 ppm, and runs the cases below. Each check is also run once against
a bad input or a changed design copy and must fail there.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - 40 core and 40 domain events spread over 40 steps
     - logged in order with their steps and arguments
   * - all 15 core lines in cycle 88 of a step
     - logged in line order, each with the step before the step start
   * - a line that pulses again while it waits
     - one EVENT_DROPPED
   * - 300 events without a read
     - the first 256 logged, EVENT_DROPPED 44, 300 codes at the trigger,
       then an empty log reads 0
   * - 50 events from each of the five domains, interleaved
     - 250 entries, each domain's in order with its own words
   * - RXC stops 0 to 3 rx cycles after each of 20 events and flips the
       source toggle while the rx domain is in reset
     - 13 of 20 logged, the rest dropped whole, no phantom entry (40
       entries with the guard removed)
   * - register rules, and a core reset followed by an access in the first
       cycle after release
     - ERROR for writes and unmapped offsets, empty log after the reset
