# SDRAM pin registers in the IOLOGIC: pack check

Run: `make synth GRADE=8` and `make pack GRADE=8`, which now runs
`nextpnr-ecp5 --pack-only --write build/synth/vsw_top_packed_g8.json` and then
`scripts/check_io_registers.py` on the packed netlist. The check was first run
on the netlist of ae22d9c, packed the same way by hand, and then on 11e18be.

On ae22d9c the SDRAM pin registers were plain registers, and nextpnr packs a
flop into an IOLOGIC only when it carries `syn_useioff` (which the Diamond
I/O register cells set). Every one of them stayed in the fabric, and only the
pin clock's ODDRX1F used an SIOLOGIC:

```
sdram_cs_n[0]: output not taken from the IOLOGIC (DATAMUX_OREG)
sdram_dq[31]: pad input read by [('trace.controller.dq_captured_TRELLIS_FF_Q_31', 'M')], not by the IOLOGIC alone
io registers: 22 output pads, 32 DQ pads, 118 problems
```

On 11e18be the registers are instantiated OFS1P3BX, OFS1P3DX and IFS1P3DX
cells with one BB per DQ pad. The DQ output enable is held inverted, one
register per pad, because a tristate register must drive its own pad's T
alone and a behavioural tristate puts an inverter LUT in front of T. The pack
log names each IOLOGIC and its PIO, for example:

```
Info: IOLOGIC component trace.controller.io_registers.we_reg connected to PIO Bel X105/Y0/PIOB
Info: 	            SIOLOGIC:      55/    141    39%
io registers: 22 output pads, 32 DQ pads, 0 problems
```

| Netlist | SIOLOGIC | fabric TRELLIS_FF | TRELLIS_COMB | check |
|---|---|---|---|---|
| ae22d9c | 1 | 41,264 | 64,329 | 118 problems |
| 11e18be | 55 | 41,170 | 64,280 | 0 problems |

`make pack GRADE=7` on fbf4275 (the RTL of 11e18be) gives the same: 0
problems and SIOLOGIC 55/141.

The 55 SIOLOGIC are the 22 command, address and mask outputs, the 32 DQ pads
(output, output enable and capture in one IOLOGIC each) and the pin clock, all
on the `sdram_clk` net. The clock-crossing check passes on the new netlist and
still lists each `sdram_dq` capture as an interface input.

The saturated SDRAM testbench gives the same result on both commits (18,728
beats in 20,000 cycles, 93.64 %), so the cycle timing of commands and read
capture did not change.

Not run: place and route. The paths from the sequencer's registers to the
IOLOGIC inputs and from the capture registers into the read path are now
fabric-to-I/O routes in the 100 MHz domain, which only a routed run will
report. nextpnr does not time the pads, so the pin budget in the trace chapter
still rests on assumed I/O cell figures.
