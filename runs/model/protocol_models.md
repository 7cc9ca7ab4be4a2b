# Protocol models: all 33 runs as expected

Command: `make -C murphi model` (rumur v2025.02.02, gcc 12.4, `-O2 -mcx16`,
two verifier threads, 300 s limit per run), 13 min 44 s in all, on a
15-core machine that other jobs kept at a load of about 14.

Both good models pass in every size, every cover is reached, and every
broken variant fails on the property it was written for:

```
messages/rounds                                   3705310    99.2 s  no error
messages/reset                                    2098731    49.6 s  no error
messages/reset-rounds                             4830105   116.3 s  no error
pipeline/design                                    645470    19.1 s  no error
pipeline/design-deep                              1675012    95.0 s  no error
pipeline/stall-early                                  246     0.0 s  fails as expected: request executed twice or out of order
pipeline/gate-edge                                1401357   107.5 s  fails as expected: host can always finish
33 runs, 0 failed
```

| Model | Good runs | Broken variants and covers | Longest run |
|---|---|---|---|
| messages | 3 pass | 14 fail as expected | 116 s |
| pipeline | 2 pass | 14 fail as expected | 108 s |

Three runs of the broken variants did not fail at first and led to changes
of the models before this run. Without the check-stage stall, the pipeline
model executed a duplicate twice, but every request in it was idempotent
and the host saw nothing, so a TRIGGER and a readback were added. Without
the reset handshake, the stale answer was taken by the next request, but the
execute stage built the payload from its own request, so the payload now
carries the answer's origin. With a single response buffer, a torn replay
always belongs to an older request and the host drops it. That variant is
now caught only by the buffer ownership check, and the reason for two
buffers is recorded in the specification.

Not checked: the message model with three rounds, a restart and a reset in
one run (see `message_model_size.md`), any RTL (none is written yet), and
the directed tests of the counterexample table, which the top-level
testbench does not have yet.
