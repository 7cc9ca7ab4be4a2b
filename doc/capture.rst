Capture and readback
====================

Capture writes one record of 16 channels every step into a ring in the
SDRAM, whatever the link does, and the host reads records back on request.
This chapter gives the rules that the host sees. The SDRAM chapter describes
the capture unit, the readback and the controller that implement them.

Records
-------

A record is 32 bytes: channels 0 to 15 as 16-bit two's complement words,
channel 0 first, each word little-endian. A channel takes the same signals as
a DAC channel (output rows and state broadcast values of either partition)
and stores ``sat(rnd(value, 2), 16)``.

Every record has a record number, a 64-bit count of the steps captured since
the core domain left reset. Clearing and setting the enable bit does not
restart the count, so a number never names two records. It never wraps in
the life of the device, so the host can tell one lap of the ring from the
next. Record ``n`` is stored at byte address
``(n mod 2^20) * 32`` of the 256 Mbit part, which holds 1,048,576 records, or
1.05 s at one record a step.

The write head ``W`` is the number of the next record whose SDRAM write has
not yet begun. Record ``n`` can be read when ``F <= n < W``, where the floor
``F`` is the larger of ``W - 2^20`` and the number of the first record written
after the last gap. A gap is left by records that never reached the SDRAM,
because the SDRAM domain was reset or the capture FIFO was full. After a
reset of the SDRAM domain ``W`` and ``F`` read 0 until the next record is
written, and the records written before the reset are never read again.

.. list-table::
   :header-rows: 1

   * - SDRAM load at 100 MHz, CL2
     - MB/s
   * - capture writes, 32 bytes every 1 us
     - 32
   * - readback to Ethernet
     - 32
   * - refresh, 8192 rows per 64 ms
     - about 2 equivalent
   * - total, against about 140 usable
     - about 66

Triggers
--------

A trigger marks a record and never stops capture. The sources are a
comparator on one channel, an event code (see the event log) and the host.
The unit stores the record number ``T`` of the trigger, and the host reads
from ``T - pretrigger`` on. A new trigger is taken only after the host
re-arms.

The comparator takes the stored 16-bit word of its channel as a signed
number and compares it with TRIGGER_LEVEL, also signed.

.. list-table::
   :header-rows: 1

   * - Mode
     - The record triggers when its word ``v`` and the previous record's word ``p``
   * - 0, above
     - ``v > level``
   * - 1, below
     - ``v < level``
   * - 2, rising
     - ``v > level`` and not ``p > level``
   * - 3, falling
     - ``v < level`` and not ``p < level``

The edge modes need the previous record, so the first record after capture
is enabled cannot trigger on an edge. An event or host trigger marks the
next record that starts after it. Writing 1 to CAPTURE_CONTROL bit 1 arms
the trigger, and the bit reads 1 until a trigger is taken. Writing 0 to bit
1 changes nothing, and clearing the enable bit disarms. A trigger is taken
only once at least PRETRIGGER records have been captured since arming, so
the records from ``T - pretrigger`` to ``T`` are all of the armed run. A
source that fires earlier is ignored.

Readback
--------

The host names the first record number and a count of at most 32 records in a
CAPTURE_READ request. The answer is one UDP packet of up to 1024 bytes of
records behind this header:

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 7
     - record number of the first record in the packet
   * - 8 to 9
     - records in the packet
   * - 10 to 11
     - flags: bit 0 overwritten, bit 1 not yet written
   * - 12 to 19
     - write head ``W`` at the time the flags were decided

Records at or beyond the write head at the request are not read, and the
packet is cut at the first of them with bit 1 set. The overwritten flag is
decided after the packet's last word has been read from the SDRAM. It is set
when the first record of the packet is older than the floor ``F`` taken at
that moment, because capture may have overwritten any record of the packet
while it was being read. The host then discards the packet's data. A request
for a record older than ``F`` at the request, which includes every record
more than one lap old, is answered with the flag set and no data. A count
above 32 is read as 32, and a count of 0 is answered with an empty packet
and no flag.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset from ``0x600000``
     - Name
     - Contents
   * - ``0x80000 + ch * 4``
     - CAPTURE_SELECT
     - [5:0] signal of channel 0 to 15, coded as DAC_SELECT
   * - ``0x80040``
     - CAPTURE_CONTROL
     - [0] enable, [1] arm trigger (write 1 to arm, reads 1 while armed),
       [2] host trigger (self-clearing)
   * - ``0x80044``
     - TRIGGER_CONTROL
     - [3:0] channel, [5:4] mode (0 above, 1 below, 2 rising, 3 falling),
       [6] comparator on, [7] event on, [15:8] event code
   * - ``0x80048``
     - TRIGGER_LEVEL
     - [15:0] threshold
   * - ``0x8004C``
     - PRETRIGGER
     - [19:0] records before the trigger
   * - ``0x80050``, ``0x80054``
     - TRIGGER_RECORD
     - record number of the last trigger, low word latches the high word
   * - ``0x80058``, ``0x8005C``
     - WRITE_HEAD
     - ``W``, low word latches the high word
