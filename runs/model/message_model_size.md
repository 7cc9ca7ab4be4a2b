# Message model at full size: cut into three sizes

Command: `rumur --deadlock-detection off --threads 2` on `murphi/messages.m`,
compiled with `cc -std=c11 -O2 -mcx16 -lpthread`, run with `timeout 600`.
The model was an earlier version of `messages.m` with the same host job,
link and bridge, before the broken-variant switches were added.

With three rounds, one host restart and one Ethernet reset in a single run,
the verifier explored 50.1 million states in 476 s without a safety error
and then started the liveness proof, which was still far from done when the
600 s limit stopped it:

```
thread 1: 50100000 states explored in 476s, with 200076384 rules fired and 30 states in the queue.
trying to prove remaining liveness constraints...
	 44825940 constraints remaining
```

Two rounds with the restart and the reset were also too long for the
300 s limit (16.1 million states in 130 s, 7.9 million liveness constraints
left when it was stopped). The liveness proof runs at about 20,000 to
60,000 states a second, so the limit is set by it and not by the search.

The model now runs in three sizes, each of which drops one dimension, so
every pair of the three is checked together:

| Size | Rounds | Restarts | Ethernet resets | States | Time |
|---|---|---|---|---|---|
| full, stopped | 3 | 1 | 1 | over 50,100,000 | over 600 s |
| rounds | 3 | 1 | 0 | 3,705,310 | 97 s |
| reset | 1 | 1 | 1 | 2,098,731 | 48 s |
| reset-rounds | 3 | 0 | 1 | 4,830,105 | 116 s |

Not checked: a run that has a host restart and an Ethernet reset in the same
trace together with more than one round. The covers of the `rounds` and
`reset-rounds` sizes show that the stale COMMIT of an older session is
reached in both, once after a restart and once after a reset.
