# Four-state run of the whole design

`make fourstate` runs `tests/top/run_fourstate.py` under Icarus 13.0 with
cocotb 2.1. The bench is `tb_top` with `vsw_top` at CORE_MHZ 90, wrapped in
`tb_fourstate`, which watches the pins and the main handshakes. The test
(`fourstate_tests.power_up`) holds the board reset for 1 us from time zero,
brings both links up through lane training as the smoke test does, reads 16
identity registers over the side channel and runs 20 us more, 175 us in all.
One run takes about 150 s of wall time, about as long as Verilator needs for the
same stretch. The RTL is that of e0fb728.

The watch starts when every domain reset has fallen (five core resets, both
receive and both transmit word clocks, and the SDRAM domain), which was at
2.17 us. From then on a sample with any X or Z bit is counted.

| Group | Signals | Sampled |
|---|---|---|
| Lane pins | `host_tx_clk`, `host_tx_d`, `soc_tx_clk`, `soc_tx_d`, `soc_tx_side` | 1 ns after each edge of that side's transmit edge clock |
| SDRAM pins | `sdram_clk`, `sdram_cke`, `sdram_cs_n`, `sdram_ras_n`, `sdram_cas_n`, `sdram_we_n`, `sdram_ba`, `sdram_a`, `sdram_dqm`, the controller's `dq_enable`, and `sdram_dq` while `dq_enable` is high | falling edge of the SDRAM clock |
| Core | `led`, and valid and ready of the parser outputs (`host_rxh`, `host_rxp`, `soc_rxh`, `soc_rxp`), the configuration port (`cfg_req`, `cfg_cpl`), the route engine outputs (`dq_enq`, `pq_enq`, `uq_enq`), the queue inputs (`dqi_enq`, `pqi_enq`, `uqi_enq`), tracker allocation and match (`dn_alloc`, `up_alloc`, `cm`, `match`, `match_rsp`), tracker release (`trk_rel`, `host_rel`), local completions, both queue outputs (`dq_out` and `uq_out`, header and payload), the host formatter (`host_fh`, `host_fp`), the credit updates (`host_fc`, `soc_fc`), the register bus (`rb_valid`, `rb_ack`), the side channel (`rr`, `sc`) and the trace stream (`ts`) | rising edge of the core clock |
| Word clocks | `host_rx_word_valid`, `host_rx_link_up`, `host_rxs_valid`, the same three on the SoC side, `host_tx_ready`, `soc_tx_ready` | rising edge of their own word clock |

## Results

| Run | Samples (core, lane pins, word clocks, SDRAM) | Unknown |
|---|---|---|
| e0fb728 | 15,554, 82,959, 20,742, 17,283 | `dqi_enq_ready` from 135.66 us (3,541 samples), `uqi_enq_ready` from 135.67 us (3,540 samples) |
| e0fb728 with the reset of `map_ever_live` removed | the same | `led` from 2.18 us (12,927 samples), and the two above |

Both rows are from `make fourstate` on 978ca15, which runs the planted copy
first and then the committed tree, and stops with an error on the second.
The two checks of a queue ready while its valid is high never fired. No pin
was ever unknown on the committed tree. The run fails on the two queue
readies:

    fourstate: 135656111 ps dqi_enq_ready unknown (...0x)
    fourstate: 135667222 ps uqi_enq_ready unknown (...0x)
    fourstate: links up at 139.0 us, watch armed at 2.2 us, 7081 unknown samples

## Cause

Both ordering queues compute `a_enq_ready` from the class and payload bits of
the header offered by the route inbox, whether or not it is valid. That header
comes from the head register of `vsw_route_head_fifo`, which has no reset and
holds X until the first header arrives. While the SoC link is down the queue
is closed and the ready is low regardless, so the X shows only once the SoC
link comes up at 135.5 us. In this run no TLP was sent, so `dqi_enq_valid` and
`uqi_enq_valid` stayed low and the X never reached a write enable. On the
device the register powers up at zero and later holds the last header, so the
ready is a known but meaningless value while valid is low.

We left the RTL as it is, because both units are being reworked for timing and
either fix sits on the queue's select loop: a reset on the 163-bit head
register, or a ready that also waits for valid. The run stays failing and is
listed under known issues. The watch was not relaxed to skip a ready while
its valid is low.

## Fix

The route inbox now keeps only the top 13 header bits (class, port, and the
NH malformed and payload flags) in its head register, and that register is
reset and loaded only when an entry is taken, so an idle input with unknown
data never reaches it. The other 150 header bits and the payload word are read
from the FIFO's LUT RAM at the head's slot, which is not reset and decides no
control output. The queue's ready and the select loop are unchanged.

`make fourstate` gave the same on the tree of the inbox change with the queue
timing changes beside it, and again on ff38e03 and on 1b7b21b:

| Run | Unknown |
|---|---|
| planted copy (reset of `map_ever_live` removed) | `led` from 2.18 us (12,927 samples), nothing else |
| committed tree | none (15,554 core, 82,959 pin, 20,742 word-clock and 17,283 SDRAM samples) |

```
fourstate: links up at 139.0 us, watch armed at 2.2 us, 0 unknown samples
four-state run with the LED reset removed: 1 of 1 tests failed, unknown: led
```

What the section "Not covered" lists still holds. The run still has no TLP
traffic, so the inbox's RAM-read header bits were never seen with a header in
them here.

## Planted fault

`python3 tests/top/run_fourstate.py --plant` (the first step of `make
fourstate`) removes the reset of `map_ever_live`, the flop behind `led[3]`, in
a copy of the RTL under `build/toptb/fourstate_planted`, and passes only if the
run fails with `led` among the unknown signals. It did, 11 ns after the watch
started.

## Not covered

The run has no TLP traffic and no trace capture, so the handshakes were seen
only in their idle and link-up states, and `sdram_dq` was checked only in the
cycles where the controller drove it, which we did not count. The grade-7
core clock was not run.
