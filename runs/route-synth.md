# Route unit synthesis

Yosys 0.69, `synth_ecp5 -nowidelut`, read with `-Irtl/include` over `rtl/route/*.v`
and `rtl/tracker/vsw_req_bytes.v`. Figures are cells after mapping, not a placed
design.

## First synthesis

The whole unit came out at roughly three times its estimate. A run with
`-noflatten` put almost all of it in the compiler:

```
=== vsw_route_compiler ===
     1837   CCU2C
        2   DP16KD
    30763   LUT4
    11402   TRELLIS_FF
```

The cause was the compiler's per-UP state and its sweep tables, held as flat
register arrays with several read addresses and up to four write sources each
(the slot rows alone were 2,048 flip-flops, each behind its own data mux), and
a bus painter whose 512 range compares were mapped to carry chains.

## Fix

We moved the per-UP table, the slot rows, the lowest-slot table and the chain
tables into distributed RAM with one read and one write port each, giving every
phase its own address on a shared mux, and cleared them with a 64-cycle loop
instead of a reset. The owner array of the bus painter now has a single data
source, so each entry needs only an enable. The range test is built from nibble
compares shared by all 256 buses. The compile time did not change (17,212 and
17,224 cycles for the full random tree before and after, same test).

| Module | LUT4 | CCU2C | FF | DPR16X4 | DP16KD |
|---|---|---|---|---|---|
| compiler, before | 30,763 | 1,837 | 11,402 | 0 | 2 |
| compiler, after | 10,221 | 259 | 6,748 | 84 | 2 |
| merge sorter | 2,709 | 331 | 1,533 | 120 | 18 |
| map and both lookup pipelines | 8,572 | 1,680 | 4,312 | 264 | 66 |
| downstream engine | 237 | 5 | 202 | | |
| upstream engine | 905 | 108 | 257 | 32 | |

The engine figures are from the first `-noflatten` run. The unit stays well
over its estimate of 14,000 LUTs and 56 block RAMs. What is left:

- The bus painter still compares 256 owners with the claiming parent every
  cycle (about 3,000 LUTs with its range masks).
- Each lookup pipeline compares 28 root keys of 44 bits on entry (616 carry
  cells a pipeline).
- The leaf and L2 RAMs have two read ports, which puts the block RAMs in true
  dual-port mode at 18 bits a port: 48 of the 66 map RAMs. The sorter's two
  2,304-entry buffers take 18 more.

## Map RAMs shared by both banks

The leaf, L2 and bus-map RAMs were in true dual-port mode, one set per bank,
and each bank used less than half of a RAM's depth. Both banks now share one
set, with the bank as the top address bit, and the compiler writes through the
upstream port in cycles that the upstream pipeline leaves free. The map went
from 66 to 50 block RAMs. The label select lost its multiplier in the same
round (see `runs/route-ooc.md`).

## Whole unit, first round

`synth_ecp5 -nowidelut -top vsw_route`, flattened, no multiplier cells:

```
    16568   LUT4
     2452   CCU2C
      789   TRELLIS_DPR16X4
    13725   TRELLIS_FF
       69   DP16KD
```

| Part | LUT-sized cells (placed) | FF | DP16KD |
|---|---|---|---|
| map and both lookup pipelines | 8,101 | 4,598 | 50 |
| compiler with its sorter | 16,031 | 8,489 | 20 |
| downstream engine | 824 | 222 | 0 |
| upstream engine | 1,954 | 606 | 0 |

The unit is about 27,000 LUT-sized cells and 70 block RAMs against the
estimate of 14,000 LUTs and 56 block RAMs. Not done: sharing one sort buffer
with the inactive leaf bank, a 15-way root with an 8-way L1 (about 440 fewer
carry cells), and a bus painter that keeps its owners in RAM and paints only
the claimed range.

## Second round

The same synthesis of the whole unit, before and after the timing work of
`runs/route-compiler-timing.md`, with the placed cell counts from the
out-of-context runs at speed 8:

| RTL | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | LUT-sized cells (placed) |
|---|---|---|---|---|---|---|
| before (`da48235`) | 10,089 | 2,643 | 841 | 12,392 | 72 | 21,207 |
| after (`059cf49`) | 9,793 | 2,664 | 587 | 13,602 | 80 | 19,433 |

Moving the L1 nodes from two-read-port distributed RAM into one block RAM
copy per pipeline did most of the saving. The map alone went from 2,066 to
1,273 LUT4 and from 373 to 109 DPR16X4, for 8 more block RAMs (50 to 58).
The flip-flops grew by 1,210. The registered leaf heads and group bounds of
the sorter take about 750 of them and the engines' registered context heads
about 340. Nothing else moved into block RAM. The 15-way root with an 8-way
L1 would need 18 block RAMs for L1 instead of 8 and was not built.
