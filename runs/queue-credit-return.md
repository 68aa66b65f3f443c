# Host credit of SoC TLPs drained at SoC link loss (75454a7)

Cause. The upstream queue charges the host's class credit when it grants or
bypasses a SoC TLP. While `drop_soc` is asserted the host TX arbiter drains the
queue's frames and cuts short the one it is passing, and the host never sees
any of them, so it never returns their credit. The queue's consumed count kept
every drained TLP, and its view of the host window shrank for good:
`upstream_credit_after_drain` got 0 of 32 SoC writes to the host after the
link came back (`runs/toptb-tracker-linkloss-window.md`).

Fix. The arbiter returns one header and the TLP's data credits per class on
`uq_ret_*` for every drained header and for the cut-short frame, worked out
from the header as the queue charged it. The queue registers the return,
keeps it negated in a per-class register and, in the first cycle without a
grant of that class in the fetch stage, puts it in the grant's operand of
the consumed sum. The sums keep their operands, and the execute stage and the
select are untouched (the select gains one flop load, the one-hot grant class
`g_hot`). A return is seen a cycle late by the select flags and the bypass
check, which is safe because it only raises the credit.

## Tests

| Test | Before (355db79) | After |
|---|---|---|
| `upstream_credit_after_drain` (90 MHz) | 0 of 32 new writes at the host, strict xfail | 32 of 32, passes |
| same, return input tied low in `vsw_top` (plant) | | 0 of 32, fails |
| `return_meets_grant_and_reservation` (queue unit, Cpl) | | passes; meet at one edge in 7 of 72 rounds |
| `return_meets_grant` (queue unit, P and NP) | | passes; meets in 6 of 30 and 10 of 30 rounds |
| `link_loss_with_completions_in_flight` (tracker unit) | | passes, 3 Cpl returns (1, 8 and 16 data credits) |

Planted in `vsw_queue_records` one at a time, both queue unit tests failed on
each: the return ignored (`10 of 12 waiting TLPs left, 11 expected`), counted
twice (`12 of 12 ... 11 expected`) and lost when it waits beside a grant of its
class (`shift 2, local after 1: 10 of 12`). The tracker test failed with the
cut-short frame's return left out:

    AssertionError: credit returned [(2, 1), (2, 8)], drained [(2, 1), (2, 8), (2, 16)]

The top-level plant was run from an export of 1e066b2 with the queue's
`ret_valid` tied low in `vsw_top`:

    host P window 32: 32 writes before the loss, 0 of 32 new writes at the host after it
    AssertionError: 0 of 32 SoC writes reached the host after the link came back

## Regression

On the RTL of 75454a7, which later commits leave as it is: `pytest -n 2 tests/unit/queue` 11 passed
and 1 expected failure (`budget_backlog_port_link_rate`, listed), `pytest -n 2
tests/unit/tracker` 3 passed, `pytest -n 2 tests/top/test_top.py` 2 passed in
4 min 51 s, and `pytest -n 3 tests/top/test_linkloss_count.py` 4 passed in 7 min 15 s (`linkloss_accounting` at 90 and 75 MHz, `upstream_inbox_at_loss`, `upstream_credit_after_drain`). `make lint` is clean and `tests/test_docs.py`
passes.

`make boundary GRADE=8` failed on 355db79 before this work, with one finding
not in the known list (`host_link.tx_freeze` entering through 4 LUT levels
where the list has 5). On 75454a7 it gave that one and the host arbiter's
`fh_ready` at 6 LUT levels where the list has 7, and one listed finding on
`soc_link.rx_word` (5 levels) was gone. All three are fewer levels than
listed, so the list was written again from the 75454a7 netlist (360 findings
on 72 ports), and the check passes against it.

## Out of context

`flow/ooc_unit.sh vsw_order_queue 120 100 UPSTREAM=1 EBR=1`, seed 1, static
placer, from an export of 75454a7. The queue RTL of 355db79 equals that of
8a5abb6, whose figures are from `runs/queue-loop-cut-ooc.md`.

| Tree | Speed 8 (MHz) | Speed 7 (MHz) | LUT-sized cells | FF | EBR |
|---|---|---|---|---|---|
| 8a5abb6, seed 1 | 113.16 | 96.75 | 5,172 | not recorded | 29 |
| 75454a7, seed 1 | 115.39 | 97.17 | 5,399 | 2,407 | 29 |

    Warning: Max frequency for clock 'clk': 115.39 MHz (FAIL at 120.00 MHz)   (speed 8)
    Warning: Max frequency for clock 'clk': 97.17 MHz (FAIL at 100.00 MHz)    (speed 7)

The worst routed path at speed 7 is the fetch stage's tag compare from the
record block RAM (`records.record` to `x_tag_next`, 10.29 ns). In the placed
estimate of `scripts/placed_paths.py --by-end` at speed 8 the worst path into
the Cpl credit register (`cpl_data_left`) is fourth at 9.71 ns, with 4 LUT
levels and 12 carry cells, behind the fetch stage's `x_up_fits` (10.32 ns)
and the record address. The execute stage's worst path is still 6 LUT levels
into `rec_w_wd`. The return costs 227 LUT-sized cells and 78 flip-flops in
the upstream queue (the per-class return registers and their subtractions, and
full-width grant operands in the consumed sums).

## Not covered

Frames that the arbiter passed on whole before `drop_soc` reached it, and that
the host framer discards from the host TX FIFO or nullifies on the wire, keep
their charge. That follows from reading `vsw_link_tx` and is not tested. Seed
2, the downstream queue (whose return inputs are tied low) and the arbiter
alone were not run out of context, and the full design was not placed.
