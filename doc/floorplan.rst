Floorplan
=========

The I/O, the PLLs, the edge clocks and the few flops that take a clock as
data have fixed sites, and each multiplier is held to one of the three
multiplier rows by the pass or unit that owns it. nextpnr's static placer
spreads the rest of the logic over the device around them.

Fixed sites
-----------

===============================  ======================================================
Resource                         Site
===============================  ======================================================
Link lanes and forwarded clock   left side, bank 6, lower-left PLL (X2/Y94), ECLK0 of bank 6
Radio reference and DAC bus      right side, bank 3, lower-right PLL (X124/Y94), ECLK0 of bank 3
QSPI, alarms, control clock      top edge, banks 0 and 1
===============================  ======================================================

``constraints/fixed_cells.py`` runs before placement (nextpnr ``--pre-place``)
and fixes the flops below, so that their clock and data routes are short and
the same on every seed. It stops the run if a name matches fewer or more flops
than it has sites for.

===================================================  ===========================
Flops                                                Sites
===================================================  ===========================
Quarter-phase clock flop (comp_clk_90)               X122/Y47, beside CLKDIV0 at X126/Y46
Phase meter, rising comp_clk (0 degree sampler,      X120/Y47
held samples of 0 and 180 degrees, resample)
Phase meter, rising comp_clk_90 (90 degree sampler,  X121/Y47
held samples of 90 and 270 degrees)
Phase meter, falling comp_clk (180 degree sampler)   X119/Y47
Phase meter, falling comp_clk_90 (270 degree         X123/Y47
sampler)
Composite probe's reference samplers and toggles     X123/Y92 and X124/Y92, beside the PLL at X124/Y94
Link probe's reference samplers and toggles          X3/Y92 and X2/Y92, beside the PLL at X2/Y94
Link clock monitor's divider (forwarded clock pin)   X4/Y92, beside the pin at X0/Y92
===================================================  ===========================

``constraints/probe_routes.py`` runs before routing (nextpnr ``--pre-route``).
It routes the PLL's 122.88 MHz output to the two reference samplers of each
probe by the fastest path of nextpnr's delay model, within three columns and
four rows of the PLL, and locks that route. The router then only adds the
PLL's feedback arc, so the reference routes are the same on every seed.

Each clock and edge has a logic tile of its own. The slices of a tile take
their clock from two shared channels, each with one inversion setting, and
nextpnr puts every flop of a tile on one clock net and edge without checking
the cells fixed here. In every run before this layout the 180 and 270 degree
samplers shared a tile with flops on the rising edge: the routed configuration
set the tile's clock inversion twice, ecppack packed it, and on the device
those samplers would have run on the rising edge. ``tools/tile_config.py``
now reads every routed configuration in ``make pnr`` and fails a seed whose
tile sets one setting to two values.

The composite reset reaches about 7,300 flops and is distributed on a primary
clock net (a DCCA after its synchronizer), which takes it off the fabric
routing around the multiplier rows.

Hard blocks
-----------

The LFE5U-85F has three rows of 52 multipliers (at Y 10, 34 and 58) and four
rows of 52 EBRs (at Y 22, 46, 70 and 82). The image uses 124 multipliers and
134 EBRs, of which the capture takes 96. Each pass needs 37 multipliers and
the composite front 13, so a pass cannot sit next to one multiplier row
without taking most of it.

Left to itself the placer filled the two rows at Y 34 and Y 58 and split five
of the nine generators over two or three rows. In release 1.0 and in the
first full run of the upgrade, Router1 then spent its last hour on the A and
B inputs of the full row at Y 58, with held operand routes of 11 to 38 tiles
(run record *First place and route of the upgrade*). ``constraints/dsp_rows.py``
runs after ``fixed_cells.py`` and gives each pass one row, so no generator is
split and no row is full:

======  ======================================================  ==========
Row     Multipliers                                             Used of 52
======  ======================================================  ==========
Y 10    pass 1, and the seven of pass 2 outside its generators  44
Y 34    pass 2's generators, composite front                    43
Y 58    pass 3                                                  37
======  ======================================================  ==========

Only the multipliers are constrained; the placer puts the rest of each pass
where its nets pull it. The script stops the run if a pattern matches another
number of multipliers than its row is given, or a multiplier matches none.

Every multiplier ties its reset, clock enable, source and sign pins to
constants, and nextpnr routes each of them from one GND cell or one VCC cell.
A net that spans the device has the same wirelength wherever its driver is,
so the placer left the GND cell in the top left corner on every seed of
release 2.0, and on seed 4 Router1 spent two hours on GND arcs from there into
the multipliers' reset pins (run record *Router1's tail on seed 4*).
``constraints/constant_drivers.py`` runs last and holds both cells to the
region X 58 to 64, Y 44 to 48, between the rows.

Placement
---------

``runs/placement.png`` shows the placement of seed 2, the committed seed, of
the release 2.3 run on commit ``2a72067``, one colour per unit, with Y 0 at the top: the three
passes in red, orange and yellow, the composite front in blue, the link path
in green, the control unit and capture in violet, the monitors in grey and the
output stage and DAC transmitter in pink. With the multipliers held to their
rows, each pass takes a band of the device around its row, pass 1 at the top
around Y 10, pass 2 and the composite front around Y 34 and pass 3 around
Y 58, with some logic of passes 1 and 2 in the bottom left corner. The link
path sits at the left next to its pins, and the control unit, the capture and
the monitors take the right half between and below the passes.

A band floorplan that held every cell of a pass to a region was tried on
release 1.0 and made routing slower without a better timing estimate (run
record *Second full place and route*). Holding only the multipliers gives the
bands without constraining the logic. Router1 then finished three of the
four seeds of the release 2.0 run in 10 to 21 minutes, where release 1.0
needed 25 to 107, but the fourth took 2.7 hours on its last few hundred arcs
(run record *Release 2.0*). With the constant drivers in the middle as well,
every seed of the release 2.1 run routed in 518 to 607 s (run record
*Release 2.1*), and of the release 2.2 run in 457 to 492 s (run record
*Release 2.2*).
