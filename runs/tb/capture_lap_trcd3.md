# Capture unit bench, lap case with three-cycle tRCD and tRP

With tRCD and tRP at three cycles (commit 0e435fd), `capture_lap` of
`rtl/capture/tb/run.sh` failed on the last of its four packets that capture
overtakes while they are read:

    FAIL answer: no answer to a request for record 2005 within 40000 cycles at 2567248000
    FAIL lap: a packet overtaken by capture came back with flags ffff and 0 records at 2567248000

## Cause

The bench slowed these reads by opening the read port for 4 of every 40
`clk_sdram` cycles and dropping `read_valid` in between. That window was sized
for a two-cycle tRCD. An ACTIVE on the first cycle of the window then gave two
READs, and now it gives one, so a packet of 512 words needs at least 512
windows, or about 25,600 `clk_eth` cycles. Whenever a capture write or a
refresh held the controller at the start of a window, the ACTIVE came one to
three cycles late, the window closed before tRCD was over, and the row was
closed again without a READ. Each such window added about 50 `clk_eth` cycles.

The RTL answers every request. A copy of the bench with the time limit raised
to 1,000,000 cycles and 60 overtaken packets answered all of them in 32,000
to 42,400 `clk_eth` cycles, each with 512 words and the overwritten flag. The
time grew with the number of rows closed without a READ (0 to 155 per
packet), and 5 of the 60 packets were over 40,000 cycles. The real
`capture_readback` holds `read_valid` from its first address to its last, so
it never opens a row without reading.

## Fix

The bench now lets 2 read words through in every 40 cycles and counts the
words rather than the cycles of a window, so the pace no longer depends on
tRCD. The 40,000-cycle limit is unchanged. A new bad input, a copy of
`capture_readback` that waits for one word more than it reads, must fail the
lap case with "FAIL answer", to show that the limit still catches a request
that is never answered.

| Overtaken packet of 32 records, `clk_eth` cycles | tRCD and tRP 2 | tRCD and tRP 3 |
|---|---|---|
| open window of 4 cycles in 40, 4 packets | 16,300 to 16,400 | 32,550 to 40,900 (the fourth failed at 40,000) |
| open window, 60 packets, limit 1,000,000 | not run | 32,000 to 42,400 |
| 2 words in 40 cycles, 60 packets | 12,777 to 12,834 | 12,773 to 12,848 |
