Event log
=========

Every unit reports events to the event log in the core domain, through a
toggle synchronizer where the unit runs on another clock. The log keeps the
last 256 events in a block RAM with the step number at which each was
logged. The unit is not built yet, and the counters of the system registers
hold the same information in the meantime.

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
