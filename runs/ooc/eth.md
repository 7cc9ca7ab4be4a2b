# Out-of-context timing of eth_mac and reg_bridge

Tree: commit 5b94d3af28ce with `rtl/eth` and `flow/ooc_eth` not yet committed.
Tools: Yosys 0.69, nextpnr-ecp5 0.11.1. Command: `sh flow/ooc_eth/run.sh`, which runs
`synth_ecp5` on each top and then
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 166 --seed N --threads 1`
on seeds 1 and 2. The 166 MHz target is 125 MHz with a third of margin and applies to
every clock of the block, `clk_core` included.

## Result

| Top | Seed | Clock | Fmax MHz | Worst path |
|---|---|---|---|---|
| eth_mac | 1 | clk_eth | 175.7 | 5.69 ns, echo buffer DP16KD to `echo_1` |
| eth_mac | 1 | clk_rx | 183.6 | 5.45 ns, `tentative` to `overflow` (FIFO full test) |
| eth_mac | 1 | clk_core | 197.0 | 5.08 ns, Gray counter sync to its binary copy |
| eth_mac | 2 | clk_eth | 175.7 | 5.69 ns, answer buffer DP16KD to `udp_1` |
| eth_mac | 2 | clk_rx | 188.8 | 5.30 ns, `read_seen` to `write_data` |
| eth_mac | 2 | clk_core | 200.1 | 5.00 ns, Gray counter sync to its binary copy |
| reg_bridge | 1 | clk_eth | 185.8 | 5.38 ns, request slot DP16KD to `body_read` |
| reg_bridge | 1 | clk_core | 210.8 | 4.74 ns, answer FIFO pointer to `answer` |
| reg_bridge | 2 | clk_eth | 187.2 | 5.34 ns, request slot DP16KD to `body_read` |
| reg_bridge | 2 | clk_core | 223.2 | 4.48 ns, `answer_write` to itself |

Every clock meets 166 MHz on both seeds. Cells after synthesis: eth_mac 2474 LUT4,
3153 FF, 372 CCU2C, 3 DP16KD; reg_bridge 1703 LUT4, 1526 FF, 111 CCU2C, 26
TRELLIS_DPR16X4 (the two crossing FIFOs), 4 DP16KD. Together 4177 LUT4 and 7 DP16KD,
against the 4,500 LUTs and 10 EBR of the unit estimate. The script then feeds the summary
a 1000 MHz target and a folder with no reports, and both are refused.

## Block RAM output into logic

The first run of eth_mac reached 163.7 MHz on `clk_eth`. The worst path started at the
answer buffer:

```
clk-to-q  4.26  4.26 Source u_tx.udp_memory.0.0.DOB2
routing   1.55  5.81 Net u_tx.udp_memory.0.0_DOB2[1] (35,22) -> (35,2)
logic     0.18  5.99 Source u_tx.udp_read_LUT4_Z_6.F
setup     0.00  6.11 Source u_tx.udp_1_TRELLIS_FF_Q_1.DI
```

The DP16KD clock-to-output is 4.26 ns, so nothing can follow it in a 6.02 ns cycle. The
LUT was the read-during-write bypass that Yosys adds when one clock writes and reads a
memory. Neither buffer of `eth_tx` is read while it is written, so the memories carry
`no_rw_check` and the output goes straight into a register.

The first `reg_bridge` made the same mistake twice: its response buffer fed a byte
multiplexer and its request slots fed the shift of the address word. Both now pass
through a plain register first. After the switch to the packet format of the protocol
chapter the bridge fell to 133.9 MHz, with the stage register at the end of a path
through the opcode compare, the Gray `empty` of the answer FIFO, the last-word compare
and the slot release:

```
clk-to-q  0.40  0.40 Source u_protocol.request_op_TRELLIS_FF_Q_5.Q
...
logic     0.18  6.36 Source u_protocol.slot_release_..._PFUMX_Z_ALUT_LUT4_Z.OFX
```

The answer FIFO now has a one-entry output register, the opcode is decoded once into
flags, and the last-word test is kept in a register that is updated with the word count.

| Top, clock | Before | After |
|---|---|---|
| eth_mac, clk_eth | 163.7 MHz (seed 1) | 175.7 MHz (seeds 1 and 2) |
| reg_bridge, clk_eth, first format | 159.6 / 153.6 MHz | 169.8 / 174.2 MHz |
| reg_bridge, clk_eth, protocol format | 133.9 / 132.3 MHz | 185.8 / 187.2 MHz |

## Not checked

The out-of-context run constrains each clock alone and ignores every path between clocks,
so the crossings (Gray pointers, the settings toggles, the counters) are not bounded here.
The routed skew of those paths belongs to the full place and route. The I/O registers of
RGMII sit in `hil_top` and are not part of this run. Only seeds 1 and 2 were run.
