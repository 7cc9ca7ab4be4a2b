Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below has
the case that fails without its fix. A later change to the architecture gets
the same review, and its findings are added here. The last column names the
test or run that covers the finding, or says "not yet run".

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - An Ethernet-domain reset clears the request FIFO's Gray pointer
       unevenly, so the core reads up to 31 phantom requests. A gate reset at
       tick 140 flips the frame toggle and starts a step from a 140-tick frame.
     - high
     - Toggles and pointers are off the asynchronous reset. ``domain_reset``
       holds a domain in reset until every partner side has closed and
       acknowledged, the crossing is cleared on the clock, and frames carry a
       complete flag.
     - not yet run
   * - DR-2
     - With the golden image at address 0 an update never boots, and with the
       primary at 0 and no jump an interrupted update leaves the part blank.
     - high
     - Primary at 0, golden at ``0x400000``, jump in the top sector, and the
       flash controller refuses the golden region and the top sector.
     - not yet run
   * - DR-3
     - A late duplicate of commit 10 arriving after request 11 executes again
       and swaps the banks back.
     - high
     - Session number, device epoch, execute only the next sequence, replay
       only the last, reject older, and a commit names its bank.
     - not yet run
   * - DR-4
     - A commit pending while the gate domain is held in reset never
       completes, and the bank write behind it blocks the only bus master.
     - high
     - The fallback timebase keeps steps running, and a held bank write is
       answered BUSY after 180 core cycles.
     - not yet run
   * - DR-5
     - In an NPC leg at power factor 0.9 the S2-only and S3-only ticks follow
       no diode, so the leg is 350 V wrong for part of each half-wave.
     - high
     - Every pattern has a destination for each current direction, and the
       split fraction applies to every diode-decided pattern.
     - not yet run
   * - DR-6
     - A boost in discontinuous conduction has no consistent diode state, so
       about 30% of steps do not converge and the current dithers by 1 A.
     - high
     - The in-step split ends the current at zero and holds a blocked branch
       there. One current test row per leg is used instead of a current row
       and a voltage row, because an interpolation without a zero inside the
       range already shows that a blocked branch starts to conduct.
     - not yet run
   * - DR-7
     - Output rows of ``C x(k)`` put the DACs one step behind, about 3.6 us.
     - high
     - Output rows are compiled as end-of-step values.
     - not yet run
   * - DR-8
     - A state saturated at ``0x7FFFFFFF`` rounds to 131072 and wraps to
       -131072 at 18 bits.
     - medium
     - Every broadcast value is clamped at +131071 in the RTL and the model.
     - not yet run
   * - DR-9
     - The core swaps coefficients at step k but the gate tables change one
       window later, so a step runs new coefficients on old counts.
     - medium
     - The gate domain swaps at a window start and tags the frame, and the
       core swaps on the tagged frame.
     - not yet run
   * - DR-10
     - The latency table left out the frame close, the code load and the last
       solver cycle, 44 ns in all.
     - low
     - Corrected to 2638 ns. The Verilator per-edge figure is the acceptance
       figure.
     - not yet run
   * - DR-11
     - Both link partners may be 100 ppm off, so RXC can differ from
       ``clk_eth`` by 200 ppm plus the oscillator's tolerance.
     - low
     - Stated in the crossing list, and the testbench drifts RXC by that
       amount.
     - not yet run

Findings of the second review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A leg gated for 90 ticks and dead for 60 must split 30 and 30 to end at
       zero, but a split of ``150 t0 / (t0 - t1)`` asks for 75 ticks, and
       clamped to 60 the current ends at -1 A. The model shares the formula,
       so the word-for-word test cannot see it.
     - high
     - The split is a fraction of the step's diode-decided ticks only, and
       the interpolation uses the test values at the two ends of that range.
     - not yet run
   * - R2-2
     - After a gate-domain reset the first frame arrives in the middle of a
       step. Starting a step on it cuts the running step, and waiting adds up
       to 878 ns of latency for about 79 steps.
     - high
     - Fallback steps every 90 cycles, and the gate domain restarts its
       window from the scheduler's step marker so that frames return on a
       step boundary.
     - not yet run
   * - R2-3
     - A gate-domain reset returns the gate bank selector to 0 and activates a
       half-written bank, or drops a commit request in flight so that every
       later bank write is answered BUSY.
     - high
     - The core holds the active bank and the pending commit and exports the
       target bank as a level. The gate domain takes it before its first
       window, and the core swaps only on a pending commit with a matching
       tag.
     - not yet run
   * - R2-4
     - A delayed commit of session 7 arrives after session 8 began to rewrite
       that bank and is executed because any new session number opened a
       session. A trigger retried across an Ethernet reset runs twice.
     - high
     - Every request carries the epoch and a mismatch is refused. Only an
       explicit OPEN with a larger session number opens a session, and
       requests of any other session are refused.
     - not yet run
   * - R2-5
     - A capture address cannot tell one lap of the ring from the next, so a
       retried readback returns newer data without a flag.
     - medium
     - Readback by a 64-bit record number that never wraps, returned in every
       packet, with the overwritten flag decided after the packet's last word
       was read.
     - not yet run

Findings of the specification
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S-1
     - A correction column is the difference of two source values. With a
       tick count of 150 times an 18-bit signal scaled to 18 bits, the
       difference needs 19 bits and wraps in the multiplier.
     - high
     - Sources are ``rnd(T * sig, 9)``, at most 17 bits, so their difference
       fits 18 bits. The compiler folds ``512 / 150`` into the source columns.
     - not yet run
   * - S-2
     - In an NPC leg the diode-decided patterns have different destination
       pairs, so moving a number of ticks from one destination to another is
       not linear in the test value.
     - high
     - The split is a fraction ``f`` applied to every diode-decided pattern in
       proportion, so the test value is linear in ``f``.
     - not yet run
   * - S-3
     - A group whose sources sat in both partitions would need the other
       partition's decision inside the same step.
     - medium
     - A group's sources and its conduction test belong to one partition,
       and the compiler refuses a netlist that breaks this.
     - not yet run
   * - S-4
     - The gate domain reads the banked group tables, which are written on
       ``clk_core``, without a handshake.
     - medium
     - The bank in use by the gate domain is never written, because the bus
       refuses writes to the active bank and holds them while a commit is
       pending. An assertion in the gate unit fires if a table of the bank in
       use changes during a window.
     - not yet run
   * - S-5
     - A register access to a unit whose domain is held in reset by its
       SOFT_RESET bit would wait for the reset to end and stall the only bus
       master, so the host could not write SOFT_RESET to release it.
     - high
     - Registers of units on other clocks are held on ``clk_core`` and
       answer at once. Only the unit's crossing is held while either side is
       in reset, and it carries the value over afterwards.
     - not yet run
