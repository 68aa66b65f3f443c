# Route unit tests for parked NP requests on 62600a7

Since `62600a7` the route engines park an NP request that waits for a tracker
entry, so that posted requests and completions behind it go on (route
chapter, Parked NP requests). Four tests in `tests/unit/route/test_route.py`
check this from the specification. The route bench can now withhold the
tracker grants of one side (`RouteBench.grants_withheld`, `'dn'` or `'up'`)
and counts the counter pulses of both engines (`RouteBench.events`). With the
set empty the bench draws the same random numbers as before, and the 14
earlier tests took the same simulated time with the same seed as on
`62600a7` itself.

All runs used Icarus with `VSW_ASSERT`, cocotb 2.1.

## Tests

| Test | Check |
|---|---|
| `parked_reads_let_writes_pass` | downstream grants withheld: three reads for the SoC, then four writes and a completion for the SoC. The writes and the completion reach the downstream queue while the reads wait. The reads are not traced, counted or credited until they leave, then leave in order with their tracker entries, and `check_down` passes |
| `parked_reads_get_ur_when_soc_link_down` | three reads and a Type 1 configuration read for a SoC function park, two writes pass them, then `soc_down` rises with the grants still withheld. Each parked request gets its UR on `du_*` in order, with `du_credit` set and the header as it arrived (Type 1 stays Type 1), is traced and counted as UR, and takes no tracker entry. The same requests sent after the link went down get the same completer ID and credit flag |
| `parked_peer_read_lets_host_traffic_pass` | upstream grants withheld: a peer-to-peer read from a SoC port, then three completions and three writes for the host. These reach the upstream queue while the read waits, the read is not traced or counted, and it goes to the peer queue with its tracker entry once the grants are back. `check_up` passes |
| `parked_reads_keep_arrival_order` | five NP requests park, five more are taken, and the grants come back two cycles after the first of these, so they reach the dispatch while the park still holds earlier ones. Then 80 reads, configuration reads and writes follow under random grants, with the host kept to its NP window of 10. Every NP request reaches the downstream queue in arrival order |

## Results

| Run | Result | Time |
|---|---|---|
| `pytest -q tests/unit/route/test_route.py` on `62600a7`, seed 1798097197 | 14 passed | 373 s |
| the same with the new tests, seed 1798097197 | 18 passed | 337 s |
| the same with the new tests, seed 1798099393 | 18 passed | 316 s |

Each new test takes about 10 s of the run. The new tests' reports with seed
1798097197:

```
5 TLPs passed three parked reads (completion included), reads into the queue at cycles
  [13913, 13915, 13917], held until 13906
4 parked requests (Type 1 included) got UR [2, 6, 8, 10] cycles after soc_down,
  completer IDs ['0x0000', '0x0400', '0x0000', '0x0000']
6 TLPs from port 13 passed its parked read, which left at cycle 14023 (held until 14019)
64 NP requests (Type 1 included) left in arrival order; the first ten at cycles [13913, 13914,
  13916, 13917, 13919, 13920, 13923, 13924, 13926, 13929], the sixth taken at 13909;
  12 writes passed a read under random grants
```

The parked URs carry the completer ID that the same request gets at the head
of the dispatch: the top UP's ID for a memory read and the request's own bus,
device and function for the Type 1 read.

## Planted faults

Each fault went into a copy of the RTL (`ROUTE_RTL_ROOT`), and the four new
tests ran on it with seed 1798097719.

| Fault in `vsw_route_down` or `vsw_route_up` | Tests that failed | First failure |
|---|---|---|
| downstream park never taken, NP request waits at the head | writes pass, UR, order | `0 downstream queue entries while the reads are parked, 5 passing TLPs sent` |
| request traced when parked as well as when it leaves | writes pass, UR, order | `8 trace records, 5 TLPs left` |
| parked UR with the Type 0 header | UR | `4 URs for 4 parked requests, or out of order or with another header` |
| parked UR waits for a tracker grant | UR | `0 URs for 4 parked requests, ...` |
| parked UR without `du_credit` | UR | `du_credit clear on a parked request` |
| a new NP request at the head goes ahead of the park when a grant comes | order | `68 of 68 NP requests left, in the order [0, 6, 8, 9, 1, 2, ...]` |
| upstream park never taken | peer read | `0 upstream queue entries while the read is parked, 6 sent` |
| `np_now` without `!park_valid` | none | equivalent: a parked head that has an entry and lane credit always leaves first, and without them the head cannot go either |

The parked UR without `du_credit` passed the first version of the UR test,
in which nothing followed the parked requests, because the credit flag of the
dispatch head's decision then still belonged to a parked read. The test now
sends two writes behind them, and the fault fails it.

## Findings on the bench

- `departure_order` accepts an NP request for the SoC that leaves ahead of an
  older one still parked (expectations R1, R2, W with trace R2, W, R1 give
  the order R2, W, R1). So `check_down` and `check_up` do not check the order
  among parked requests. With the head-before-park fault above,
  `random_hierarchy_with_rewrites` and `peer_reads_under_partner_rules`
  still pass. `parked_reads_let_writes_pass` and
  `parked_reads_keep_arrival_order` check that order themselves.
- `RouteBench.drain` ends once no lookup is in flight, and a parked request is
  not one. The order test first failed on this, with its last read still in
  the queue input FIFO and its NP credit not yet returned. The new tests
  wait until every taken header has been traced and the outputs have been
  empty for 16 cycles before they drain.

## Not run

Parking for a lack of NP lane credit (with tracker entries on offer), the
wait of a parked request while a payload is being moved, a full park, and a
new NP request that arrives while `soc_down` is high and requests are still
parked are not tested.
