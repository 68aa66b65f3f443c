# Queue-select model with the issue hold (64a5b4b)

All runs use rumur v2025.02.02-1, verifiers compiled with `cc -std=c11 -O2
-mcx16` and run on 2 threads under the 300 s limit unless noted. The machine
was shared (load average 9 to 19 on 15 cores). Logs stay in `build/models/`.

## Result

`make -C model model` on 64a5b4b passes in 5 min 33 s and `make -C model
planted` catches all 20 planted faults in 8 min 40 s:

```
link_replay: PASS in 38s, 2853064 states, 30028186 rules fired in 38s.
queue_select: PASS in 214s, 1666533 states, 11707087 rules fired in 214s.
queue_select_up: PASS in 62s, 392505 states, 3311932 rules fired in 62s.

queue_select_mask: caught in 4s: invariant "ready bit means listed or granted" failed
queue_select_bypass: caught in 6s: Assertion failed: ... TLP passed an earlier posted TLP of its port
queue_select_equality: caught in 225s: liveness property "every queue drains" violated:
queue_select_guard: caught in 40s: Assertion failed: ... P or Cpl starved by NP
queue_select_latch: caught in 28s: Assertion failed: ... head tag flag wrong
queue_select_charge_forward: caught in 4s: invariant "a listed queue can go" failed
queue_select_charge_behind: caught in 2s: ... read of undefined value in f.next_fits within rule "core cycle"
queue_select_credit_behind: caught in 7s: ... read of undefined value in go within rule "core cycle"
queue_select_posted_bit: caught in 3s: Assertion failed: ... TLP passed an earlier posted TLP of its port
queue_select_hold_checks: caught in 0s: invariant "a listed queue can go" failed
queue_select_charge_flagged: caught in 0s: Assertion failed: ... arrival credit flag wrong
queue_select_hold: caught in 0s: invariant "the fetch and execute stages never share a port" failed
queue_select_late_select: caught in 11s: invariant "an arrival issues within LATE + 1 cycles" failed
queue_select_late_update: caught in 5s: invariant "an arrival issues within LATE + 1 cycles" failed
queue_select_up_select_flag: caught in 2s: Assertion failed: ... class credit overdrawn
queue_select_up_bypass_grant: caught in 1s: Assertion failed: ... class credit overdrawn
queue_select_up_hold_checks: caught in 1s: ... read of undefined value in f.next_fits within rule "core cycle"
```

The three link-replay faults are caught as before.

## What changed

The fetch stage no longer takes the execute stage's operation into account.
The issue stage holds every operation whose port equals the fetch stage's, so
the fetch stage reads the record as the operations ahead of it left it. A held
grant is not made and its slot goes on, a held credit update or arrival leaves
the slot empty, and an arrival that has waited four cycles in the register goes
ahead of the select and the credit updates. The forwarding functions of the
model are gone, and with them the bypass bit that completed the no-posted flag.
Two invariants are new: the fetch and execute stages never hold one port
(`CHECK_PORTS`), and an arrival issues within five cycles of the first cycle in
which it could issue.

The first version followed a shorter statement of the rule, before the queue
select chapter gave it: a grant that met the hold was kept in a register and
issued in the next cycle while the select waited. It passed with fewer states.
The chapter's rule leaves the queue on its list instead, which the model now
follows.

| Model | TLPs | States | Time | Result |
|---|---|---|---|---|
| queue_select, forwarding (model of ccd5597, run today) | 5 | 1,442,509 | 176 s | no error |
| queue_select, hold with a kept grant | 3 | 23,008 | 3 s (1 thread) | no error |
| queue_select, hold with a kept grant | 5 | 1,191,020 | 150 s | no error |
| queue_select_up, hold with a kept grant | 4 | 325,817 | 47 s | no error |
| queue_select, hold as in the chapter, late arrival | 3 | 28,963 | 3 s (1 thread) | no error |
| queue_select, hold as in the chapter, late arrival | 5 | 1,666,533 | 214 s | no error (kept) |
| queue_select_up, hold as in the chapter, late arrival | 4 | 392,505 | 62 s | no error (kept) |

The late arrival's counter and the larger number of ways a slot can stay empty
add 15 % states at five TLPs. Six TLPs were not tried, since five already take
214 s under this load.

## Planted faults

The four forwarding faults of da0ffe9 (`charge_forward`, `charge_behind`,
`credit_behind`, `posted_bit`) planted a slip in forwarding code that no longer
exists. They now plant the same slip in the present design: the hold left out
for the operation pair that the old fault got wrong (an arrival behind a
charge, a grant behind an arrival, a credit update behind an arrival, an NP or
Cpl arrival behind a posted arrival), with the flag recompute and the port check
off. `charge_flagged` is the hold left out with the recompute on. New are
`hold` (caught by the port check), `hold_checks` downstream and upstream (hold
left out, both checks off), and `late_select` and `late_update` for the late
arrival. `posted_bit` first held the read behind any posted arrival and was
caught by the credit invariant. It was narrowed to NP and Cpl arrivals behind a
posted arrival, so that the ordering check has to catch it, and it does.

Two of the faults are caught as a read of an undefined flag. The flag was not
worked out because the fetch stage saw the queue before the execute stage's
append, which in the RTL would be a stale flag.

## Counterexamples

Each one came from a copy of the model with four TLPs on one thread and became
a case in `tests/cases/`:

| Fault | Counterexample | Case |
|---|---|---|
| `hold_checks` | P credit 2, W1 (1 unit) bypasses, W2 (2 units) right behind reads 2 units and is listed with 1 left | `queue_cex_hold_bypass` |
| `charge_forward` | W1 listed and granted, W2 (2 units) reaches the queue as W1 is charged and is listed on the credit before the charge | `queue_cex_hold_charge` |
| `charge_behind` | W1 granted, W2 appends right ahead of the grant's fetch stage, the next-head flag is not worked out | `queue_cex_hold_grant` |
| `credit_behind` | W (2 units) appended with 1 unit, a new limit right behind finds the queue empty | `queue_cex_hold_credit` |
| `posted_bit` | W1 appends (readout refused), R1 right behind finds no posted pending and leaves first | `queue_cex_hold_posted` |
| `late_update` | an arrival waits in the register behind two grants, the hold and a credit update, and has not issued after five cycles | test `late_arrival_bound` |

## Unit tests

`tests/unit/queue/test_queue_hold.py` runs `hold_tests.py` in one more
downstream build. They were written from the queue select chapter's issue hold
section and rates, and run on the RTL of ccd5597 (before the hold, from an
archive of that commit with these test files) and on the merge 71cb33d with the
hold RTL (6c73da3). `pytest -q -n 3 tests/unit/queue tests/test_docs.py` on
71cb33d: 14 passed, 1 expected failure, in 48 s. The same on the merge 3f77eb3
with the later fetch-stage changes of e158568 (47 s), with every figure of the
hold tests below unchanged.

| Test | ccd5597, no hold | 71cb33d, hold |
|---|---|---|
| `cex_hold_bypass`, `_charge`, `_grant`, `_credit`, `_posted` | pass | pass |
| `hold_single_queue_rate` | gaps at most 3, ports shared: fail | gaps 3, pass |
| `hold_two_port_rate` | gaps 2, ports shared: fail | gaps 2, pass |
| `hold_one_port_two_queues_rate` | gaps 2, ports shared: fail | gaps 2, pass |
| `hold_backlog_port_rate` | 3.00 cycles per TLP, ports shared: fail | median 4, mean 4.03, pass |
| `budget_backlog_port_link_rate` (strict expected failure) | 3.00: passes, so the mark fails | 4.03 against 3.1: expected failure |
| `hold_bypass_latency` | 2 cycles at all six phases | 2 cycles, pass |
| `hold_credit_behind_op` | not delayed right behind: fail | 1 cycle right behind (one phase of ten), pass |
| `hold_arrival_behind_op` | not delayed: fail | 1 cycle (two phases), pass |
| `hold_direct_arrival_behind_op` | not delayed: fail | 2 cycles (one phase), pass |
| `hold_grant_behind_op` | not delayed: fail | 1 cycle (two phases of eight), pass |
| `late_arrival_bound` | 32 to 35 cycles in the register: fail | 4 or 5 cycles, pass |
| `hold_ports_apart` | 719 pairs of one port in consecutive execute cycles: fail | 0 pairs in 2,408 operations, pass |

On ccd5597 the counterexample cases pass, since that RTL forwarded the execute
stage into the fetch stage. Each case has some round in which two operations of
port 3 execute in consecutive cycles there and two cycles apart on 71cb33d,
which shows that the sweep meets the collision. To see the cases fail once, the
hold was tied off in a copy of the RTL of e842f14 (`head_held` and `slot_held`
zero) and the tests were run one by one without `VSW_ASSERT`, whose new check
stops at the first shared port. Every case failed: R2 overdrew NP credit
(bypass), W2 never left (charge, grant), W1 never left (credit), R1 passed W1
(posted). At first the charge case passed on that copy, because it expected W2
to stay queued, which a lost queue also gives. It and the bypass case now end
with a limit that covers the TLP kept back. Tying off only `head_held` failed
`cex_hold_grant`, `hold_one_port_two_queues_rate`, `hold_backlog_port_rate`,
`hold_grant_behind_op`, `late_arrival_bound` and `hold_ports_apart`. Tying off
the late arrival failed `late_arrival_bound` alone, and holding every operation
behind any one failed `hold_bypass_latency` (4 cycles at one phase).

Two results differ from a plain reading of the rule. A header-only read taken
straight from the input that meets the hold enters through the arrival register
with its second header word, so it waits two cycles, not one. A port with a
backlog takes one TLP per four cycles, while the rates and budgets chapter
counts on one per three for a single queue against 3.1 cycles per minimum-size
TLP at 75 MHz (3.8 at 90 MHz), so a single port receiving minimum-size TLPs at
the link rate falls behind by 22 % at 75 MHz and 5 % at 90 MHz. The hold costs
nothing measurable on two ports or on two queues of one port.

## Not checked

- Six TLPs downstream and five upstream.
- The RTL's second arrival source, its descriptor slots and the two-grant
  limit, separate header and data credits and reset, as before.
- That a held grant waits one cycle at the most. It follows from the rule (the
  operation issued in its place has another port, or nothing issues), and no
  invariant states it.
- The hold tests run downstream only. Upstream the existing queue tests run
  with the RTL's own check of the two stages' ports under `VSW_ASSERT`.
- The link rate of one port in the top-level rate runs.
