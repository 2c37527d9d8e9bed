Havre-ESP floorplan
===================

The block is a rectangle with a row of three SRAMs along its north edge,
the reference table in its south-west corner and the four accumulator
banks in two islands east of the centre. Every macro turns its pin edge
to open core. Data enters at the south-west, passes the reference table
and the mixer, runs north and east through the FFT under the delay lines,
and ends in the banks and the readout packer, which sit over the output
pins at the south. Every figure here comes from run ``r09`` under
``runs/``, and the flow's own settings are in ``flow/settings/``.

Outline
-------

The outline is fixed in ``flow/settings/floorplan.tcl`` at RTL freeze. It
was sized for 52% starting utilization, counting the standard cells left
after synthesis and the eight macros, and the floorplan stage stops if a
later netlist moves the utilization more than one point from 52%. The
synthesis buffers that ABC adds are removed at the floorplan and left out
of the count, because placement repair puts back only the ones that
timing needs. The one-point check at the floorplan stage counts on the
same basis, on the synthesized netlist. The counts are those of run
``r09``.

=================================== =============== ============
Item                                Count           Area (um2)
=================================== =============== ============
cells after synthesis               58,966          790,999
ABC buffers removed                 3,179           41,073
cells counted                       55,787          749,926
SRAM 1P 256x32, reference table     1               49,489
SRAM 2P 256x32, delay lines, banks  6               577,600
SRAM 1P 256x64, slice table         1               93,181
cells and macros                                    1,470,195
core at 52%                                         2,827,298
=================================== =============== ============

The core is as wide as the north row: the two delay lines and the slice
table, 2,190.14 um together, with about 30 um between neighbours, rounded
up to whole sites of 0.48 um. Its height then follows from the area, rounded to
whole rows of 3.78 um:

============ ===================== =================
Item         Size (um)             Note
============ ===================== =================
core         2250.24 x 1254.96     52.06% utilized
die          2270.40 x 1277.64     core inset by 10.08 um (21 sites) and 11.34 um (3 rows)
============ ===================== =================

The plan expected about 1,950 x 1,350 um for 0.64 mm2 of cells. Synthesis
of the 128-point FFT gives 0.75 mm2, most of the difference in the FFT.
The outline was first drawn at the plan's aspect ratio with the macros in
two columns (runs ``r04`` to ``r08``). Its stacked channels could not be
routed, and the present layout replaced it in ``r09``.

Macros
------

The scripts find each macro by its master and its instance path, and place
it unrotated (R0) or mirrored about the x axis (MX). The signal pins of
every SRAM lie on one long edge on Metal2, the south edge of the master,
and Metal1 to Metal4 are blocked over the whole macro. Only Metal5, which
runs east to west, crosses a macro, so a net can pass a macro from south to
north only at its ends. The floorplan therefore keeps every pin edge on
open core, at least 80 um from a core edge or another macro, and leaves no
channel that is closed at one end.

========================= ====== ============ ============ ==================
Macro                     Orient x (um)       y (um)       Pins face
========================= ====== ============ ============ ==================
FFT delay line N/2        R0     10.08        1126.44      south
FFT delay line N/4        R0     742.56       1126.44      south
slice table               R0     1475.52      1145.34      south
reference table           MX     10.08        11.34        north
accumulator bank 0        R0     694.56       427.14       south
accumulator bank 1        MX     694.56       567.89       north
accumulator bank 2        R0     1477.44      427.14       south
accumulator bank 3        MX     1477.44      567.89       north
========================= ====== ============ ============ ==================

The north row stands against the north edge, with the N/2 delay line at
the west end, the slice table at the east end and the N/4 delay line
spread between them. The row holds no pins on its north side, so nothing
needs to reach behind it.

The banks stand back to back in pairs, so that each island of two banks
has pins on both long edges and no channel of its own. The two banks of an
island stand one row (3.78 um) apart, and no two macros stand closer than
that: the kit's dual-port SRAM draws NWell on its outline and Metal2
0.03 um inside it, so two banks that abut break the kit's rules NW.b
(0.62 um) and M2.b (0.21 um) along the seam. The gap is also wider than the
1.8 um of PWell that NW.b1 asks between NWells of different nets. It lies
inside the keep-outs of both banks, so it holds no row and no cell. The
floorplan stage stops on two macros closer than 3.78 um, and
``make check-floorplan`` holds each island's banks exactly that far apart.
``make macro-drc`` runs the kit's decks along every macro edge of the GDS,
as the section on the macro-edge DRC in the own-check records describes.

The islands are centred between the south edge and the north row, which
leaves about 420 um of open core above and below them for the bank
datapaths, the accumulator control and the readout packer. A corridor of 80 um east of
each island, kept free of cells, lets nets cross the island row on Metal2
and Metal4. Without the corridors, global routing took 135 nets straight
across the islands, where those layers have no capacity (run ``r09``).

The reference table sits in the south-west corner with its pins facing
north, beside the parser and the reference generator. The mixer and the
first FFT stages fill the west half between the corner and the north row,
and the later stages, the power detector and the slice mapper spread east
below the north row and round the islands.

Every macro has a hard placement keep-out of 5 um on its ends and back and
10 um along its pin edge. The gaps of the north row are blocked too, since
they lead only to the die edge.

Pins
----

The stream pins sit on the south edge on Metal2, 3.36 um apart, in the
neighbors' order given in the integration notes. The input stream is
centred between the reference table and the middle of the south edge,
under the west end of bank 0, and
the output stream under the corridor east of bank 0 and bank 1. The clock,
reset and scan pins sit on the west edge on Metal3, centred between the
reference table and the north row.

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

The first trial of this layout had a corridor of 40 um between the two
islands and none at the east edge. Global routing with ten rounds of
rip-up ended with an overflow of 4,640, nearly all of it on Metal4 over
the islands, where 135 nets crossed from one long edge to the other. With
corridors of 80 um east of both islands, and tie cells that no longer
serve loads on both sides of an island, the overflow fell to 599 after ten
rounds and to zero after forty (run ``r09``). The global routing stage
uses forty rounds for that reason, and it routes every net again after
its repairs.
