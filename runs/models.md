# Protocol models: runs

All runs use rumur v2025.02.02, verifiers compiled with `cc -std=c11 -O2 -mcx16`
and run on 2 threads. Logs stay in `build/models/`.

## Part 1 result

`make -C model model` passes and `make -C model planted` catches all eight planted
faults.

```
link_replay: PASS in 48s, 2853064 states, 30028186 rules fired in 48s.
queue_select: PASS in 126s, 1046399 states, 8724188 rules fired in 126s.
link_replay_handshake: caught in 0s: invariant "acknowledged TLPs were delivered" failed
link_replay_window: caught in 0s: Assertion failed: ... sequence number does not match the TLP behind it
link_replay_nullified: caught in 0s: ... read of undefined value in f.id within rule "rx receives frame"
queue_select_mask: caught in 4s: invariant "ready bit means listed or granted" failed
queue_select_bypass: caught in 0s: Assertion failed: ... TLP passed an earlier posted TLP of its port
queue_select_equality: caught in 144s: liveness property "every queue drains" violated:
queue_select_guard: caught in 36s: Assertion failed: ... P or Cpl starved by NP
queue_select_latch: caught in 21s: invariant "a listed queue can go" failed
```

`make model` took 3 min 10 s and `make planted` 4 min 47 s in all.

## Link replay

The first run stopped at once on a model bug (a `for` loop over an empty range
indexed past the channel array), fixed by looping over the whole array with a
guard. The next run passed, but the planted handshake fault was not caught,
because an end that lost its state still kept it in the model. After modelling
the clean restart, the fault is caught and the correct model still passes.

| Run | States | Time | Result |
|---|---|---|---|
| first | 69 | 0 s | index out of range (model bug) |
| fixed loop | 2,853,064 | 51 s | no error |
| handshake fault, before the fix | 2,853,064 | 51 s | not caught |
| handshake fault, after the fix | | 0 s | caught |

## Queue select

The first queue model kept a ready and a mask bit per queue, round-robin
pointers, absolute credit counters modulo 8 and an unbounded stream of TLPs.
It never finished.

```
thread 0: 7970000 states explored in 293s, with 28210412 rules fired and 2387842 states in the queue.
```

Cutting the pools to one entry each did not help (3.5 million states after
300 s and growing), and a depth-bounded run showed the state count growing
sixfold every two cycles. We then bounded the TLPs per run and found about a
sevenfold growth per extra TLP. Rebasing the posted counters, keeping credits
relative to the consumed count, the port scalarset and the class lists (which
also replaced the pointers) brought it within the limit.

| Version | TLPs | States | Time | Result |
|---|---|---|---|---|
| bits and pointers, unbounded | any | over 7.9 M | over 300 s | cut off |
| bits and pointers, bounded | 4 | 109,612 | 19 s | no error |
| bits and pointers, bounded | 5 | 664,870 | 135 s | no error |
| class lists | 5 | 246,590 | 25 s | no error |
| class lists | 6 | 1,046,399 | 126 s | no error (kept) |

The equality fault was not caught at first with 4 TLPs and two NP credit units
per port, because the blocked NP at the head needs two earlier NPs to use up
its credit. With one NP credit unit per port it shows within five TLPs.

With the bits-and-pointers version the mask fault was caught as "grant of an
empty queue", and the latch fault was not caught at all, because a recomputed
eligibility only delays an NP there. With the class lists the latch matters,
since a listed queue must stay ready, and the invariant catches it.

## Queue select with the three-stage record loop

The model now issues one operation per cycle into a fetch stage and applies
the one issued two cycles before, as the RTL does. With six TLPs per run it no
longer finished:

```
thread 0: 4850000 states explored in 292s, with 18537264 rules fired and 462211 states in the queue.
queue_select: TIMEOUT after 300s
```

With five TLPs it passes. Every planted fault is still caught, so the bound
went down to five.

| Version | TLPs | Threads | States | Time | Result |
|---|---|---|---|---|---|
| three-stage loop | 6 | 2 | over 4.85 M | over 300 s | cut off |
| three-stage loop | 5 | 1 | 1,286,311 | 205 s | no error |
| three-stage loop, bypass on empty lists, window invariant | 5 | 2 | 1,286,311 | 165 s | no error (kept) |

Requiring empty lists for a bypass instead of "no grant this cycle" left the
state count unchanged, because the model's readout already had to accept for
either. The invariant that a blocked NP or Cpl head lies in the posted window
holds in every state.

The last `make -C model model` took 3 min 44 s and `make -C model planted`
5 min 52 s:

```
link_replay: PASS in 43s, 2853064 states, 30028186 rules fired in 43s.
queue_select: PASS in 165s, 1286311 states, 9004445 rules fired in 165s.
queue_select_mask: caught in 5s: invariant "ready bit means listed or granted" failed
queue_select_bypass: caught in 1s: Assertion failed: ... TLP passed an earlier posted TLP of its port
queue_select_equality: caught in 165s: liveness property "every queue drains" violated:
queue_select_guard: caught in 33s: Assertion failed: ... P or Cpl starved by NP
queue_select_latch: caught in 61s: invariant "a listed queue can go" failed
```

Two more faults were tried by hand on one thread, in copies outside
`model/planted.txt`:

| Fault | Result |
|---|---|
| ready bit cleared at the grant instead of the charge | caught in 0 s, invariant "ready bit means listed or granted" |
| bypass allowed with a grant in the fetch stage | not caught, 1,292,316 states in 219 s |

The second is expected. Downstream a bypass past a grant in the fetch stage
breaks no ordering or credit rule, and the rule exists for the upstream class
credits and the readout order, which the model leaves out.

## Not checked

- Upstream class credits and the select-stage class gate, and with them the
  rule that a bypass needs no grant in the fetch stage.
- Runs of six TLPs with the three-stage loop.
- The waiting bound of a P queue as a whole (only the NP run length).
- A second arrival source, the peer-to-peer reserve and buffer freeing.
