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
       ``CLKOS3`` 6, 5/0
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
     - power-on, PLL C unlocked, SOFT_RESET[3], core reset
     - core, sdram, rx
   * - rx
     - power-on, PLL C unlocked, SOFT_RESET[3], RXC stopped, eth reset
     - eth, core

The power-on reset lasts 256 ``clk_osc`` cycles (10.2 us) after
configuration. Every domain is held while the core is in reset, and rx while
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
       reads at least 1. EPOCH becomes 1 when the eth reset that follows
       ends.
   * - gate
     - no frame arrives, so the scheduler starts a step every 90 cycles with
       the counts of the last complete frame and counts each as a missing
       frame. STATUS[5] is set. A pending commit stays pending, and a banked
       write behind it is answered BUSY after 180 cycles.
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
     - the capture writes stop (the capture unit and the controller are not
       built).
     - as after power-on.
   * - eth and rx
     - the bridge and the MAC are held, ``phy_reset_n`` is low, and stepping
       and the DACs go on.
     - EPOCH is incremented once when the eth reset ends.
   * - rx alone (RXC stopped)
     - the receive front end is held, eth runs.
     - the receive side reopens after eth acknowledges.

Core ports
----------

The testbench drives ``hil_core`` with the clocks and reset sources below and
the register bus port of the register map (Bus transfers). The pin-side ports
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
   * - ``rgmii_*``, ``phy_*``, ``udp_*``
     - in, out
     - RGMII on both edges of ``clk_rx`` and ``clk_eth``, held idle until the
       MAC exists
   * - ``sdram_*``, ``flash_*``
     - in, out
     - held idle until their controllers exist
   * - ``rst_core``, ``rst_eth``, ``*_open``, ``*_clear``, ``epoch``
     - out
     - resets and crossing state for the register bridge in ``hil_top``

Crossings
---------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Method
     - Bound
   * - gate
     - core
     - gate frame, shoot-through groups, trip status and gate levels
     - ping-pong buffer and toggle, status word and toggle
     - toggle through 2 core flops, 33 ns
   * - core
     - gate
     - unbanked gate settings, group tables
     - double buffer and toggle
     - toggle through 2 gate flops, 20 ns
   * - core
     - gate
     - ``target_bank``, ``step_marker``
     - levels through 2 gate flops
     - 20 ns. The bank is sampled only between windows.
   * - core
     - dac
     - 16 DAC codes
     - double buffer and toggle, the toggle starts the frame
     - toggle through 2 DAC flops, 40 ns. The codes are written at least one
       core cycle before the toggle flips and read two DAC cycles after.
   * - core
     - sdram
     - capture records
     - asynchronous FIFO, Gray pointers
     - not built
   * - sdram
     - eth
     - readback data
     - asynchronous FIFO
     - not built
   * - eth
     - core
     - register requests and responses
     - asynchronous FIFO pair
     - not built, the bus is a port of ``hil_core`` until then
   * - rx
     - eth
     - received frames
     - asynchronous FIFO, RXC within 200 ppm plus the oscillator tolerance
       of ``clk_eth``
     - not built
   * - every domain
     - core
     - events
     - toggles into the event log
     - not built
   * - every domain
     - its partners
     - ``in_reset`` and acknowledge of the reset handshake
     - levels through 2 flops
     - 2 cycles of the receiving clock
   * - PLLs, gate, eth
     - core
     - PLL locks, ``gate_in_reset``, ``eth_in_reset`` for STATUS and EPOCH
     - levels through 2 core flops
     - 22 ns
   * - rx
     - eth
     - RXC monitor bit
     - level through 2 ``clk_eth`` flops
     - 16 ns

The bounds above count synchronizer stages only. No routed-delay check of the
data paths of the buffers against their toggles has been run yet, because the
LPF blocks every asynchronous path and nextpnr reports none of them.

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
