Top-level testbench
===================

The testbench runs ``hil_top`` in Verilator and drives it only at its pins.
A C++ harness drives the 25 MHz oscillator, the 32 gate inputs and the RGMII
receive pins, and decodes the DAC lines and the RGMII transmit pins. Every
register access is a UDP request of the host protocol, sent by a host model
through the MAC and the register bridge. The ECP5 cells that ``hil_top``
instantiates are replaced by behavioural models, so the PLLs make every clock
of the device from the oscillator. At every step both partitions are compared
with the bit-exact model word for word. The harness reaches inside
``hil_core`` only to observe, through probe ports of ``tb/tb_top.sv``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/tb_top.sv``
     - ``hil_top``, the board and the probe ports
   * - ``tb/tb_board.sv``
     - the parts of the board around the device, the place for device models
   * - ``tb/ecp5_io.sv``
     - ``IFS1P3DX``, ``OFS1P3DX``, ``OFS1P3BX``, ``IDDRX1F``, ``ODDRX1F``,
       ``USRMCLK``
   * - ``tb/ecp5_pll.sv``
     - ``EHXPLLL``
   * - ``tb/models.f``
     - the model files that are compiled with the RTL
   * - ``tb/bench.h``, ``tb/bench.cpp``
     - time wheel, gate inputs, DAC decoder, bus monitor, model comparison
   * - ``tb/host.h``, ``tb/host.cpp``, ``tb/ethernet.h``
     - host at the RGMII pins, frame checks and protocol client
   * - ``tb/tests.h``, ``tb/tests*.cpp``, ``tb/main.cpp``
     - the tests, their registry and the command line

Running
-------

You need Verilator 5 with ``--timing``, g++ 12 with C++20 coroutines, and
Python 3 with the compiler's packages. Everything is built under
``build/tb/``, or under ``BUILD`` when you give it.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make -C tb lint``
     - Verilator ``-Wall`` on the testbench files and ``icarus_top`` (the RTL
       is linted by its own stage), and the harness compiled with ``-Werror``
   * - ``make -C tb short``
     - the testbench self-checks, then every line of
       ``tests/cases/tb/short.list``, three at a time (``JOBS``). This is
       what CI runs. The last line is ``N passed, N failed`` and any failure
       gives a non-zero exit.
   * - ``make -C tb full``
     - ``tests/cases/tb/full.list``, the acceptance circuits for 100 ms, the
       other tests longer, and the reset sweeps, for a release
   * - ``make -C tb coverage``
     - the short list on a build with ``--coverage-line``, then the covered
       share of the RTL's lines per file and per unit against the 90% target
   * - ``make -C tb icarus``
     - a four-state run of ``hil_core`` in Icarus (``iverilog -g2012``)

A list line is a test name, a step count and options. ``--seed`` changes the
pauses of the host between requests, the moments of the resets and the
phases of the PLLs after a relock. ``--stall`` sets the longest pause between
a response and the next request in RXC cycles, ``--rx-ppm`` the offset of
RXC from ``clk_eth`` (250 unless given), and ``--offset`` cuts a sweep short
after that offset. ``--bad KIND --expect-fail CHECK`` feeds the test a bad
input and passes only when the named check catches it. Each test writes its
log to ``build/tb/logs/<list>/``. You can run one test by hand, for example::

   build/tb/obj/Vtb_top --test accept_boost --steps 5000 \
       --cases build/tb/cases --tb-cases tests/cases/tb

``Vtb_top --list`` prints the registered tests. The PWM stimuli are written
by ``tb/make_stimulus.py`` from ``tests/cases/tb/stimuli.list``, and
``tests/cases/tb/remap.set`` holds the group-table write of the remapped set.
The state storage of ``solver_partition`` is reached through the macro
``TB_STATE_STORAGE`` (``STATE_STORAGE=state`` in the Makefile).

Clocks
------

The harness drives ``clk_osc`` at 25 MHz and ``rgmii_rxc`` at 125 MHz from a
time wheel in picoseconds. The edge times follow from the edge count, so no
error accumulates, and a clock can carry a drift in ppm. RXC runs 250 ppm off
``clk_eth``, which is the 200 ppm of the two link partners plus the 50 ppm
that the Ethernet chapter takes for the oscillator. Stopping RXC is how the
rx domain is reset alone.

The ``EHXPLLL`` model computes every output from its parameters and from the
reference it measures. ``CLKOP`` runs at ``CLKI * CLKFB_DIV / CLKI_DIV``, the
VCO at ``CLKOP_DIV`` times that, and each secondary output at the VCO divided
by its divider, delayed after ``CLKOP`` by its ``CPHASE`` difference in VCO
cycles plus an eighth of a cycle per ``FPHASE`` step. The model takes a new
anchor at every phase detector cycle, so a drifting oscillator carries over
to every output. It starts its outputs at the first phase detector
cycle after 32 reference cycles and raises ``LOCK`` 32 reference cycles
later. It refuses
a feedback other than ``CLKOP``, dividers that do not fit the feedback
divider, and the dynamic phase, standby and reset features, none of which
``hil_clocks`` uses.

The harness reaches each PLL model through DPI functions. It can take the
lock away, which stops the outputs at the next ``CLKOP`` edge and drops
``LOCK``, and it sets the static phase of the outputs against the oscillator
at every lock. Every lock after the first takes a random phase from the
seed. A test can add a sinusoidal phase wander or a frequency error.

.. list-table::
   :header-rows: 1

   * - PLL
     - Outputs
     - Phase at the first lock
     - In ``drifting_clocks``
   * - A
     - ``clk_core``
     - 0
     - 300 ps wander over 37 us
   * - B
     - ``clk_gate``, ``clk_sdram``, ``clk_dac``, ``clk_sdram_ps``
     - 1234 ps
     - 200 ps wander over 53 us
   * - C
     - ``clk_eth``, ``clk_eth90``
     - 555 ps
     - 150 ps wander over 29 us

In ``drifting_clocks`` the oscillator also runs 50 ppm fast, so every PLL
output moves with it, and RXC keeps its offset from ``clk_eth``. Note that
clocks from one oscillator cannot drift apart, so the gate and DAC clocks
keep a fixed phase to the core clock apart from the wander.

I/O cells
---------

.. list-table::
   :header-rows: 1

   * - Cell
     - Model
   * - ``IFS1P3DX``, ``OFS1P3DX``
     - flop on the rising edge, asynchronous clear, 0 at configuration
   * - ``OFS1P3BX``
     - flop on the rising edge, asynchronous preset, 1 at configuration
   * - ``IDDRX1F``
     - takes ``D`` at both edges and presents the pair at the next rising
       edge, the rising-edge sample on ``Q0`` and the falling one after it
       on ``Q1``
   * - ``ODDRX1F``
     - takes ``D0`` and ``D1`` at the rising edge, drives ``D0`` while
       ``SCLK`` is high and ``D1`` while it is low
   * - ``USRMCLK``
     - the configuration clock pin as ``pin``, read by ``tb_top`` through
       the hierarchy

Gate inputs
~~~~~~~~~~~

Stimulus tick ``n`` changes the pins at ``origin + n / 150 MHz``, on the
controller's time base and independent of ``clk_gate``. Tick 0 is put half a
gate cycle ahead of the edge three cycles before a window opens, so that a
stimulus window lands close to a gate window. The ``IFS1P3DX``
model in each gate input takes the pin level that was present before a rising
edge of ``clk_gate``, so a pin change at the same picosecond as a clock edge
misses that edge. The harness keeps the same samples in a ring.

The two synchronizer flops and the pattern pipeline are not modelled. The
harness watches the window counter (``u_gate.u_window``: ``run``, ``start``,
``last``, ``complete``, ``bank``) and keeps every pin sample in a ring. Tick 0
of a window is the sample taken ``A`` gate cycles before the counter's
``start``, and ``A`` is found by trying 0 to 8 against the counts that the
partitions read until exactly one value fits. It is then fixed for the run,
so any later frame that does not fit fails. The value found is 2 on every run.

DAC lines
~~~~~~~~~

The DAC lines are decoded at the pins. A frame starts when ``dac_sync_n``
falls, takes the 16 data lines at every rising edge of ``dac_sclk`` while
``dac_sync_n`` is low, MSB first, and ends when ``dac_sync_n`` rises. A frame
must hold exactly 16 bits. A frame belongs to the last step whose
``outputs_done`` came before its falling ``dac_sync_n``, and every step must
get exactly one frame, except while the dac domain is in reset. A frame that
a reset of the dac domain cuts short is reported and skipped, because the
assumed DAC aborts such a write. ``dac_sync_n`` may not fall at the pins
when the dac domain was in reset at the clock edge that loaded it.

Host
----

The host has the MAC address ``0A:1B:2C:3D:4E:5F``, the address
192.168.1.1 and UDP port 40000, and talks to the reset addresses of the
device. It drives a frame as its preamble (seven bytes unless a test sets
another count), the SFD, the bytes and the FCS, one nibble after each RXC
edge, so that the next edge takes it. A test can put RX_ER on one byte, set
the gap after a frame and cut the frame in flight when it stops RXC.

Every frame at the transmit pins is decoded at the edges of ``rgmii_txc`` and
checked as follows. A failed check stops the test.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - wire
     - seven preamble bytes and the SFD, a good FCS, 64 to 1522 bytes with
       the FCS, TX_ER never asserted inside a frame, at least 14 idle cycles
       since the frame before
   * - Ethernet
     - from the device's MAC to the host's, type ARP or IPv4
   * - ARP
     - a reply with the device's addresses as sender and the host's as target
   * - IPv4
     - a 20-byte header with a good checksum, the device's and the host's
       addresses, a total length within the frame
   * - ICMP
     - an echo reply with a good checksum to an echo request the test sent,
       with its identifier, sequence and data
   * - UDP
     - from port 16700 to the host's port, the length of the IP payload, a
       zero checksum
   * - response
     - version 1, a zero reserved byte, the session, sequence and opcode of
       a request that was sent. A second response to an executed request must
       equal the first byte for byte.

A frame that a reset of the eth domain cuts short is reported and skipped,
because the link partner drops it for its FCS.

Register access
~~~~~~~~~~~~~~~

Tests ask for reads, writes and commits, and a protocol client carries them
in requests. It opens a session once the eth and rx domains have left the
power-on reset, with epoch 0 first and then the epoch that the EPOCH answer
names. It puts up to 128 consecutive writes into one WRITE, up to 256
consecutive reads into one READ, and sends a commit as a COMMIT request. It
sends one request at a time and waits for its answer up to 80 us plus 0.5 us
per operation. A request without an answer is sent again where the test
allows it and fails the test otherwise. On EPOCH the client opens a new
session and sends the operations of the request again. OLD, GAP, STALE,
SESSION or MALFORMED for one of its own requests fails the test. A BUSY or
ERROR write ends its WRITE, and the writes behind it go out in the next
request. In the reset tests the client reads random addresses in the
background and the answers are compared with the model's register map.

The bus monitor follows every transfer between the bridge and ``hil_core``.
One transfer is accepted at a time and answered once, none while the core is
in reset, and each must be the next transfer that the request in flight asks
for, with its address, direction and data. A transfer with no request in
flight, or one more than the request asks for, fails the test. The answer of
a READ must carry the data of its own transfers, zero for a refused one, and
a WRITE must count exactly the writes the bus answered OK. The coefficient
image of 4369 writes goes out in 35 WRITE requests and takes about 1.75 ms of
simulated time.

Comparison with the model
-------------------------

The image is loaded into bank 1 over the link, a COMMIT request names bank 1, and the comparison
starts at the first step that uses a frame tagged 1, which is model step 0
(the initial-bank convention of the model chapter). For every step after that
the harness does the following at the next step start:

#. If a complete frame started the step, it builds the model frame from the
   pin samples of the window that the RTL counted, with the bank tag of the
   RTL frame, and checks that the counts that both partitions read through
   ``frame_group``/``frame_counts`` equal the model's. A fallback step gets
   an incomplete frame, and the counts read must be those of the last
   complete frame.
#. It steps the model and compares all 16 states of both partitions
   (32 bits, from the state storage), the 12 output rows and the 16
   broadcast values (``b(x)``, with the clamp of a saturated state).
#. When the step's DAC frame arrives, it compares the 16 codes.

The first difference stops the test with the step, the partition, the word,
the expected and the got value. A model tag error also fails.

The harness checks the schedule from the step starts. A frame that arrives at
cycle 89 or later must start the step in the same cycle, an earlier one at
cycle 89. A fallback step starts at cycle 92 after a frame-timed step and at
cycle 90 after a fallback step. No step is shorter than 89 or longer than 92
cycles, and both partitions signal ``step_done`` by cycle 88. Every window
the gate domain closes must arrive as one frame with its complete flag and
bank, except windows caught in a gate reset, and a complete frame that
arrives before the previous one was used is a lost frame.

At the end of a test the counters are read over the link. A read counts only
when its bus transfer lands inside cycles 20 to 80 of a step, where the
partition and DAC counters of the previous step are final, and it is compared
with the model's counters and the harness's own counts at that transfer.

.. list-table::
   :header-rows: 1

   * - Register
     - Expected
   * - OVERRUN_COUNT
     - 0
   * - MISSING_FRAME_COUNT
     - the number of fallback steps seen since reset, and the model's count
       equals the fallback steps compared
   * - STEP_LO
     - the number of step starts seen since reset
   * - NONCONV_COUNT, SAT_COUNT, PASS_COUNT of A and B
     - the model's, and the figures are printed
   * - DAC_SAT_COUNT
     - the model's

Latency
-------

Every change of a gate pin is an edge. The harness notes its time at the pin
and the index of the first gate clock edge that samples it. The edge belongs
to the window whose samples contain that index, and its latency is the time
from the pin change to the rising ``dac_sync_n`` of the DAC frame of the step
that used that window. Any edge above 3000 ns fails the test. Edges in
windows that no step used (a window cut by a gate reset, or before the first
compared step) are counted and printed but not measured. Each run prints the
count, the minimum, the mean, the maximum and a histogram in 250 ns bins.

An edge sampled in the last tick of a window gives the minimum of about
1710 ns, and one in the first tick waits 149 ticks longer, about 2705 ns.
That maximum exceeds the 2638 ns of the latency table by about 70 ns and
stays within the 3000 ns bound. The run also prints the time from the last
tick of the window counter to the frame's arrival in the core domain, which
is up to 203 ns against the 46 ns of the table's two rows for the frame
close and the frame toggle.

Resets
------

A domain is in reset while its ``rst`` is high. The harness notes the start
and the end of every reset in core cycles and in cycles of the domain's own
clock, and marks the start of each transfer of the crossing that a sweep
follows, also in the domain's own cycles.

.. list-table::
   :header-rows: 1

   * - Domain
     - Reset alone by
     - Crossing in the sweep, and where an offset counts from
     - Offsets
   * - gate
     - SOFT_RESET[0]
     - gate to core frames, from the window's last tick
     - 34 gate cycles
   * - dac
     - SOFT_RESET[1]
     - core to dac codes and the frame they start, from four DAC cycles
       before ``dac_sync_n`` falls
     - 22 DAC cycles
   * - rx
     - stopping RXC
     - rx to eth receive FIFO, from the first preamble byte of a READ
       through the frame and its publication
     - 152 RXC cycles
   * - eth and rx
     - PLL C losing lock
     - eth to core request FIFO and back, from the check of a four-write
       WRITE to its answer
     - 248 eth cycles

A sweep aims the reset at an offset, measures the offset it reached, learns
the delay from the aim and tries the next offset not yet reached. It fails
unless every offset was reached within four tries per offset. The harness
aims a SOFT_RESET write by the time it queues the request, and a PLL loss or
an RXC stop to the picosecond.

After an rx or eth reset the next frame of the host starts in the first RXC
cycle after ``rst_rx`` falls. That frame may be dropped, because the receive
side opens a few cycles later, and the host then sends it again. After an eth
reset the first request is answered EPOCH with the next epoch, no response
with the old epoch leaves after the reset, and a WRITE cut by the reset made
at most its own writes, each accepted before the EPOCH register changed.
After a gate, dac or sdram reset the access is the bridge's next transfer,
the one after the SOFT_RESET write in the same WRITE. It is accepted about
25 core cycles after the reset ends, because the bridge issues one transfer
in about 22 core cycles and the domain leaves its reset 7 to 8 core cycles
after the write. A bus transfer in the first core cycle after such a reset
cannot be made from the pins.

SOFT_RESET[3] holds the eth domain, and with it the bridge, for as long as it
is set. Written over the link, it cannot be cleared over the link, and only a
core reset gives the host the device back. ``eth_soft_reset_lockout`` shows
this, so every other test resets the eth domain through PLL C.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Test
     - What it does
     - What it checks beyond the comparison
     - Bad input
   * - ``accept_boost``, ``accept_boost_dcm``, ``accept_drive``,
       ``accept_pv_npc``
     - the compiled circuit and its own stimulus
     - counters, latency, non-convergence printed
     - one model coefficient changed
   * - ``full_capacity``
     - the ``dense`` circuit with pauses of up to 24 RXC cycles between
       requests
     - zero overruns
     - one window dropped from the harness's record
   * - ``latency``
     - ``boost`` with a 148 kHz PWM whose edges fall on every tick of the
       window
     - every edge below 3000 ns
     - a bound of 2000 ns
   * - ``saturation``
     - the ``saturation`` circuit
     - a state at ``0x7FFFFFFF`` broadcasts 131071, SAT_COUNT above zero
     - 131072 expected
   * - ``commit_remap``
     - ``boost`` on ``two_gates``, then bank 0 with group 0 moved to gate 1
       and a commit in mid-run
     - exactly one swap, both sets word for word
     - the model keeps the old group table
   * - ``reset_each_domain``
     - gate, dac and sdram through SOFT_RESET, eth and rx through PLL C, rx
       alone by stopping RXC, PLL B, each with background reads, then PLL A
     - the trip levels and reads after each reset, a frame in the first RXC
       cycle after each rx reset, EPOCH once per eth reset and unchanged by
       an rx reset, no lost step, ID and EPOCH after the core reset
     - a step limit of 91 cycles
   * - ``commit_gate_reset``
     - commit to bank 0 and a bank write with the gate domain in reset
     - BUSY after 180 cycles, stepping goes on, BUSY_COUNT, the commit
       completes after the reset
     - BUSY expected by 170 cycles
   * - ``gate_reset_realign``
     - gate reset of 20 us
     - fallback steps of 90 cycles, first complete frame at cycle 89 or 90,
       no step cut short, locked mode afterwards
     - cycle 88 expected
   * - ``gate_reset_bank``
     - gate reset with bank 0 half written, then a gate reset with a commit
       pending
     - bank 0 never goes live, the pending commit completes, COMMIT as the
       model reads it
     - every frame given to the model with tag 0
   * - ``drifting_clocks``
     - clocks of the table above, RXC 250 ppm above ``clk_eth`` or, with
       ``--rx-ppm -250``, below it
     - no fallback step
     - PLL B 2% fast
   * - ``host_link``
     - ARP, ICMP echo of 56 and 1400 bytes, a 64-byte request, a bad FCS, a
       runt of 62 bytes, an echo of 1526 bytes, RX_ER, another port, another
       MAC, 23 frames back to back with the least gap and preambles of 0, 1
       and 7 bytes
     - every reply and no other, no answer and no transfer for a dropped
       frame, RX_GOOD, RX_BAD, RX_OVERFLOW, UDP_REQUESTS and UDP_ANSWERS
       against the frames sent
     - echo data that differs, RX_BAD expected one higher
   * - ``host_protocol``
     - every opcode with good and malformed payloads, the check order and
       sequence rules, ``proto_open_epoch0``, ``proto_late_duplicate``,
       ``proto_replay_lost_response``, ``proto_old_session``,
       ``proto_commit_names_bank``, ``proto_replay_tx_busy``
     - the status of each request, stored copies byte for byte, the writes a
       WRITE made, no transfer for a rejection or a unit not built
     - a trip level that was not written
   * - ``proto_commit_bank_range``
     - COMMIT of bank 2
     - MALFORMED
     -
   * - ``eth_soft_reset_lockout``
     - a WRITE of SOFT_RESET[3] over the link
     - the eth domain stays in reset, stepping and DAC frames go on
     -
   * - ``reset_sweep_gate``, ``reset_sweep_dac``, ``reset_sweep_rx``,
       ``reset_sweep_eth``
     - the sweeps of the reset table, in the full list
     - every offset reached, the access after each reset, and for the eth
       sweep the checks of ``proto_eth_reset_sweep``
     -

``tb/selftest.sh`` runs first and checks the checkers. The runner must fail
an unknown test, a negative run caught by the wrong check and a missing
binary, the coverage summary must fail 50% against 90%, and the lint must
catch a planted width mismatch. The short list also holds a run with a
missing image, which must fail as a setup error.

Adding models and tests
-----------------------

The bench is built so that you can add pin-level models and tests beside the
existing ones.

* A device model goes into ``tb/tb_board.sv``, which owns every pin of the
  SDRAM, the flash and the PHY management. Its file goes into
  ``tb/models.f``. The SDRAM model (``rtl/sdram/tb/sdram_model.sv``) takes
  ``sdram_clk``, the command and address pins and the split data lines,
  so the board drives ``sdram_dq`` from ``dq_to_fpga`` while
  ``sdram_drives`` is high and hands the pins to ``dq_from_fpga``. The
  flash model (``rtl/flash/tb/spi_flash_model.sv``) takes ``flash_cs_n``,
  ``flash_sck`` from the ``USRMCLK`` model, ``flash_mosi`` and drives
  ``flash_miso``. A PHY MDIO model takes ``phy_mdc`` and shares
  ``phy_mdio`` with the pull-up. Remove the pull-down or the constant that
  stands in for a model you fit.
* A checker of output pins, such as the encoder lines and the trip lines,
  is a class derived from ``tb::Agent``. ``observe`` is called after every
  evaluation with the clock edges it brought (``Edges``) and the pins before
  it (``Sample``), and ``finish`` at the end of a test. A test attaches it
  with ``Bench::attach``. Pins that a checker needs before an edge go into
  ``Sample`` and ``Bench::sample``.
* A test file ``tb/tests_<topic>.cpp`` includes ``tests.h`` and registers
  each test with ``tb::Registration``, naming its bad inputs there too. The
  Makefile compiles every ``tb/*.cpp``, so no other file changes. Add its
  lines to the short or the full list, each check with a ``--bad`` line.

Four-state run
--------------

``tb/icarus_top.sv`` runs ``hil_core`` with all clocks for 30 us after the core
reset, makes one read and one write, and checks at every core, gate and DAC
clock edge that ``trip_out``, ``dac_sync_n``, ``dac_sdi``, ``enc_a``,
``enc_b``, ``enc_z``, ``rsp_valid`` and ``req_ready`` are neither X nor Z.

Icarus 13 cannot compile the RTL yet, so the run has not been made. The
constructs it refuses are listed below. The first is a parse error that stops
the compile, and the others were found by compiling a copy with that line
changed.

.. list-table::
   :header-rows: 1

   * - Place
     - Construct
   * - ``rtl/gate/machine_unit.sv`` 127 to 130
     - assignment pattern ``'{default: '0}``, syntax error
   * - ``rtl/solver/solver_registers.sv`` 102
     - ``cond ? SLOT_CONST : SLOT`` into an enum variable, "requires an
       explicit cast"
   * - ``rtl/solver/solver_source.sv`` 89, 91, 114,
       ``rtl/solver/solver_decision.sv`` 41 to 43,
       ``rtl/solver/solver_partition.sv`` 472,
       ``rtl/gate/gate_regs.sv`` 76, 77, 79, 123,
       ``rtl/gate/gate_patterns.sv`` 57, 59,
       ``rtl/gate/gate_tally.sv`` 103, 134
     - a variable index into a multi-dimensional packed array inside a
       procedural block (``row[pattern][1:0]``), "Array index expressions
       must be constant here"

Results
-------

The runs below were made on branch ``tb-pins`` at ``468c363`` with the
working tree's changes to the testbench, the bridge and its unit bench, on a
15-core machine shared with other jobs.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make -C tb lint``
     - clean
   * - ``make -C tb lint`` and ``make -C tb short`` from an empty build
       folder, as CI runs them
     - 36 passed, 0 failed, 7 min 49 s with the model, the circuits and the
       harness built, and 535 s of test time on one core
   * - the full-list lines of ``host_link``, ``host_protocol``,
       ``proto_commit_bank_range``, ``eth_soft_reset_lockout``,
       ``reset_sweep_*`` and ``drifting_clocks --rx-ppm -250``
     - 9 passed, 0 failed
   * - ``make -C tb coverage JOBS=3``
     - 36 passed, 1537 of 1708 RTL lines, 89.99%, below the 90% target
   * - ``sh rtl/eth/tb/run.sh``
     - 3282 MAC checks and 90659 bridge checks pass, and each of the 47
       checks fed a bad input fails on it
   * - rest of the full list, ``make -C tb icarus``
     - not run with this testbench

Every acceptance circuit, ``full_capacity``, ``latency``, ``saturation``,
``commit_remap`` and the reset tests match the model word for word with zero
overruns over their steps in the short list, and every bad input is caught by
its check. The largest latency is 2723.3 ns over 10334 edges of the short
list. A frame reaches the core domain up to 210.5 ns after its window closes,
a bank write behind a commit held by a gate reset is answered BUSY after 180
cycles, and the transmitter leaves at least 27 idle cycles between frames.
Loading an image over the link takes 1.75 ms of simulated time. A
simulated millisecond takes about 4.6 s, against about 2 s for the testbench
that drove ``hil_core`` directly, because of the timed PLL models and the
traffic at the pins.

.. list-table:: Line coverage per unit
   :header-rows: 1

   * - Unit
     - Lines covered
     - Share
   * - ``rtl/aout``
     - 58 of 60
     - 96.7%
   * - ``rtl/capture``
     - 103 of 144
     - 71.5%
   * - ``rtl/common``
     - 20 of 20
     - 100%
   * - ``rtl/encoder``
     - 48 of 52
     - 92.3%
   * - ``rtl/eth``
     - 401 of 412
     - 97.3%
   * - ``rtl/events``
     - 41 of 48
     - 85.4%
   * - ``rtl/flash``
     - 49 of 106
     - 46.2%
   * - ``rtl/gate``
     - 223 of 236
     - 94.5%
   * - ``rtl/regs``
     - 53 of 65
     - 81.5%
   * - ``rtl/sched``
     - 12 of 14
     - 85.7%
   * - ``rtl/sdram``
     - 29 of 37
     - 78.4%
   * - ``rtl/solver``
     - 481 of 495
     - 97.2%
   * - ``rtl/top``
     - 19 of 19
     - 100%

The flash, capture and SDRAM units stay low until their models are fitted at
the pins.

.. list-table:: Sweeps
   :header-rows: 1

   * - Test
     - Offsets
     - Attempts
   * - ``reset_sweep_gate``
     - 34
     - 118
   * - ``reset_sweep_dac``
     - 22
     - 41
   * - ``reset_sweep_rx``
     - 152
     - 152
   * - ``reset_sweep_eth``
     - 248
     - 248

The following were found with this testbench.

* A COMMIT of bank 2 was taken as a COMMIT of bank 0, which activates a
  half-written bank. The bridge now refuses a bank other than 0 or 1 as
  MALFORMED, as the protocol chapter says, and ``proto_commit_bank_range``
  passes.
* SOFT_RESET[3] written over the link locks the host out until a core reset
  (``eth_soft_reset_lockout``).

Not run or not built: an sdram reset sweep, sweeps against the core-to-gate
and core-to-dac settings crossings (a SOFT_RESET write cannot be placed
within the few cycles of their transfers from the pins), a bus access in the
first core cycle after a SOFT_RESET reset, ``proto_stale_commit``,
``proto_trigger_across_eth_reset``, ``proto_duplicate_in_flight`` and
``proto_duplicate_at_update`` at the top level (they run in the bridge unit
bench), the acceptance circuits over 100 ms with this testbench, the smoke test on
the synthesized netlist and the four-state run.
