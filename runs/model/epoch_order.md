# Epoch order at an Ethernet reset: model and RTL agree

The protocol chapter had the core side finish a held bank write, then count
the epoch, then acknowledge the Ethernet reset. The built image acknowledges
at once, because the acknowledge is the common handshake of every crossing,
and `system_regs` counted the epoch at the end of the reset. A bank write
held behind a pending commit (up to 180 core cycles) could therefore be done
after EPOCH had changed. No host could see it, since the notice of the new
epoch waits for the bridge to go idle, but the order was not the chapter's.

The fix keeps the early acknowledge and moves the count instead. `hil_core`
tracks the transfer in flight on the bus master port, and `system_regs`
counts the epoch once the reset has ended and the transfer that was in
flight at its end has been answered. The chapter and `murphi/pipeline.m`
now describe this order: acknowledge at once, the held write runs on with
its answer dropped, then the count, then the notice. The model asserts that
a held write is done in the epoch in which it was accepted, and has a cover
for a reset that ends while a write is held. Two broken variants were added.

```
pipeline/design                                    660832    30.7 s  no error
pipeline/design-deep                              1713141    98.6 s  no error
pipeline/epoch-early                               166801     1.3 s  fails as expected: held write done after the epoch changed
pipeline/notice-early                                 473     0.0 s  fails as expected: request with a wrong epoch executed
pipeline/no-ethernet-reset                          48850     0.4 s  fails as expected: cover not hit: Ethernet reset while a bank write is held; cover not hit: Ethernet reset ended while a bank write is held
```

The `epoch-early` counterexample is the directed test `epoch_order` of the
`hil_core` event bench (`rtl/events/tb/run.sh`): the gate domain held, a
COMMIT pending, a bank write held behind it, and PLL C unlocked for 300 ns
during the hold.

```
epoch_order: EPOCH 1 to 2, 27 ns after the BUSY answer
pass core_negative_epoch_early (caught: FAIL epoch: EPOCH counted the eth reset 1383444 ps before the held write was answered ...)
pass core_negative_no_transfer (caught: FAIL epoch: EPOCH counted the eth reset 1383444 ps before the held write was answered ...)
```

| | Before | After |
|---|---|---|
| EPOCH counted | 1 to 2 core cycles after the eth reset ends | after the reset ends and the transfer in flight is answered |
| held write and EPOCH in `epoch_order` | EPOCH 1.38 us before the BUSY answer (faulty copy with the old rule) | EPOCH 27 ns after the BUSY answer |
| pipeline model runs | 33, all as expected | 35, all as expected after one expectation fix |
| model states, `pipeline/design` | 645,470 | 660,832 |

Command: `make -C murphi model BUILD=.../rtl8/murphi_full` (rumur
v2025.02.02, gcc 12.4, `-O2 -mcx16`, two threads), 16 min 50 s in all with
the model files of this change, at a machine load of 10 to 14. In that pass
`pipeline/no-ethernet-reset` failed because it expected only the old cover;
its expectation now lists both, and the run was repeated alone and passed.
`python3 murphi/test_run_models.py` passes (27 tests).

Not checked: the bridge unit bench still leaves the new `system_regs` inputs
at their idle defaults, so its `proto_eth_reset_sweep` runs the old counting
rule. The notice order (`pipeline/notice-early`) rests on the six-cycle
settle of `bridge_core`, which no bench measures against the new count.
