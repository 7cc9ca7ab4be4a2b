# Whole image routed, run A, seed 1

| Item | Value |
|---|---|
| Tree | netlist synthesized at 15:35 from commit 11366db with the solver, gate, eth, top and platform RTL then uncommitted; flash, event log, encoder, SDRAM and capture were stubs |
| Device | LFE5U-85F CABGA381 speed 8 |
| Placer | static |
| Options | --placer static --threads 1 |
| nextpnr | finished |

| Clock | nextpnr net | Target MHz | Constraint MHz | Achieved MHz | Margin | Result |
|---|---|---|---|---|---|---|
| clk_core | `$glbnet$clk_core` | 90 | 90.0009 | 50.77 | -43.6% | MISSED |
| clk_dac | `$glbnet$clk_dac` | 50 | 50 | 208.77 | +317.5% | met |
| clk_eth | `$glbnet$clk_eth` | 125 | 125 | 146.99 | +17.6% | met |
| clk_gate | `$glbnet$clk_gate` | 150 | 150.015 | 167.76 | +11.8% | met |
| clk_osc | `$glbnet$clk_osc$TRELLIS_IO_IN` | 25 | 25 | 362.58 | +1350.3% | met |
| clk_sdram | `$glbnet$clk_sdram` | 100 | 100 | 463.18 | +363.2% | met |
| clk_rx | `$glbnet$rgmii_rxc$TRELLIS_IO_IN` | 125 | 125 | 158.65 | +26.9% | met |

Hold: 0 violations. nextpnr lists hold paths only when they fail, so it gives no per-clock hold slack.

| Resource | Cell | Used | Available | Share |
|---|---|---|---|---|
| LUT4 | TRELLIS_COMB | 77221 | 83640 | 92.3% |
| flip-flop | TRELLIS_FF | 40694 | 83640 | 48.7% |
| LUT RAM | TRELLIS_RAMW | 384 | 10455 | 3.7% |
| EBR | DP16KD | 47 | 208 | 22.6% |
| MULT18X18D | MULT18X18D | 104 | 156 | 66.7% |
| PLL | EHXPLLL | 3 | 4 | 75.0% |
| global buffer | DCCA | 9 | 56 | 16.1% |
| I/O | TRELLIS_IO | 115 | 365 | 31.5% |
| I/O logic | IOLOGIC | 70 | 224 | 31.2% |

Errors from the log:

```
ERROR: Max frequency for clock                '$glbnet$clk_core': 50.77 MHz (FAIL at 90.00 MHz)
```

![placement, seed 1](routed_run_a_seed1.png)

Routing took 11,285 s with router1. The post-placement estimate of this run was 35.96 MHz for `clk_core`, so routing did not change the picture: the core clock misses by 44%, every other clock meets its target.

## Bitstream and flash image

The routed image was packed and assembled by hand with the commands of the
`bitstream` and `flash` targets, and neither file is committed:

```
ecppack --input routed.config --bit primary.bit
ecpmulti --flashsize 128 --input primary.bit --input primary.bit --address 0x800000 \
    --golden primary.bit --goldenaddr 0x400000 --output flash.bin
python3 scripts/flash_layout.py flash.bin --flash-mbit 128 --golden 0x400000 --spare 0x800000
flash_layout: image at 0x000000 to 0x1f14bb, LFE5U-85F, multiboot, Part: LFE5U-85F-8CABGA381
flash_layout: image at 0x400000 to 0x5f14bb, LFE5U-85F, multiboot, Part: LFE5U-85F-8CABGA381
flash_layout: image at 0x800000 to 0x9f14bb, LFE5U-85F, multiboot, Part: LFE5U-85F-8CABGA381
flash_layout: jump at 0xffff00 to 0x400000
flash_layout: PASS
```

The bitstream is 1,570,064 bytes. It misses the core clock and must not be
loaded into a unit.
