# One-DW writes to one port with batched PORTFC updates

The queue select chapter says that each PORTFC update of a backlogged port
takes an issue slot. `make rates` measures one-DW writes to one port with the
SoC model sending an update for every write (66.67 ns a TLP at 75 MHz,
`runs/signoff-10b5618.md`), because its ports batch only the header credit
and every write moves the data credit. This run batches the data credit too,
so a port sends one PORTFC update per eight writes.

## What ran

On 0bcbd3f, Verilator, from `tests/top`:

```
VSW_RATES=1 VSW_PORTFC_DATA_BATCH=1 VSW_ONE_DW_FRAMES=300 \
  python3 -m pytest -q -rxX "test_rates.py::test_one_dw_rates[75-one_dw_writes_one_port]"
XFAIL ... Q10: a port with a backlog takes one TLP per four core cycles, 53.3 ns at 75 MHz against one-DW frames every 50.0 ns
1 xfailed in 249.06s
```

`VSW_PORTFC_DATA_BATCH=1` rounds the data credit that a port returns down to a
multiple of eight, as the header credit already is.

| Figure | 75 MHz |
|---|---|
| Writes | 300, steady window 60 to 239 |
| Spacing in at the host pins | 50.93 ns |
| Spacing out at the SoC pins | 55.07 ns (4.13 core cycles) |
| Backlog growth over the window | 742.2 ns |
| PORTFC updates received by the router | 27 |

The same figure in the queue unit test `one_dw_one_port_rate` was 4.13 cycles
on 5638248 (`runs/queue-one-dw-rate.md`). With an update per write the port
takes five cycles (66.67 ns). The test stays a strict expected failure under
review rows Q10 and Q11.

## Not run

90 MHz, completions (which need no PORTFC credit) and other batch sizes.
