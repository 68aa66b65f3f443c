# Bridge requests behind their own credit (99425df)

With the SoC link declared down, reads that followed Type 1 reads of DP
bridges got their UR late. The downstream dispatch is in order, and a
configuration request for the bridges fired only while the bridge's input
was empty. While `drop_soc` held configuration completions in the host TX
arbiter, the bridge took no new request, so the second request of a pair sat
at the head of the decision FIFO and the reads behind it waited.

On 99425df a configuration request keeps its host NP credit until the host TX
arbiter sends its completion, and goes at once into a 16-entry request FIFO in
the bridge unit, which the host's NP window of 10 keeps from filling. The
dispatch no longer waits for the bridge, and the hold on configuration
completions is unchanged.

## Tests

`python3 -m pytest -q -n 6 tests/unit/route tests/unit/config tests/unit/tracker`
on the tree of 99425df: `11 passed in 369.84s`. The new checks were each seen
to fail on a planted fault or on the RTL before the change:

| Check | Planted fault or older RTL | Result there |
|---|---|---|
| route `reads_behind_bridge_requests`, UR 8 cycles after the header | dispatch waits while `cfg_req_valid` is set, as before | `Counter({8: 80, 9: 40})` |
| same test, host credit count | bridge request returns its credit at the dispatch | `80 host credit returns, 0 expected` |
| tracker `config_completion_returns_credit` | arbiter of 5885dbc | `credit returned []` |
| tracker `local_priority_and_credit` | arbiter of 5885dbc | `credit returned [1]` |
| config `request_fifo_overrun_reported` | seventeen requests during the reset sweep | one assertion error, none after sixteen |

At the top level, `test_linkloss_count.py::test_linkloss_accounting[90]` and
`test_linkdown_quiet.py` (`quiet_stream_bound` at 90 MHz) passed (`2 passed in
774.08s`), and the dispatch UR check of `linkloss_accounting` saw 12 URs, all
8 cycles after their headers.

## Out-of-context timing

`flow/ooc_unit.sh` with seed 1, the static placer and the aims of
`flow/ooc_units.txt`, on a clean export of 5885dbc and on the tree of
99425df, summarized by `scripts/ooc_summary.py`:

| Unit | Speed | 5885dbc cells | 5885dbc MHz | 99425df cells | 99425df MHz | Aim |
|---|---|---|---|---|---|---|
| vsw_route | 8 | 19310 | 121.1 | 19362 | 115.7 (miss) | 120 |
| vsw_route | 7 | 19310 | 106.7 | 19362 | 110.6 | 100 |
| vsw_bridge_cfg | 8 | 4768 | 125.0 | 4750 | 133.6 | 120 |
| vsw_bridge_cfg | 7 | 4768 | 112.4 | 4750 | 113.1 | 100 |
| vsw_host_tx_arb | 8 | 1703 | 136.5 | 1706 | 146.0 | 120 |
| vsw_host_tx_arb | 7 | 1703 | 115.4 | 1706 | 116.8 | 100 |

The route unit's worst path at speed 8 on 99425df lies in the upstream
engine, which this change does not touch:

    Info:   clk-to-q  0.40  0.40 Source up.nh_rd_ptr_TRELLIS_FF_Q_2.Q
    Info:      setup  0.00  8.65 Source up_tr_nh_TRELLIS_FF_Q_90.DI
    Info: 2.02 ns logic, 6.63 ns routing
    Info: Max frequency for clock 'clk': 115.66 MHz (FAIL at 120.00 MHz)

A netlist one step earlier, without the kept nets below, gave 125.5 MHz at
speed 8 and 104.9 MHz at speed 7. Only seed 1 was run.

## Boundary check

`make boundary` on that earlier netlist found `route.host_rxh_valid` at four
LUT levels, one more than listed, because synthesis turned the intake count
into an adder of the header's valid once the dispatch's `fire` lost its
configuration term. The intake's next counts and readies are now kept nets,
and on 99425df the check gives `0 findings not in flow/boundary_known.txt,
1 listed findings gone`. The one gone is `bridge.cfg_req_valid` (3 levels
into the former input buffer), which left the list.

## Top level, three DPs with the SoC link down

`cfg_reads_linkdown` (`tests/top/linkdown_cfg_tests.py`, seed 1, 40 groups
of two bridge reads and three one-DW reads, 30 gaps of 0.2 us, the longest
run 5), with `VSW_LONG=1`, on 5885dbc and on the merged tree of 9935bd6
with the test's expected-failure mark removed (RTL as in dca9d4e):

| Figure | 5885dbc, 90 MHz | 5885dbc, 75 MHz | 9935bd6, 90 MHz | 9935bd6, 75 MHz |
|---|---|---|---|---|
| Reads with the UR over 500 ns (of 120) | 6 | 21 | 0 | 0 |
| Worst / best UR | 836.0 / 352.0 ns | 860.0 / 384.7 ns | 385.9 / 352.0 ns | 402.1 / 384.6 ns |
| Dispatch URs not at 8 cycles (of 120) | 6, longest 37 | 26, longest 38 | 0 | 0 |
| Configuration completions (80, all correct) | 610.6 to 1,669.3 ns | 834.9 to 1,918.7 ns | 485.5 to 1,110.3 ns | 543.1 to 1,384.5 ns |

The configuration completions still wait under the arbiter's hold, which is
unchanged, and they now wait without holding up the reads behind them.

## Not run here

The 512-DP top-level runs and the whole-design place and route run in the
release of the final tree (`runs/signoff-dca9d4e.md`), and route seeds 2 to
4 out of context were not run.
