Clocks and resets
=================

Every clock of the image comes from the 25 MHz oscillator through three
EHXPLLL, except ``clk_rx``, which is the receive clock of the PHY. Each clock
drives its own domain, and each domain has its own reset that is asserted at
once and released on its own clock. Clocks from different PLLs and
``clk_rx`` are treated as asynchronous, and every signal between two domains
goes through one of the crossings listed below. ``hil_clocks`` holds the PLLs
and the power-on reset, and ``hil_resets``, inside ``hil_core``, holds the
reset of every domain and both sides of the reset handshake of every
crossing, so the testbench drives the same reset logic as the device.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - MHz
     - Source
     - Used by
   * - ``clk_osc``
     - 25
     - pin A19, dedicated input of the upper right PLL, and the primary
       clock network
     - PLL references, power-on counter
   * - ``clk_core``
     - 90
     - PLL A ``CLKOP``
     - partitions, scheduler, register bus, machine unit, analog output
       scaling, core side of every crossing
   * - ``clk_gate``
     - 150
     - PLL B ``CLKOP``
     - gate capture, trip and encoder lines
   * - ``clk_sdram``
     - 100
     - PLL B ``CLKOS``
     - SDRAM controller and its I/O registers
   * - ``clk_sdram_ps``
     - 100, 240 degrees
     - PLL B ``CLKOS3``
     - ``sdram_clk`` through an ODDRX1F
   * - ``clk_dac``
     - 50
     - PLL B ``CLKOS2``
     - DAC serializers, their I/O registers, ``dac_sclk`` through an ODDRX1F
   * - ``clk_eth``
     - 125
     - PLL C ``CLKOP``
     - MAC transmit, UDP, bridge, RGMII transmit ODDRX1F
   * - ``clk_eth90``
     - 125, 90 degrees
     - PLL C ``CLKOS``
     - ``rgmii_txc`` through an ODDRX1F, centred in the transmit data
   * - ``clk_rx``
     - 125
     - ``rgmii_rxc`` on B11 (PCLKT0_0)
     - RGMII receive IDDRX1F and the MAC receive front end

PLL settings
~~~~~~~~~~~~

Every PLL takes its feedback from ``CLKOP``. The divider and phase values are
the ones ``ecppll`` computes for the same outputs, and so are the loop filter
attributes (``ICP_CURRENT`` 12, ``LPF_RESISTOR`` 8, ``MFG_ENABLE_FILTEROPAMP``
1, ``MFG_GMCREF_SEL`` 2).

.. list-table::
   :header-rows: 1

   * - PLL
     - ``CLKI_DIV``
     - ``CLKFB_DIV``
     - VCO, MHz
     - Output dividers, ``CPHASE``/``FPHASE``
   * - A
     - 5
     - 18
     - 720
     - ``CLKOP`` 8, 4/0
   * - B
     - 1
     - 6
     - 600
     - ``CLKOP`` 4, 2/0. ``CLKOS`` 6, 2/0. ``CLKOS2`` 12, 2/0.
       ``CLKOS3`` 6, 6/0
   * - C
     - 1
     - 5
     - 625
     - ``CLKOP`` 5, 2/0. ``CLKOS`` 5, 3/2

For PLL A, ``ecppll -i 25 -o 90`` returns the same input and feedback
dividers but a 630 MHz VCO with ``CLKOP_DIV`` 7. The image keeps the 720 MHz
VCO of the architecture with ``CLKOP_DIV`` 8, and ``CLKOP_CPHASE`` 4 follows
the rule that ``ecppll`` applies to the primary output (half the divider).
The 240 degree phase of ``clk_sdram_ps`` (``CLKOS3_CPHASE`` 6) comes from the
SDRAM timing budget, whose figures are assumed. A secondary output at 0 degrees carries the primary
output's ``CPHASE``, and one step of ``CPHASE`` is one VCO period (1.67 ns in
PLL B, 1.6 ns in PLL C).

In the first routed run nextpnr placed PLL C on the upper right site, the one
with the dedicated oscillator input, and PLL A and B on the upper left and
lower right sites, fed from the primary clock network.

Resets
------

A reset request of a domain is the OR of its sources. ``domain_reset`` asserts
``rst`` and ``in_reset`` at once and synchronizes the release through three
flops. Every partner side (``crossing_side``) sees ``in_reset`` through two
flops, and in that same cycle it closes (``open`` low) and starts to clear
its side of the crossing on its own clock. It acknowledges one cycle later.
The domain clears its own side (``crossing_clear``, exported by
``hil_resets`` as ``*_in_reset``) only once every partner has acknowledged,
because a partner that still samples a toggle or a Gray pointer would take
the clear for a transfer. It then holds 8 more cycles and releases ``rst``,
``in_reset`` and the clear together. When ``in_reset`` falls the partner
drops its acknowledge and opens one cycle later. So no port accepts a
transfer while the logic behind it is in reset, and no side sees a transfer
that was never made.

``rst`` itself drives only a few loads. Every unit, every block of gate
capture and the crossing sides of each domain take their own copy of it
(``reset_copy``), a kept register that asserts with ``rst`` and releases one
cycle after it, so the reset reaches each unit from a register placed next to
it. The status that partners see is the crossing sides' copy, so a partner
never opens a crossing while the units on this side are still held.

The crossing clear is formed from ``in_reset`` and the synchronized
acknowledges, so it is a gate, not a register. Every unit that takes it, and
every synchronizer of another domain that reads it as a status, takes its own
register copy (``clear_copy``), placed next to it. The copy asserts and
releases one cycle after the clear, so it releases in the same cycle as the
unit's reset copy, and a partner, which sees the release through two flops of
its own clock, still opens only after it.

Note that ``*_in_reset`` therefore rises some cycles after ``rst`` of the
same domain. The reset of a domain, as the testbench and the table below use
the term, lasts while its ``rst`` is high.

.. list-table::
   :header-rows: 1

   * - Domain
     - Reset sources
     - Partners
   * - core
     - power-on, PLL A unlocked
     - gate, dac, sdram, eth, rx
   * - gate
     - power-on, PLL B unlocked, SOFT_RESET[0], core reset
     - core
   * - dac
     - power-on, PLL B unlocked, SOFT_RESET[1], core reset
     - core
   * - sdram
     - power-on, PLL B unlocked, SOFT_RESET[2], core reset
     - core, eth
   * - eth
     - power-on, PLL C unlocked, SOFT_RESET[3] until it clears itself, core reset
     - core, sdram, rx
   * - rx
     - power-on, PLL C unlocked, SOFT_RESET[3] until it clears itself, RXC
       stopped, eth reset
     - eth, core

The power-on reset lasts 256 ``clk_osc`` cycles (10.2 us) after
configuration. Registers without a reset start at their configuration value,
0 unless the RTL declares another, and the pointers and toggles of the
crossings rely on that. Every domain is held while the core is in reset, and rx while
eth is, so a crossing never reopens on one side before the other side has
left its reset. A partner whose clock is known to be stopped, because its PLL
is unlocked or RXC has stopped, counts as having acknowledged, because it
could not answer and would otherwise hold the domain in reset for as long as
its clock is gone.

The RXC monitor counts ``clk_rx`` in a 3-bit counter that has no reset and
brings its top bit into ``clk_eth`` through two flops. RXC counts as stopped
when that bit has not changed for 64 ``clk_eth`` cycles (512 ns), and as
running again at its next change.

What a reset of one domain does
-------------------------------

.. list-table::
   :header-rows: 1

   * - Domain
     - While in reset
     - After release
   * - core
     - every other domain is held too. This happens only at power-on and when
       PLL A loses lock.
     - bank 0 is active with nothing pending, the counters are zero, and the
       fallback timebase decides the first step 92 cycles after release. The
       units see its ``step_start`` one cycle later, and MISSING_FRAME_COUNT
       reads at least 1. EPOCH, which has no reset, is incremented once when
       the eth reset that follows ends.
   * - gate
     - no frame arrives, so the scheduler starts a step every 90 cycles with
       the counts of the last complete frame and counts each as a missing
       frame. STATUS[5] is set. A pending commit stays pending, and a banked
       write behind it is answered BUSY at the limit of the register map
       (Bus transfers).
     - the gate unit takes ``target_bank``, waits for the next
       ``step_marker`` edge and opens a shortened, incomplete window, so the
       next complete frame arrives at cycle 89 or 90 of a fallback step,
       counted by the scheduler from its decision, and the scheduler returns
       to the locked mode. A pending commit completes on the first complete
       frame.
   * - dac
     - ``dac_sync_n`` is high and the data lines are low at the fabric side
       from the moment ``rst_dac`` is asserted, and at the pins from the next
       DAC edge, also when that edge comes only after PLL B relocks. A frame in
       progress is cut short and no frame starts. The assumed DAC aborts a
       write whose ``dac_sync_n`` rises before the 16th bit, so every DAC
       keeps its last code. The core side still scales every step's outputs
       but does not hand them over.
     - the next step's outputs start a full frame.
   * - sdram
     - the SDRAM clock stops and CKE is low. Capture records are dropped with
       their numbers used, and a CAPTURE_READ is answered at once without
       records, as the capture chapter says.
     - the controller repeats its power-up sequence of 200 us, and capture
       resumes with the first record that it writes.
   * - eth and rx
     - the bridge and the MAC are held, ``phy_reset_n`` is low, and stepping
       and the DACs go on.
     - EPOCH is incremented once when the eth reset ends.
   * - rx alone (RXC stopped)
     - the receive front end is held, eth runs.
     - the receive side reopens after eth acknowledges.

Core ports
----------

``hil_top`` drives ``hil_core`` with the clocks and reset sources below, and
its register bridge is the master of the register bus port (register map,
Bus transfers). The pin-side ports
carry the values at the fabric side of the I/O registers of ``hil_top``, so
an output appears at its pin one cycle of its clock later, and a gate input
is sampled one ``clk_gate`` cycle earlier at the pin.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk_core``, ``clk_gate``, ``clk_dac``, ``clk_sdram``,
       ``clk_sdram_ps``, ``clk_eth``, ``clk_rx``
     - in
     - the clocks of the table above
   * - ``power_on_reset``
     - in
     - asynchronous, high while the device starts
   * - ``pll_lock[2:0]``
     - in
     - lock of PLL A, B and C, asynchronous
   * - ``req_*``, ``rsp_*``
     - in, out
     - register bus master, ``clk_core``
   * - ``gate_pins[31:0]``
     - in
     - gate inputs after their I/O registers, ``clk_gate``
   * - ``trip_out``, ``enc_a``, ``enc_b``, ``enc_z``
     - out
     - ``clk_gate``
   * - ``dac_sdi[15:0]``, ``dac_sync_n``
     - out
     - ``clk_dac``, one cycle ahead of the pins
   * - ``rgmii_*``
     - in, out
     - RGMII data and control as the rising and falling halves of the DDR
       cells, receive on ``clk_rx``, transmit on ``clk_eth``
   * - ``phy_*``
     - in, out
     - MDC and MDIO of the management master on ``clk_core``, and
       ``phy_reset_n``
   * - ``udp_*``, ``capture_request_*``, ``capture_answer_*``
     - in, out
     - UDP payloads and the capture readback port of the register bridge,
       ``clk_eth``
   * - ``sdram_*``
     - in, out
     - SDRAM controller on ``clk_sdram``. ``sdram_clk_enable`` drives the
       ODDRX1F of ``sdram_clk`` on ``clk_sdram_ps``.
   * - ``flash_*``
     - in, out
     - SPI lines of the flash controller, ``clk_core``
   * - ``rst_core``, ``rst_eth``, ``*_open``, ``*_clear``, ``epoch``
     - out
     - resets and crossing state for the register bridge in ``hil_top``

Crossings
---------

The routed column gives the largest routed delay between the two clocks,
taken over the six finished seeds of the run record *Floorplan attempt 12:
kept window-flag stages* (8 inputs seeds 4 and 2, 12 inputs seeds 1 to 4),
the layout of the RTL at commit 928f863. It covers every path between that
pair of clocks, not only the crossing of its row.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Method
     - Bound
     - Routed, ns
   * - gate
     - core
     - gate frame and its header (complete, bank, shoot-through groups)
     - ping-pong buffer, header register and frame toggle through 2 core
       flops
     - toggle seen within 3 core cycles (33.3 ns). The header is loaded one
       gate cycle before the toggle flips, the counts earlier.
     - 2.78
   * - core
     - gate
     - read half of the frame buffer
     - level through 2 gate flops
     - moves only when a complete frame arrives, about 120 gate cycles
       before the next copy starts
     - 4.78
   * - gate
     - core
     - trip status and gate levels, 49 bits
     - ``gate_link``, a double buffer with request and acknowledge toggles
       through 2 flops each, sent continuously
     - a read is at most one round trip (about 8 core cycles) old
     - 2.78
   * - core
     - gate
     - unbanked gate settings, 151 bits
     - ``gate_link``, sent after every write and every gate reset
     - the word is loaded one core cycle before the request toggles and
       taken two gate cycles after it arrives
     - 4.78
   * - core
     - gate
     - GROUP and SHOOT_MASK tables
     - none, the gate domain reads the tables of its window's bank directly
     - the bus refuses writes to the active bank and holds banked writes
       while a commit is pending, so the bank in use never changes during a
       window
     - 4.78
   * - core
     - gate
     - ``target_bank``, ``step_marker``
     - levels through 2 gate flops
     - 3 gate cycles (20 ns). The bank is taken only at a window start.
     - 4.78
   * - core
     - gate
     - encoder word (lines and rate, 48 bits)
     - double buffer and select level through 2 gate flops
     - the word is written one core cycle before the select flips and stays
       for the rest of the step
     - 4.78
   * - core
     - dac
     - 16 DAC codes
     - double buffer and toggle through 2 DAC flops, the toggle starts the
       frame
     - toggle seen within 2 DAC cycles (40 ns). The codes are written at
       least one core cycle before the toggle flips and read two DAC cycles
       after.
     - 3.15
   * - core
     - sdram
     - capture records
     - FIFO of 32 slots in a block RAM, 6-bit Gray write pointer through 2
       flops
     - a slot's words are in the RAM one core cycle before the pointer moves
     - 3.18
   * - sdram
     - core
     - read pointer of the capture FIFO
     - 6-bit Gray pointer through 2 flops
     - the core side sees free slots late, never early
     - 2.31
   * - sdram
     - core
     - capture write head ``W`` for WRITE_HEAD
     - 64-bit snapshot, request and answer toggles through 2 flops each
     - the snapshot is written one ``clk_sdram`` cycle before its answer
       toggles, and the register is at most about 80 ns old
     - 2.31 and 3.18
   * - eth
     - sdram
     - readback request (toggle, first record, count)
     - toggle through 2 flops, fields held until the answer
     - the fields are written with the toggle flip and read at least two
       ``clk_sdram`` cycles later
     - 2.12
   * - sdram
     - eth
     - readback record words and trailer
     - ring of 512 words in a dual-clock block RAM, 10-bit Gray word count
       through 2 flops, answer toggle through 2 flops
     - a word is in the RAM one ``clk_sdram`` cycle before the count includes
       it. The toggle flips at least 12 ``clk_sdram`` cycles after the last
       record word.
     - 2.37
   * - eth
     - core
     - register requests
     - FIFO of 4 entries of 65 bits, Gray pointers through 2 flops
     - an entry is written in the cycle its pointer moves and read only
       after the pointer has passed both flops
     - 3.58 and 3.55
   * - core
     - eth
     - register answers and epoch notices
     - FIFO of 4 entries of 35 bits, Gray pointers through 2 flops
     - as the requests
     - 3.55 and 3.58
   * - rx
     - eth
     - received frames
     - FIFO of 2048 entries in a block RAM, Gray pointers through 2 flops.
       RXC is within 200 ppm plus the oscillator tolerance of ``clk_eth``.
     - a frame is published only after its FCS is checked, and the depth
       covers the largest frame with 517 entries to spare
     - 1.72 and 4.18
   * - core
     - eth
     - network settings, 96 bits
     - double buffer, request and acknowledge toggles through 2 flops each,
       copied continuously
     - a new value is in use within 0.2 us of its write
     - 3.55
   * - core
     - eth
     - PHY_CONTROL bit 0
     - level through 2 flops
     - 3 ``clk_eth`` cycles (24 ns)
     - 3.55
   * - rx, eth
     - core
     - MAC statistics counters
     - Gray counters without reset through 2 core flops
     - a read is at most 3 core cycles old and is always a count that was
       reached
     - 1.88, 3.58
   * - gate, eth
     - core
     - events (trip lines, RXC stopped)
     - word and toggle into the event log, toggle through 2 core flops
     - the word is written with the toggle flip and kept for at least 8 core
       cycles
     - 2.78, 3.58
   * - PHY pin
     - core
     - ``phy_mdio_in``
     - 2 core flops
     - taken once per MDC period
     -
   * - sdram
     - ``clk_sdram_ps``
     - ``sdram_clk_enable``
     - level into the ODDRX1F of ``sdram_clk``, same PLL
     - changes only when the sdram reset asserts or releases, with CKE low
     - 1.25
   * - every domain
     - its partners
     - ``in_reset`` and acknowledge of the reset handshake
     - levels through 2 flops
     - 2 cycles of the receiving clock
     - 4.78 at most
   * - PLLs, gate, eth
     - core
     - PLL locks, ``gate_in_reset``, ``eth_in_reset`` for STATUS, EPOCH and
       the event log
     - levels through 2 core flops
     - 22 ns
     - 2.78, 3.58
   * - rx
     - eth
     - RXC monitor bit
     - level through 2 ``clk_eth`` flops
     - 16 ns
     - 1.72
   * - osc, PLLs
     - every domain
     - power-on reset and PLL locks as reset sources
     - asserted at once, released through the 3 flops of the domain reset
     - 3 cycles of the receiving clock
     - 3.22 at most

The LPF blocks every asynchronous path, so nextpnr times none of these
paths against a constraint. Every routed figure is below the period of its
receiving clock, so a word or pointer bit settles within one cycle of the
receiving clock, before its toggle or pointer has passed the two flops.

What was run
------------

``verilator --lint-only -Wall`` and ``synth_ecp5`` of ``hil_top`` pass, and
nextpnr places all three PLLs and packs every I/O register and DDR cell of
the pin plan into the I/O logic (99 cells). ``rtl/top/tb/hil_resets_tb.sv``
runs ``hil_resets`` with all six clocks, the core clock at 90 MHz and RXC
drifted by 100 ppm, and passes. It checks the release order at power-on, that
each SOFT_RESET bit resets only its own domains and closes their partners,
that no domain clears its own side of a crossing while a partner side is
open (sampled every 0.5 ns), that RXC
stopping holds rx but not eth, and that the core and eth leave a reset while
PLL B is unlocked and its clocks are stopped. Its six planted faults are
caught (``rtl/common/tb/run_unit_tests.py``), among them a domain that clears
its own side at once. The reset of each domain alone with traffic on its
crossings is the top-level test ``reset_each_domain``. It passes on seeds 1
to 8 with the default bus stalls and with ``--stall 8``.
