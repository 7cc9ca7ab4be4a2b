SDRAM controller and capture path
=================================

Capture records travel from the core clock through an asynchronous FIFO to
``clk_sdram``, where a writer hands them word by word to the SDRAM
controller. The controller serves a write port for capture and a read port
for readback toward the Ethernet side, and it owns one 256 Mbit x16 SDR
SDRAM (4 banks, 8192 rows, 512 columns) at 100 MHz with CAS latency 2. The
record format, the ring and the readback rules are those of the capture
chapter. This chapter gives the design that implements them and the timing
budget of the SDRAM pins.

Controller
----------

``sdram_controller`` runs on ``clk_sdram`` only. The mode register sets
burst length 1, so every READ or WRITE moves one word and a new column can be
given on every cycle. A transaction opens one row, moves up to 32 words of
one port while that port keeps presenting addresses in the row, and closes
the row with PRECHARGE ALL. Only one row is open at a time, so bank
interleaving is not used. When both ports wait, they take turns, and a
pending refresh goes ahead of both.

Word address bits map to the part as below, so a 32-byte record (16 words)
never crosses a row and 32 consecutive records fill one row.

.. list-table::
   :header-rows: 1

   * - Word address bits
     - SDRAM
   * - 8 to 0
     - column
   * - 10 to 9
     - bank
   * - 23 to 11
     - row

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``write_valid``, ``write_ready``
     - in, out
     - one word is written in every cycle in which both are high
   * - ``write_address``, ``write_data``
     - in
     - 24-bit word address and 16-bit word, held while ``write_valid`` waits
   * - ``read_valid``, ``read_ready``
     - in, out
     - one word address is taken in every cycle in which both are high
   * - ``read_address``
     - in
     - 24-bit word address
   * - ``read_data_valid``, ``read_data``
     - out
     - the words in the order of their addresses, 5 cycles after the handshake
   * - ``sdram_cke``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``,
       ``sdram_a``, ``sdram_ba``, ``sdram_dqm``, ``sdram_dq_out``,
       ``sdram_dq_oe``
     - out
     - from registers, then once more through the I/O registers of
       ``hil_top``, so they reach the pins one cycle later
   * - ``sdram_clk_enable``
     - out
     - D0 of the ODDRX1F that forwards ``clk_sdram_ps`` to ``sdram_clk``
   * - ``sdram_dq_in``
     - in
     - from the input register of the I/O cell on ``clk_sdram``
   * - ``clk_sdram_ps``
     - in
     - not used inside, see the capture scheme below

Neither ready output is high while ``rst_sdram`` is asserted or while the
initialization runs. The ready outputs depend on the address that the port
presents, because a word outside the open row ends the transaction.

Initialization and refresh
~~~~~~~~~~~~~~~~~~~~~~~~~~

After ``rst_sdram`` ends, the controller starts the clock with CKE low,
raises CKE after 100 us, and after 200 us in all issues PRECHARGE ALL, eight
AUTO REFRESH commands and LOAD MODE REGISTER (``0x020``). A reset of the
SDRAM domain stops the clock and drops CKE, so the part goes through the same
sequence again and its contents are not relied on.

The refresh timer asks for one AUTO REFRESH every 750 cycles (7.5 us),
against 64 ms / 8192 = 7.8125 us. A request waits for the transaction in
progress, at most 32 words plus the row overhead (about 40 cycles), so the
average rate always stays ahead of the part's need and no request is lost.

Command timing
~~~~~~~~~~~~~~

The figures below are those of a -7E or -75 grade 256 Mbit x16 part and are
assumed, because the specification does not name the part. Each is a
parameter of the controller.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Assumed figure
     - Cycles at 100 MHz
   * - tRCD, ACTIVE to READ or WRITE
     - 20 ns
     - 2
   * - tRP, PRECHARGE to ACTIVE or REFRESH
     - 20 ns
     - 2
   * - tRAS, ACTIVE to PRECHARGE
     - 44 ns
     - 5
   * - tRC, ACTIVE to ACTIVE
     - 66 ns
     - 7
   * - tRFC, REFRESH to any command
     - 66 ns
     - 7
   * - tWR, last write to PRECHARGE
     - 15 ns
     - 2
   * - tMRD, LOAD MODE to ACTIVE
     - 2 cycles
     - 2
   * - CAS latency
     - 2 at 10 ns (tCK at CL2 7.5 ns or less)
     - 2

Bandwidth
~~~~~~~~~

A capture record is written in one transaction: ACTIVE at cycle 0, WRITE at
cycles 2 to 17, PRECHARGE at 19 after tWR and the next ACTIVE at 21. That is
21 cycles for 32 bytes. A readback transaction of 32 words takes ACTIVE at
0, READ at 2 to 33, PRECHARGE at 34 and the next ACTIVE at 36, or 36 cycles
for 64 bytes. A refresh costs tRFC plus at most tRP, 9 cycles in 750.

.. list-table::
   :header-rows: 1

   * - Load at 100 MHz
     - Share of the cycles
   * - capture writes, 32 MB/s, one 21-cycle record per microsecond
     - 21 %
   * - readback, 32 MB/s, 36 cycles per 64 bytes
     - 18 %
   * - refresh, 9 cycles per 750
     - 1.2 %
   * - total
     - 40 %

With only 16-word transactions on both ports, about 20.5 cycles per 32 bytes
and the refresh share, the part moves about 154 MB/s, which is the usable
figure against which the 66 MB/s of the load is set (the capture chapter
states about 140).

Timing budget of the SDRAM pins
-------------------------------

Every command, address, mask and DQ output is registered in its I/O cell on
``clk_sdram``, DQ is taken by the input register of its I/O cell on
``clk_sdram``, and ``sdram_clk`` is ``clk_sdram_ps`` forwarded through an
ODDRX1F. The phase ``phi`` of ``clk_sdram_ps`` behind ``clk_sdram`` therefore
places the SDRAM clock edge inside the command eye, and with CAS latency 2 a
READ launched at a pin edge returns its word to the input register exactly
three ``clk_sdram`` cycles (30 ns) later. The controller counts on that
fixed capture edge (``CAPTURE_STAGE``). nextpnr does not time the pins, so
the budget below is done by hand. Every figure marked (a) is assumed and must
be replaced by the data sheets and the board.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value, ns
   * - ECP5 clock-to-pad of an I/O output register or ODDRX1F, LVCMOS33, PLL
       clock, min to max (a)
     - 2.5 to 4.5
   * - skew between the clock-to-pad of ``sdram_clk`` and any other SDRAM
       output, both on the same primary clocks of PLL B (a)
     - 0.5
   * - input register setup and hold at the pin, no input delay (a)
     - 0.5 and 1.0
   * - board flight time of any SDRAM trace, min to max (a)
     - 0.4 to 0.8
   * - flight time mismatch between ``sdram_clk`` and any other line (a)
     - 0.2
   * - SDRAM input setup tIS and hold tIH (a)
     - 1.5 and 0.8
   * - SDRAM access time tAC at CL2 and output hold tOH (a)
     - 5.4 and 2.7
   * - SDRAM output turn-off tHZ (a)
     - 5.4

Time 0 is the ``clk_sdram`` edge at which the I/O registers launch a command.
The SDRAM clock edge ``k`` then lies at ``10k + phi + tCO + flight``.

.. list-table::
   :header-rows: 1

   * - Check
     - Arithmetic
     - Margin at phi 5.0 (180 degrees), ns
     - Margin at phi 6.67 (240 degrees), ns
   * - command, address, mask and write data setup at the SDRAM
     - ``phi - 0.5 - 0.2 - tIS``
     - 2.8
     - 4.5
   * - the same, hold at the SDRAM
     - ``10 - phi - 0.5 - 0.2 - tIH``
     - 3.5
     - 1.8
   * - read word valid at the FPGA pin, from
     - ``10 + phi + 4.5 + 0.8 + tAC + 0.8``
     - 26.5
     - 28.2
   * - read word valid at the FPGA pin, until
     - ``20 + phi + 2.5 + 0.4 + tOH + 0.4``
     - 31.0
     - 32.7
   * - read capture setup at the 30 ns edge
     - ``30 - from - 0.5``
     - 3.0
     - 1.3
   * - read capture hold at the 30 ns edge
     - ``until - 30 - 1.0``
     - 0.0
     - 1.7
   * - SDRAM off the bus after a READ, before the first WRITE 5 cycles later
     - ``50 + 1.0 - (30 + phi + 4.5 + 0.8 + tHZ + 0.8)``
     - 4.5
     - 2.8

At 180 degrees the read capture has no hold margin with these figures, so the
budget asks for ``clk_sdram_ps`` at 240 degrees, ``CLKOS3_CPHASE`` 6 in PLL B
(four VCO periods of 1.67 ns after ``CLKOS``), which leaves at least 1.3 ns
on every check. The read eye is 4.5 ns wide before setup and hold, and
the spread of the assumed clock-to-pad figure (2 ns) is the largest term in
it. If the real spread is larger, a DELAYG on the DQ inputs or a finer
``CLKOS3_FPHASE`` moves the eye. The write turnaround needs no check
because the controller never issues a READ within 5 cycles after a WRITE.

Capture path
------------

``capture_unit`` builds a record at every ``outputs_done`` while capture is
enabled. Over 23 core cycles it writes four words of the 64-bit record number
and the 16 channel words, each ``sat(rnd(value, 2), 16)`` of its selected
signal, into one 32-word slot of a 1024 x 16 block RAM. The slot is
published by the Gray write pointer (6 bits, 32 slots) one cycle after its
last word, so a partial record is never visible to the SDRAM side. A record
that finds the FIFO full, or the crossing closed, is dropped, but its number
is still used.

On ``clk_sdram`` the writer copies a published slot into a small LUT RAM, then
streams the 16 channel words to the write port at word address
``(n mod 2^20) * 16``. The record number itself is not stored in the SDRAM.
The write head ``W`` becomes ``n + 1`` when the first word of record ``n`` is
taken by the controller, which is no later than the WRITE command of that
word. ``write_floor`` is the oldest record still readable, the larger of
``W - 2^20`` and the number of the first record written after a gap.

Neither Gray pointer is ever reset. A reset of either domain closes the
crossing through the handshake of the clocks and resets chapter, and while
``sdram_clear`` is high the writer moves its read pointer up to the
synchronized write pointer. That empties the FIFO without a jump back to
zero, so the core side never sees a pointer that was not reached by single
steps while it was open.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Signals
     - Method
     - Bound
   * - core to sdram
     - write pointer
     - 6-bit Gray, 2 flops
     - the slot's words are in the block RAM one core cycle before the
       pointer changes
   * - sdram to core
     - read pointer
     - 6-bit Gray, 2 flops
     - the core side sees free slots late, never early
   * - core to sdram to core
     - ``W`` for the WRITE_HEAD register
     - 64-bit snapshot, request and answer toggles through 2 flops each
     - the snapshot is written one ``clk_sdram`` cycle before its answer
       toggles, and the register is at most about 80 ns old

Readback
~~~~~~~~

``capture_readback`` runs on ``clk_sdram`` between the Ethernet side and the
read port of the controller. It takes a request of a first record number and
a count (at most 32), reads ``W`` and ``write_floor`` and answers as the
capture chapter says. The data words leave as they return, and the header
follows the last word, because its overwritten flag is decided only after
the last word was read. The Ethernet side must keep up to 512 words before
it sends a packet with the header in front.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``request_valid``, ``request_ready``
     - in, out
     - a request is taken in a cycle in which both are high, never in reset
   * - ``request_first``, ``request_count``
     - in
     - 64-bit first record number and 6-bit count, above 32 read as 32
   * - ``write_head``, ``write_floor``
     - in
     - from ``capture_unit``, ``clk_sdram``
   * - ``read_*``
     - out, in
     - to the read port of the controller
   * - ``data_valid``, ``data``
     - out
     - one 16-bit word of the packet, channel 0 of the first record first
   * - ``header_valid``
     - out
     - one cycle after the last word, with the fields below
   * - ``header_first``, ``header_records``, ``header_flags``,
       ``header_head``
     - out
     - the header fields of the capture chapter

Port changes
~~~~~~~~~~~~

``capture_unit`` has the ports of its stub plus two outputs on ``clk_sdram``,
``write_head[63:0]`` and ``write_floor[63:0]``. ``capture_readback`` is placed
in ``hil_core`` between the read request of the Ethernet side and the read
port of the controller, so that port of the Ethernet side becomes the request
and header port above.

What was run
------------

``rtl/sdram/tb/run.sh`` and ``rtl/capture/tb/run.sh`` run the unit tests in
Verilator. The testbench holds its own behavioral SDRAM, which checks tRCD,
tRP, tRAS, tRC, tRFC, tWR, tMRD, the mode register, the initialization, the
refresh rate (never more than one interval behind 8192 per 64 ms) and the
data bus, and returns the written words at CAS latency 2 on the edge that the
budget gives. The capture tests run the capture unit, the readback, the
controller and this SDRAM behind the reset handshake of ``hil_resets``.

.. list-table::
   :header-rows: 1

   * - Test
     - Result
   * - ``write_read``, 2945 words in runs of 1 to 40, some across rows
     - every word read back
   * - ``rates``, a 16-word write and a 16-word read every microsecond
     - 32.0 and 31.9 MB/s, longest wait 44 cycles for a write, 30 for a read
   * - ``refresh_load``, the same for 12 ms of records
     - 1608 refreshes, largest refresh debt 0.89 intervals
   * - ``saturate``, both ports always full
     - 109.7 MB/s written and 57.6 MB/s read, 167.3 MB/s in all
   * - ``reset``, reset in mid-traffic and a write in the first cycle after
     - the write waits for the initialization and reads back
   * - ``basic``, 300 records read back in packets of 1 to 32
     - every word, WRITE_HEAD 300
   * - ``registers``, ``triggers``
     - every register, host, event, four comparator modes, pretrigger
   * - ``reset_sdram``, SDRAM-domain reset in mid-readback, then a request held
       through it
     - request taken in the first cycle after the reset, lost records
       flagged, no record written twice
   * - ``rates`` of the capture path, 32-record packets back to back
     - 137.1 MB/s read back while capture keeps up
   * - ``capture_lap``, a ring of 64 records, 407 packets
     - 157 clean and correct, 159 older than a lap, 89 flagged after the read,
       a retry after the wrap flagged

Every check is also run once on a bad input and fails as it should: 16
controllers or testbench settings with a timing parameter, the CAS latency,
the capture edge, the refresh interval, the power-up time, the bus or the
data spoiled, and 10 faulty copies of the capture design (among them the
overwritten flag decided at the request, a read pointer cleared to zero and
a ready during reset) plus one spoiled expectation. The out-of-context timing is in the run record of the
capture path.

The budget above was not checked against a data sheet of the chosen part or
a board. No test of the full ``hil_core`` with these units has been run,
because the stubs are still in place, and the core-domain reset was not
tested on its own, because it resets every domain.
