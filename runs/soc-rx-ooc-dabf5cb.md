# SoC receive word clock out of context on dabf5cb

Seed 4 of the release run missed the SoC receive word clock at 119.46 MHz on
grade 7 (`runs/release-1.0.md`). Its worst path started at a parser flag, went
through the link receiver's verdict into the parser's commit and rollback, and
ended at the payload FIFO's write pointer: six LUT levels with 6.66 of 8.37 ns
in routing. The chain crosses from the parser into the link and back, so
neither unit shows it when timed alone.

## Cause and fix

The parser decided the publish or rollback of both FIFOs from the link's
verdict and its own frame flags in one cycle, and the rollback then picked
the write pointers' next value. d160688 registers both rollbacks, so they act
a cycle after the verdict. The next frame writes three cycles after a verdict
at the earliest, which the parser tests show: `frames_cut_by_the_link` fails
with the rollback three cycles late, and the new `bad_frames_back_to_back`
with it four cycles late. e5920f7 registers the length check of the malformed
flag from the count that the frame will have, which takes two compares and a
carry chain off the header data. dabf5cb makes the commit take
`accept_ready`, which already holds the header written, header lost and frame
lost flags together, so the commit is two LUTs from flops. The testbench
checks both new flops every cycle, and each check was seen to fail on a
planted copy.

## Units alone

`OOC_SEED=1|2 sh flow/ooc_unit.sh vsw_parser 160 160` and
`OOC_SEED=1|2 sh flow/ooc_unit.sh vsw_link 160 160 SOC=1`, on ccd5597 (before)
and on dabf5cb (after, the link also with b51d957, bc06046 and f43b1f1).
Fmax in MHz after routing:

| Unit, clock | Speed 7 before, seed 1 / 2 | Speed 7 after, seed 1 / 2 | Speed 8 after, seed 1 / 2 |
|---|---|---|---|
| vsw_parser, rx_clk | 176.3 / 183.5 | 193.7 / 185.6 | 223.1 / 212.3 |
| vsw_parser, core_clk | 159.0 / 161.1 | 161.0 / 161.0 | 191.4 / 191.1 |
| vsw_link SOC=1, rx_clk | 186.1 / 180.1 | 178.0 / 195.5 | 190.3 / 217.7 |
| vsw_link SOC=1, tx_clk | 155.3 / 162.6 | 166.3 / 159.9 | 179.6 / 182.7 |
| vsw_link SOC=1, core_clk | 185.1 / 194.6 | 182.2 / 189.5 | 213.8 / 215.3 |

Both receive clocks reach 160 MHz at speed 7 on both seeds, before and after.
The link's transmit clock misses by 0.1 MHz on seed 2 after the change, on a
path inside the side channel's ring write data (six LUT levels), which no
change here touched. Seed 1 before missed by 4.7 MHz on the replay ring's
output select. The parser's core side only needs the core aims (parser
chapter). Sizes: parser 922 LUT4 and 1,031 FF (907 and 1,028 before), SoC
link 3,332 LUT4 and 2,686 FF (3,336 and 2,687).

## Parser and link together

To see the crossing chain we also timed a wrapper that wires `vsw_link
#(.SOC(1))` to `vsw_parser #(.FROM_SOC(1))` as `vsw_top` does, with every other
port on pins, at speed 7 and 160 MHz (`nextpnr-ecp5 --out-of-context`, static
placer). The wrapper was written for this run and is not in the repository.

| Run | rx_clk seed 1 / 2 (MHz) | Worst receive path |
|---|---|---|
| ccd5597 | 151.3 / 159.3 | seed 1: the link's verdict flags through the parser's commit into the payload FIFO (six LUTs); seed 2: the parser's length compare into the header data |
| d160688 to bc06046 | 156.5 / 148.0 | seed 1: inside the link receiver from its input register; seed 2: the length compare, carry chain included |
| e5920f7 | 143.1 / 141.2 | the commit into the payload FIFO's publish (six LUTs) |
| dabf5cb | 159.2 / 157.5 | the payload FIFO's full flag through `rxs_accept` into the link's consumed-credit enables, three LUTs with 5.2 ns of routing |

After dabf5cb the worst receive path of the pair is three LUT levels, and
what is left is routing between the two units. The pair stays a little below
the 160 MHz aim, against the 120 MHz that the design needs.

## Not run

The whole design was not placed and routed with these changes, so the seed-4
miss itself is not shown to be gone.
