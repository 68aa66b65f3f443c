# Units changed since c76f74f, timed alone

The route unit, both order queues and the host TX arbiter changed after the
`make ooc` run of c76f74f (`runs/ooc-c76f74f.md`), so their lines of
`flow/ooc_units.txt` ran again with `flow/ooc_unit.sh` (seed 1, static
placer, four units side by side) on clean exports of 6fd6f4f and 805c243.
Every other unit's RTL is unchanged since c76f74f. The table is the output of
`scripts/ooc_summary.py` for 805c243.

| Unit | Speed | LUT-sized cells | FF | EBR | Clock | Fmax (MHz) | Aim (MHz) |
|---|---|---|---|---|---|---|---|
| vsw_route | 8 | 17081 | 12652 | 75 | clk | 112.8 (miss) | 120 |
| vsw_route | 7 | 17081 | 12652 | 75 | clk | 95.3 (miss) | 100 |
| vsw_order_queue_UPSTREAM0 | 8 | 5459 | 2541 | 30 | clk | 109.1 (miss) | 120 |
| vsw_order_queue_UPSTREAM0 | 7 | 5459 | 2541 | 30 | clk | 100.6 | 100 |
| vsw_order_queue_UPSTREAM1 | 8 | 4422 | 2259 | 29 | clk | 103.6 (miss) | 120 |
| vsw_order_queue_UPSTREAM1 | 7 | 4422 | 2259 | 29 | clk | 88.9 (miss) | 100 |
| vsw_host_tx_arb | 8 | 1522 | 1511 | 0 | clk | 140.4 | 120 |
| vsw_host_tx_arb | 7 | 1522 | 1511 | 0 | clk | 126.2 | 100 |

| Unit, speed 8 / 7 (MHz) | c76f74f | 6fd6f4f | 805c243 |
|---|---|---|---|
| route unit | 110.2 / 93.5 | 114.5 / 105.6 | 112.8 / 95.3 |
| downstream queue | 104.0 / 91.0 | 112.4 / 107.8 | 109.1 / 100.6 |
| upstream queue | 109.2 / 91.5 | 100.4 / 92.5 | 103.6 / 88.9 |
| host TX arbiter | 125.7 / 121.4 | not run | 140.4 / 126.2 |

Single seeds of near-identical logic move by 10 % or more here, as before, so
the table shows direction rather than a margin. Out of context the upstream
queue's worst path is now the select loop (9.65 ns at speed 8): the class
credit check on the list head, the grant and the next port into the record
block RAM's address, 1.9 ns of it the last hop to the EBR. In the full design
that path does not appear among the twenty worst of any seed, where the
execute stages of both queues lead (`runs/pnr-60ef671.md`). The route unit's
worst path out of context runs inside the map's upstream walker.
