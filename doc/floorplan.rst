Havre-ESP floorplan
===================

The block is a rectangle with two columns of SRAMs standing against its
west and east core edges and an open centre between them. Data enters at
the south-west, climbs the west column through the FFT delay lines,
crosses the centre and descends the east column through the accumulator
banks to the output pins at the south-east. Every figure here comes from
run ``r02`` under ``runs/``, and the flow's own settings are in
``flow/settings/``.

Outline
-------

The core is sized for 52% starting utilization, counting the standard
cells left after synthesis and the eight macros. You will see the outline
change whenever the synthesized area changes, until it is fixed at RTL
freeze. The synthesis buffers that ABC adds are removed at the floorplan
and left out of the count, because placement repair puts back only the
ones that timing needs.

=================================== =============== ============
Item                                Count           Area (um2)
=================================== =============== ============
cells after synthesis               61,380          854,777
ABC buffers removed                 3,303           42,521
cells counted                       58,077          812,256
SRAM 1P 256x32, reference table     1               49,489
SRAM 2P 256x32, delay lines, banks  6               577,598
SRAM 1P 256x64, slice table         1               93,181
cells and macros                                    1,532,525
core at 52%                                         2,947,163
=================================== =============== ============

The core keeps the plan's aspect ratio of 1950 to 1350. Its height is
rounded to whole rows of 3.78 um and its width to whole sites of 0.48 um,
which gives 378 rows by 4,297 sites:

============ ===================== =================
Item         Size (um)             Note
============ ===================== =================
core         2062.56 x 1428.84     52.00% utilized
die          2082.72 x 1451.52     core inset by 10.08 um (21 sites) and 11.34 um (3 rows)
============ ===================== =================

The plan expected about 1,950 x 1,350 um for 0.64 mm2 of cells. Synthesis
gives 0.81 mm2, most of the difference in the FFT, so the core is 5.8%
wider and taller than that estimate.

Macros
------

The scripts find each macro by its master and its instance path, and place
it unrotated (R0), so its Metal2 signal pins face south into its own
channel. The east column is stacked down from the core's north edge with
the slice table on top and bank 3 to bank 0 below it. Each gap is at
least 100 um, rounded down to the row grid. The west column takes the
heights of the three lowest east macros, so that the channels of both
columns line up across the centre.

========================= ======= ============ ============ ===============
Macro                     Column  x (um)       y (um)       Channel below (um)
========================= ======= ============ ============ ===============
reference table           west    10.08        366.66       355.32
FFT delay line N/2        west    10.08        604.80       119.36
FFT delay line N/4        west    10.08        842.94       101.17
accumulator bank 0        east    1369.44      366.66       355.32
accumulator bank 1        east    1369.44      604.80       101.17
accumulator bank 2        east    1369.44      842.94       101.17
accumulator bank 3        east    1369.44      1081.08      101.17
slice table               east    1287.84      1319.22      101.17
========================= ======= ============ ============ ===============

The band of 355 um under the lowest macros holds the parser, reference
generator and mixer on the west side and the readout packer on the east
side, each next to its stream pins. Above the N/4 delay line the west
column leaves 460 um open, which joins the centre. The centre is 656 um
wide between the columns and holds the FFT stages after the two delay lines, the power detector
and the slice mapper.

Every macro has a hard placement keep-out of 5 um on its west, east and
north sides and 10 um along its pin edge, which leaves the router room to
reach the pins. The channels carry no density limit of their own. In a
trial floorplan with partial blockages at 60% density over the channels,
the detailed placer ran for over 12 minutes without finishing, because it
treats such a blockage as closed, so the channels are kept by the macro
spacing and the keep-outs alone.

Pins
----

The stream pins sit on the south edge on Metal2, 3.36 um apart, in the
neighbors' order given in the integration notes. The input stream is
centred under the west column and the output stream under the east column.
The clock, reset and scan pins sit on the west edge on Metal3, centred on
the south band.

Power grid
----------

========================== ========== ================= ==========
Shape                      Layer      Width (um)        Pitch (um)
========================== ========== ================= ==========
row rails                  Metal1     0.44              3.78
straps, the block's pins   TopMetal1  6.0               75.6 per net
straps over each SRAM      Metal5     2.0               20.0
========================== ========== ================= ==========

The TopMetal1 straps connect to the rails through stacked vias and to the
SRAM straps through TopVia1. The SRAM straps cross every VDD!, VDDARRAY!
and VSS! pin on Metal4, and the power stage stops unless each of those pin
shapes has a via. The core grid has no Metal5 straps. With them, the
Metal1 to TopMetal1 via stacks could not pass the other net's Metal5
strap, and the grid generator left bands of rails unconnected
(PDN-0179). Leaving Metal5 free also keeps it for signals, since it is the
only signal layer over the macros. Nothing is drawn on TopMetal2.
