# Link: frame order after a resume, event toggles across domain resets

Two link faults showed at the device pins (design review rows P3 and P4).

After a resume the transmitter sent a new frame ahead of the idle word and the
replay. Its frame pick was made while the link was not active, so that
discards go on, and `start_frame` needed `active` only in its own cycle, so
the waiting TLP started in the first active cycle. 011fd46 picks frames into
their own flop (`frame_pick_q`), only while active, and keeps the inactive
pick for discards (`discard_pick_q`).

The event toggles reset their source with the domain resets of a retrain and
their destination with the core reset, so a domain reset while a toggle was 1
counted one more event. 9ed9a46 puts both sides of every event toggle on the
core reset: the link's `ev0` to `ev12`, `sync_nak`, `sync_ackreq` and
`sync_resume`, and the parser's `lost_sync`.

## Unit tests before and after

Back-to-back bench (`tests/unit/link/tb_link.v`) and parser bench, each run
once on the RTL of ae22d9c with the new tests and once with the fix.

| Test | ae22d9c | After |
|---|---|---|
| `resume_order`, host and SoC | first start not the idle word, new frame ahead of the replay | pass |
| `event_resets`, host | FRAMING_LOST 2, resumes 2 in 3 out, NAK requests 2 in 4 out | 1, 2 in 2 out, 1 in 1 out |
| `event_resets`, SoC | FRAMING_LOST 2, resumes 2 in 3 out, NAK requests 3 in 5 out | 1, 2 in 2 out, 1 in 1 out |
| framer check of a start ahead of the idle word | fired in `resume_order` and `host_resets` | silent |
| parser `receive_reset_adds_no_lost_event` | 2 events for one lost frame | 1 |

```
ERROR 63459000 case event_resets: one framing loss not counted once
ERROR toggle synchronizer 2 of A gave 2 events for 1
ERROR toggle synchronizer 15 of A gave 3 events for 2
ERROR vsw_link_tx: a frame starts ahead of the idle word at 65134000
AssertionError: 2 lost-frame events for one lost frame
```

The whole link unit suite (`tests/unit/link`, 51 tests) and the parser runs
(`test_parser`, three runs, 15 tests in the SoC run) pass on 9ed9a46, and so
do these top-level tests on its RTL:

| Tests | Result |
|---|---|
| `test_link_models.py`, `test_linkloss_count.py`, `test_counters.py`, `test_reset_plan.py` (`-n 2`) | 10 passed in 22.6 min |
| `test_resets.py` (`resets_short`) | 1 passed in 6.3 min |
| `VSW_LONG=1 test_resets.py -k "resets_all or link_loss"` (`-n 2`) | 2 passed in 24.6 min |
| `tests/cdc` | 14 passed |

## Crossings

`scripts/cdc_report.py --unit --verbose` on `vsw_link` (both flavours) and
`vsw_parser`, synthesized with `synth_ecp5 -nowidelut`, before and after. Every
crossing passes, and the crossings by clock pair, structure and count are the
same. The transmit clock has one element more (`frame_pick_q`).

| Unit | Crossing endpoints | tx_clk elements before / after |
|---|---|---|
| `vsw_link`, host | 290 | 1,203 / 1,204 |
| `vsw_link`, SoC | 359 | 1,636 / 1,637 |
| `vsw_parser` | 188 | none |

## Not run

No place and route or timing run was made. The event fix changes only reset
pins. The frame pick adds one flop whose input uses a subset of the terms of
the pick it was split from, and the start decision is still the AND of two
flops, so no logic level was added on the word-clock paths by construction,
which a routed run has not confirmed.
