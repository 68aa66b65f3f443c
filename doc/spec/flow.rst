Implementation flow
===================

Synthesis is yosys ``synth_ecp5 -nowidelut`` over every file of ``rtl/``, with
``CORE_MHZ`` set to 90 for grade 8 and 75 for grade 7. The queue's check-flag
pick and execute stage carry ``keep_hierarchy``, so that synthesis does not
merge their logic with the block RAM carry chains in front of them. So does
the link receiver ``vsw_phy_rx``, because LUT mapping inside the flat design
left its training control eight LUT levels deep on the 120 MHz word clock,
against five for the module mapped alone (``runs/phy-train-levels-g7.md``).
The mapped netlist is flattened before it is written, because the crossing check
reads a flat netlist. Place and route is
nextpnr-ecp5 in two steps (``flow/pnr.sh``):

1. Placement with every block RAM and reset synchronizer locked in its
   region of the floorplan (section Floorplan below), written out as a placed
   design. With ``FLOORPLAN=1`` every other cell is then moved into its
   region as well.
2. Routing of that design with router1, after ``scripts/route_settings.py``
   has written the router choice into it and an LPF that constrains every
   global clock net.

router2 routed one placement of c563d2e (73 % of the LUT-sized cells) with a
wider bounding box and a doubled history cost, but on every later netlist it
stalled. Its overuse fell to a few thousand wires by iteration 10 to 15 and
then rose again, on the free and the anchored placements, with those settings
and with a slower growth of the present-congestion cost
(``runs/pnr-anchors.md``). The heat map showed the 2-tile wires 64 % used over
the middle of the die, so it is the fill of the general routing and not one
patch. router1 rips up and reroutes arc by arc against a growing congestion
cost and finished the same kind of placement in about 40 minutes, so the flow
uses router1 with its defaults.

The clock constraints are written again because loading a placed design skips
packing, where nextpnr derives the PLL and divider outputs from the input
clocks. The LPF holds the input clocks only.

``make seeds`` runs four seeds, ``SEED_JOBS`` of them side by side (all four
unless set), and reports all four.

CI packs the grade-8 netlist for the device (``make pack``) without placing
it, and ``scripts/check_io_registers.py`` then reads the packed netlist. It
fails unless every SDRAM command, address, mask, DQ output, DQ output-enable
and read-capture register sits in its pad's IOLOGIC, on the clock net of the
pin clock's ODDRX1F (trace chapter, SDRAM pin timing).

Each unit is also timed alone, out of context, at about a third above the
clock it runs at in the device, because the whole device takes that back in
routing (``flow/ooc_units.txt``, ``make ooc``). The PHYs' I/O cells need their
pads, so both PHYs and ``vsw_clocks`` are placed on the real pins by the LPF
instead, through ``tests/unit/phy/phy_pin_top.v`` (the line marked ``LPF=1``).

.. list-table:: Out-of-context aims
   :header-rows: 1

   * - Clock
     - In the device
     - Aim out of context
   * - core, grade 8
     - 90 MHz
     - 120 MHz at speed 8
   * - core, grade 7
     - 75 MHz
     - 100 MHz at speed 7
   * - word clocks
     - 120 MHz
     - 160 MHz at both speeds
   * - SDRAM
     - 100 MHz
     - 133 MHz

Floorplan
---------

The core is placed as a pipeline. Every unit is kept in one of five regions,
and a downstream TLP moves from West (host link) through Centre (route lookup)
to East (SoC link), while an upstream TLP takes the same regions the other way.
The regions are in ``flow/floorplan.py``, which ``flow/pnr.sh`` runs inside
nextpnr in every ``make pnr`` and ``make seeds`` run, so a placement is never
made without them.

Die
~~~

The LFE5U-85F has logic tiles in 123 columns (x 2 to 124) and 85 rows (y 2 to
93, with y counted downwards from the top edge). Rows 10, 34 and 58 hold the
multiplier blocks, which the design does not use, and rows 22, 46, 70 and 82
hold 52 EBR each, at about 0.42 EBR per column. That gives 10,455 tiles of 8
LUT-sized cells (83,640) and 208 EBR. The pins are placed as follows (from the
LPF locations, read by ``flow/floorplan.py``):

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Tile span
   * - Host link
     - left (x 0)
     - y 47 to 83
   * - SoC link and side channel
     - right (x 126)
     - y 47 to 89
   * - SDRAM
     - top (y 0)
     - x 4 to 105
   * - Board reset and LEDs
     - bottom (y 95)
     - x 107 to 112

Unit sizes
~~~~~~~~~~

These are the packed sizes of the grade-8 netlist of c73f2ef, before the merge
with the boundary work, as printed by
``flow/floorplan.py`` (run with ``--run`` and ``VSW_FLOORPLAN=measure``).
LUT-sized cells include both halves of every carry cell and the LUTs of
distributed RAM. The distributed RAM column counts write ports (TRELLIS_RAMW),
each of which takes a third slice beside its two LUT slices.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Region
     - LUT cells
     - FF
     - DPR
     - EBR
   * - Host link (PHY and endpoint)
     - ``host_phy_rx``, ``host_phy_tx``, ``host_link``
     - West
     - 5,578
     - 3,090
     - 38
     - 3
   * - Host parser
     - ``host_parser``
     - West
     - 1,405
     - 852
     - 76
     - 2
   * - Tracker
     - ``tracker``
     - West
     - 2,193
     - 1,184
     - 16
     - 3
   * - Host TX arbiter
     - ``host_arb``
     - West
     - 882
     - 351
     - 38
     - 0
   * - Host TX formatter
     - ``host_format``
     - West
     - 269
     - 176
     - 0
     - 0
   * - Host credit merge
     - ``host_credit_merge``
     - West
     - 347
     - 117
     - 0
     - 0
   * - Upstream queue
     - ``up_queue``
     - West
     - 4,710
     - 3,211
     - 0
     - 30
   * - SoC link (PHY, endpoint, side channel)
     - ``soc_phy_rx``, ``soc_phy_tx``, ``soc_link``
     - East
     - 6,756
     - 3,667
     - 74
     - 5
   * - SoC parser
     - ``soc_parser``
     - East
     - 1,439
     - 958
     - 76
     - 2
   * - Downstream queue
     - ``down_queue``
     - East
     - 5,289
     - 3,205
     - 0
     - 30
   * - SoC formatter
     - ``soc_format``
     - East
     - 557
     - 188
     - 0
     - 0
   * - SoC credit merge
     - ``soc_credit_merge``
     - East
     - 227
     - 85
     - 0
     - 0
   * - Route search tree (both map banks)
     - ``route.map``
     - Centre
     - 5,764
     - 4,439
     - 109
     - 57
   * - Route lookup pipelines
     - ``route`` (``route.down``, ``route.up``)
     - Centre
     - 2,917
     - 1,009
     - 220
     - 0
   * - Clocks and reset synchronizers
     - ``clocks``
     - Centre
     - 2
     - 7
     - 0
     - 0
   * - Route-map compiler and sort buffers
     - ``route.compiler``
     - Compiler
     - 10,745
     - 8,050
     - 256
     - 23
   * - Bridge configuration
     - ``bridge``
     - Compiler
     - 4,563
     - 2,263
     - 81
     - 14
   * - Trace and SDRAM controller
     - ``trace``
     - North
     - 6,586
     - 4,300
     - 171
     - 4
   * - Register bus and counters
     - ``regs``
     - North
     - 896
     - 774
     - 16
     - 0

The compiler is the largest surprise. At 10,745 cells it is bigger than the
whole Centre, so the Compiler region is as large as West or East.

Region sizes
~~~~~~~~~~~~

Each region is sized from the cells and EBR of its units, to at most about
80 % of its LUT-sized cells and as close to 85 % of its EBR as the totals
allow. West and East each keep 3 EBR spare for the request-rate policing
(a tenth of a queue's 30).

EBR decides the shapes. On c73f2ef the design needed 173 + 6 = 179 of 208
EBR, which is 86 %, so 85 % could not hold everywhere. The main path (West,
Centre, East) needed 41 + 57 + 40 = 138 EBR, which at 85 % is 162 sites. The
three lower EBR rows (46, 70, 82) hold only 156, so the main path had to reach
row 22 as well. Here both West and East reach it on their outer columns.

Centre is the hard one. On c73f2ef it needed 57 EBR but only 8,683 cells,
about 0.042 EBR per tile against 0.020 for the die as a whole. A region that
spans three EBR rows with 11 or more logic rows per EBR row holds too much
logic for that, so Centre is a wide, short band around rows 70 and 82 (22
logic rows for two EBR rows). It sits between the two links at the height of
their pins. The Compiler sits above Centre, where its map writes enter the
search tree from the top, and takes rows 22 and 46 in its columns. North is
the top band under the SDRAM pins, with a narrow tongue down to row 22 for the
trace unit's four EBR. The bottom strip under Centre is shared by West and
East.

The merge with the boundary work (netlist of cebfc09) changed the sizes. The
search tree now takes 43 EBR, the downstream queue grew to 7,339 LUT cells,
and the register bus with its relays to 2,472. The same shapes were sized
again for that netlist, with North one row deeper, Centre narrower and East
wider. We chose the split columns and rows by trying every split in a range
and keeping the one with the lowest worst LUT use that kept every region at
or under 80 % of its EBR.

.. list-table:: Regions for the cebfc09 netlist (tile coordinates, inclusive)
   :header-rows: 1

   * - Region
     - Rectangles (x0, y0, x1, y1)
     - Tiles
     - LUT cells used / capacity
     - EBR used / sites
   * - North
     - (2, 2, 124, 13), (32, 14, 42, 22)
     - 1,441
     - 8,873 / 11,528 (77 %)
     - 4 / 5
   * - Compiler
     - (43, 14, 95, 57), (32, 23, 42, 57)
     - 2,536
     - 15,930 / 20,288 (79 %)
     - 37 / 49 (76 %)
   * - West
     - (2, 14, 31, 57), (2, 58, 28, 82), (2, 83, 55, 93)
     - 2,418
     - 15,176 / 19,344 (78 %)
     - 37 + 3 / 50 (80 %)
   * - Centre
     - (29, 58, 91, 82)
     - 1,386
     - 8,666 / 11,088 (78 %)
     - 43 / 54 (80 %)
   * - East
     - (96, 14, 124, 57), (92, 58, 124, 82), (56, 83, 124, 93)
     - 2,674
     - 16,801 / 21,392 (79 %)
     - 37 + 3 / 50 (80 %)

The placements of ``runs/floorplan-c73f2ef-g8.md`` used the first sizing, for
c73f2ef: North (2, 2, 124, 12) with its tongue at x 34 to 44, Compiler x 34
to 95 down to row 57, Centre (24, 58, 96, 82), West and East to either side
and the bottom strip split at x 65.

Unit assignment
~~~~~~~~~~~~~~~

``flow/floorplan.py`` gives every LUT-sized cell, flip-flop, distributed RAM
write port and EBR a unit, and the unit its region, from one table
(``UNITS``) keyed by instance path. The longest matching prefix wins, so
``route.compiler`` goes to the Compiler while the rest of ``route`` stays in
Centre. Two kinds of cell carry no instance path after packing. Carry chains
are renamed by the packer (``$nextpnr_CCU2C...``), and yosys names some cells
after the top-level net they drive (``sdram_a...`` for the trace unit's
output flops). These are given the unit that most of their nets and
neighbouring cells belong to, and a carry chain votes as one group. Two
top-level names are matched directly (``TOP_LEVEL``), because their cells touch
nothing but a pin and a high-fanout net. On c73f2ef, 97,066 cells are matched by name and 3,323 by their
neighbours, and 6 more are moved to the unit of their carry chain. On cebfc09
the figures are 104,796 by name and 4,558 by neighbours.

A cell that no rule reaches stops the placement with its name, so it can never
be left free without notice. The packer's constant drivers are the only
logic cells left free on purpose. IO, PLL, clock buffers, edge clock
synchronizers and dividers are not constrained either, because the pins and
the clock tree place them.

A new boundary part instanced in ``vsw_top`` (an input buffer, relay or credit
counter) needs one line in ``UNITS`` with its instance name and the unit it
belongs to. A queue's input box goes with its queue. A relay goes to the
region that holds the middle of its path, so the relays between the route
unit and both queues are in Centre, the North relays to the bridge, the
route unit and the trace taps are in the Compiler, and those between North and
the SoC link are in East. A relay of several stages is kept whole in one
region, which is a limit of the table. Each region reset synchronizer of the
clock unit (``clocks.core_reset_west`` and so on) goes to the region it
resets, and the SDRAM reset to North.

Block RAM and reset anchors
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without any constraint the static placer spreads a unit over the die with
its block RAMs. On the netlist of aabc25f (``runs/pnr-anchors.md``) the
downstream queue's control logic sat between x 22 and x 91, and its worst
path crossed the die three times, 24 ns of nets in 28 ns. The five core reset
synchronizers, each driving 2,000 to 6,200 cells, were left near the bottom
right corner whatever region they reset.

So in every run ``flow/floorplan.py`` (``VSW_FLOORPLAN=anchor``) locks, before
placement, each unit's block RAMs to the free sites of its region nearest an
anchor tile of that unit (``EBR_ANCHORS``), and the three flip-flops of each
reset synchronizer to the tile nearest its anchor (``RESET_ANCHORS``). Units
next to the link pins are taken first and anchored at the pin edge, so the
link FIFOs sit beside their pins and the queues fill the block RAM columns
behind them. Every other cell is free, and the logic gathers around its block
RAMs. The anchors are a distance of twice the column difference plus the row
difference, because block RAM rows are 12 to 24 tiles apart.

Placement with regions
~~~~~~~~~~~~~~~~~~~~~~

nextpnr-ecp5 0.11 has regions only through its Python API
(``createRectangularRegion``, ``addBelToRegion`` and ``constrainCellToRegion``).
We tried each placer on a small case, the tracker constrained to a 16 by 17
tile box, and read every cell's location back from the placed design. The
static and HeAP placers kept all 2,059 cells in the box, through legalisation
and refinement, including its carry chains, distributed RAM and EBR. The
simulated-annealing placer left 157 cells outside.

On the whole design (the c73f2ef netlist, ``runs/floorplan-c73f2ef-g8.md``)
neither was usable as it is. Their global placement does
not know the regions, and the legaliser then searches outward from each
cell's global position until it finds a free bel in its region, ripping up
cells on the way. The static placer was still in that legalisation after
80 minutes, where an unconstrained placement takes 10 minutes in all. HeAP did
not finish its first iteration in 20 minutes (26 s per iteration without
regions). With the route unit alone split over two boxes, the static placer's
legalisation took longer than its whole unconstrained placement (57 s).

With ``FLOORPLAN=1``, ``flow/pnr.sh`` therefore places in three steps, all
inside nextpnr:

1. The static placer places the design with the anchors only, and
   ``flow/floorplan.py`` labels every cell with its unit and region
   (``VSW_UNIT``, ``VSW_REGION`` attributes).
2. ``floorplan.py release`` unplaces every cell outside its region, with its
   whole carry chain or distributed RAM. On seed 1 that was 59,044 of
   100,395 cells. The cells that stay keep their places.
3. ``floorplan.py`` (``VSW_FLOORPLAN=place``, run with ``--run``) puts every
   released cell on the nearest legal bel of its region to a target point.
   The target lies halfway between the median of the cell's placed
   neighbours and its place in the free placement, stretched into the region
   by rank along each axis, so a unit keeps its own shape. Carry chains go
   first, as whole rows of slices (A to D and on into the next tile to the
   right), then distributed RAM (LUTs in slices A and B, write port in slice
   C), then single cells in waves out from the cells already placed. Six
   sweeps then move each single cell to a free bel closer to the median of
   all its neighbours, by up to 5 tiles. nextpnr checks every bel with
   ``isBelLocationValid``. This takes about 4 minutes.

The settled placement is routed as it is. We also ran nextpnr's annealing
refinement on it, with the regions applied, but it did not reach its second
progress report in 20 minutes, where an unconstrained refinement reports every
25 s. On seed 1 of c73f2ef the settled placement has 2.1 times the wirelength
of the free one (``runs/floorplan-c73f2ef-g8.md``). A carry chain is kept in the unit that most of its named cells belong
to, because a chain cannot be split over two regions.

The clock constraints of the later steps come from the first placement's log,
as for routing, because a loaded design skips packing.

Checks
~~~~~~

nextpnr reports critical paths only after routing. So that a placement that
does not route still shows where its time goes, ``flow/pnr.sh`` loads the
placed design once more with ``flow/arc_dump.py``, which writes every arc
with the placer's predicted delay, and ``scripts/placed_paths.py`` walks the
core clock's paths with fixed cell delays for speed 8 (LUT 0.40 ns, carry
step 0.06 ns, flip-flop clock to output 0.45 ns, block RAM clock to output
3.8 ns without its output register). It prints the worst path for each pair
of start and end units into ``placed_paths.txt``. These are estimates to find
the unit and the distance, not timing results, and they run a few percent
from nextpnr's own estimate (35.7 MHz against 38.4 MHz on one placement).

The routing step runs ``flow/arc_dump.py`` once more after routing
(``--post-route``), where every arc has its routed delay, and the same walk
writes the twenty worst core paths into ``routed_paths.txt``. A routed run
without that list fails. The cell delays stay the fixed figures above, which
are larger than nextpnr's own (it reports 0.18 ns for a LUT at speed 8), so
the list ranks the routed paths and nextpnr's report stays the timing result:
on seed 1 of 6fd6f4f the worst path is 14.17 ns in the list and 11.54 ns in
nextpnr's report (`runs/pnr-6fd6f4f.md`).

``scripts/region_report.py`` reads the placed design and prints each region's
LUT cells, flip-flops, distributed RAM and EBR against its capacity, and each
unit's cells. It fails if any labelled cell is outside its region or unplaced,
if a logic or RAM cell carries no region, if the number of labelled cells
differs from what the floorplan labelled, or if either file cannot be read.
It was seen to fail on a design with one flip-flop's region changed, on a
design placed without the floorplan, on a truncated file and on a missing
one. ``flow/pnr.sh`` stops before routing when it fails. In the default
anchored flow it runs with ``--anchored``, where only a block RAM outside its
region fails (seen to fail with one upstream queue EBR relabelled to East),
and the table adds the share of each unit's LUT cells that the placer left
inside the unit's region.

``scripts/placement_png.py`` draws the placed design with each tile in the
colour of the unit that has most cells in it, paler where the tile is less
than half full, and the region borders in black. A legend beside the map
names the unit of each colour.

.. list-table:: Unit colours
   :header-rows: 1

   * - Region
     - Units and colours
   * - West
     - host link dark blue, host parser light blue, tracker cyan, host TX
       arbiter dark teal, host TX formatter violet, host credit merge lilac,
       upstream queue green
   * - East
     - SoC link red, SoC parser salmon, downstream queue orange, SoC formatter
       brown, SoC credit merge tan
   * - Centre
     - route search tree purple, route lookup pink, route relays magenta,
       clocks and resets black
   * - Compiler
     - route-map compiler olive, bridge configuration dark olive
   * - North
     - trace grey, register bus dark grey
   * - Any
     - relays from North yellow, region reset synchronizers black
