Havre-ESP floorplan
===================

The block is a rectangle with two columns of SRAMs standing against its
west and east core edges and an open centre between them. Data enters at
the south-west, climbs the west column through the FFT delay lines,
crosses the centre and descends the east column through the accumulator
banks to the output pins at the south-east. Every figure here comes from
run ``r04`` under ``runs/``, and the flow's own settings are in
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
cells after synthesis               58,966          790,999
ABC buffers removed                 3,179           41,073
cells counted                       55,787          749,926
SRAM 1P 256x32, reference table     1               49,489
SRAM 2P 256x32, delay lines, banks  6               577,598
SRAM 1P 256x64, slice table         1               93,181
cells and macros                                    1,470,195
core at 52%                                         2,827,298
=================================== =============== ============

The core keeps the plan's aspect ratio of 1950 to 1350. Its height is
rounded to whole rows of 3.78 um and its width to whole sites of 0.48 um,
which gives 370 rows by 4,211 sites:

============ ===================== =================
Item         Size (um)             Note
============ ===================== =================
core         2021.28 x 1398.60     52.01% utilized
die          2041.44 x 1421.28     core inset by 10.08 um (21 sites) and 11.34 um (3 rows)
============ ===================== =================

The plan expected about 1,950 x 1,350 um for 0.64 mm2 of cells. Synthesis
of the 128-point FFT gives 0.75 mm2, most of the difference in the FFT, so
the core is 3.6% wider and taller than that estimate.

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
reference table           west    10.08        336.42       325.08
FFT delay line N/2        west    10.08        574.56       119.36
FFT delay line N/4        west    10.08        812.70       101.17
accumulator bank 0        east    1328.16      336.42       325.08
accumulator bank 1        east    1328.16      574.56       101.17
accumulator bank 2        east    1328.16      812.70       101.17
accumulator bank 3        east    1328.16      1050.84      101.17
slice table               east    1246.56      1288.98      101.17
========================= ======= ============ ============ ===============

The band of 325 um under the lowest macros holds the parser, reference
generator and mixer on the west side and the readout packer on the east
side, each next to its stream pins. Above the N/4 delay line the west
column leaves 460 um open, which joins the centre. The centre is 615 um
wide between the columns and holds the FFT stages after the two delay
lines, the power detector and the slice mapper.

Every macro has a hard placement keep-out of 5 um on its west, east and
north sides and 10 um along its pin edge, which leaves the router room to
reach the pins. The channels carry no density limit of their own. In a
trial floorplan with partial blockages at 60% density over the channels,
the detailed placer ran for over 12 minutes without finishing, so the
channels are kept by the macro spacing and the keep-outs alone.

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
straps, the block's pins   TopMetal1  3.0               37.8 per net
straps over each SRAM      Metal5     2.0               20.0
========================== ========== ================= ==========

The TopMetal1 straps connect to the rails through stacked vias and to the
SRAM straps through TopVia1. The SRAM straps cross every VDD!, VDDARRAY!
and VSS! pin on Metal4, and the power stage stops unless each of those pin
shapes has a via. The core grid has no Metal5 straps. With Metal5 straps
in the core, the grid generator left bands of Metal1 rails along them
unconnected (PDN-0178) and stopped (PDN-0179). Leaving Metal5 free also keeps it for signals, since it is the
only signal layer over the macros. Nothing is drawn on TopMetal2.

The TopMetal1 straps stand 37.8 um apart for each net because the Metal1
rails are resistive. With 6 um straps at 75.6 um, the drop estimate at
OpenROAD's default activity (360 mW) reached 7.3% on VDD at the core's
west edge, where the first VDD strap stood 75.6 um in. With 3 um straps at
37.8 um it is 1.66% on VDD and 0.98% on VSS, and the via stacks block the
same share of the Metal2 to Metal5 tracks as before. Sign-off measures the
drop at the workload's activity.

Congestion
----------

Global routing of the placed block, with ten rounds of rip-up, ends with
an overflow of 4,141, and 3,253 of it lies in tiles wholly inside the four
accumulator banks. Those are nets that join cells in two channels of the
east column and were routed across the bank between them, where Metal2 and
Metal4 have no vertical capacity, instead of round its west end. The bank
channels hold each bank's datapath and its macro pins, and the slice mapper
and the accumulator's control also settle there. A lower placement density
and fences that keep other cells out of the bank channels were both tried,
and both made the overflow worse (runs ``r05`` and ``r06``). You should
expect this region to set the routing effort.
