Run r09: north SRAM row and bank islands
========================================

The two-column floorplan of ``r04`` to ``r08`` left every macro of the
east column over a channel closed at the core's east edge, and global
routing never reached zero overflow there. This run replaced it. The
delay lines and the slice table now stand in a row along the north edge,
the reference table sits in the south-west corner, and the four banks
stand back to back in two islands east of the centre, so that every pin
edge faces open core (see the Havre-ESP floorplan document). The netlist
is that of ``r08`` (commit fc0dee0, 55,787 cells after the synthesis
buffers are removed).

Outline
-------

The core is as wide as the north row and as tall as 52% starting
utilization then needs:

.. code-block:: text

   floorplan: 55787 cells, cell area 749926 um2, 8 macros, macro area 720269 um2
   floorplan: core 2250.24 x 1254.96 um, die 2270.40 x 1277.64 um, utilization 52.06%

Tries
-----

Each try was judged at global routing of its clock tree database, with the
tracks on the cells' grid and layer adjustments of 0.65, 0.5, 0.15 and
0.15 on Metal2 to Metal5.

=== ========================================================= ========= ==================== ===================
Try Change                                                    Placed    Overflow at global   Worst slack at
                                                              WNS (ns)  routing              global routing (ns)
=== ========================================================= ========= ==================== ===================
A   40 um between the islands, the east island at the core    -0.32     4,640 (10 rounds)    not read
    edge
B   80 um corridors east of both islands, kept free of        -0.24     599 (10 rounds),     -4.46 before repair,
    cells, and tie cells grouped by pin position              (TNS      0 (40 rounds)        -2.91 after
                                                              -4.68)
C   B, with each SRAM clock pin hung on a tap on its pin      -0.24     0 (40 rounds)        -4.05 before repair,
    edge's side                                                                              -2.27 after setup
                                                                                             repair, -4.35 after
                                                                                             the reroute
D   C, with the islands 160 um above the south edge instead   -0.15     8,622 (40 rounds)    not read
    of centred
=== ========================================================= ========= ==================== ===================

In try A nearly all of the overflow lay on Metal4 over the islands, where
135 nets ran straight across from one long edge to the other. Many were
tie nets. The tie grouping of the placement stage took every load's place
from its instance, so all the tie loads of an SRAM sat at the macro's
origin, on its back edge. The ties now take the pin's own position and
start a new group wherever the loads of a column jump more than 40 um.
With the corridors of try B, 17 nets still crossed after ten rounds, and
forty rounds removed the overflow.

In try B the SRAM clock pin of bank 3 hung on a tree net whose driver
stood behind the island, and at global routing the bank was clocked
1.27 ns after its registers instead of 0.2 ns before them. The clock tree
stage now takes only taps on the pin edge's side (try C).

Try D gave a larger open region north of the islands but crowded the
readout, both bank datapaths of the south faces and the output pins into
one channel, and it overflowed. The centred islands stay.

Worst paths
-----------

At global routing the worst paths of try C were in the stage 5 twiddle
multiplier, as in every run since ``r04``:

.. code-block:: text

   Startpoint: u_fft/stage[5].rotation.u_twiddle/shared_coefficient[11]$_DFF_P_
   Endpoint: u_fft/stage[5].rotation.u_twiddle/imag_part[0][49]$_DFF_P_
        4.570 v .../shared_coefficient[11]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
        ...    30 cells through u_shared and u_imag
       14.233 v .../imag_part[0][49]$_DFF_P_/D (sg13g2_sdfrbpq_1)
       -4.050   slack (VIOLATED)

The path runs through the shared multiplier tree and the last compressor
levels of the imaginary tree, where the shared pair enters as the addend.
Placement also split that multiplier between both sides of the east
island (the shared part south of it, the imaginary part north), and its
nets detoured round the island and through the crowded band south of it.
A netlist with the shared pair registered and added in the rounding stage
instead (commit dd9528a, reverted in cf6c956) grew by 2,012 cells, needed a
taller core (1281.42 um) and placed at -0.46 ns, its worst paths now in the
four-operand add of the rounding stage, so it was not taken further. The
register-read reply from the banks to the parser (``u_parser/rep_data``,
-3.85 ns) and the reset release into the bank control registers (-0.49 ns
against the 7.27 ns limit on ``rst_n``) were the other misses.

Routed run
----------

Try C was routed by the committed stages (commit f971b40): global routing
with repair, antenna repair and fill, then detailed routing with two
rounds of antenna repair, and the final views and GDS.

.. code-block:: text

   route: global routing overflow 0
   [INFO DRT-0199]   Number of violations = 0.
   route: antenna round 1, 12 nets
   route: antenna round 2, 2 nets
   [INFO ANT-0002] Found 0 net violations.
   check_tm2: PASSED

=================================== =====================
Figure                              Try C, routed
=================================== =====================
placed cells, fill left out         67,074
utilization, fill left out          59.96%
detailed routing violations         0
antenna violations                  0
hold buffers at the clock tree      1,013
=================================== =====================

Sign-off
--------

A whole sign-off run (``signoff run signoff/havre_esp.toml``) was made on
these views, from a checkout of commit f971b40, so that the RTL is the one
that was synthesized. It ended in SIGNOFF FAIL with 23 checks passed. Its
results:

=========== ======= ========================================================
Check       Result  Figure or reason
=========== ======= ========================================================
lock        pass
design      pass
bench       pass    one 128-sample echo every 136 cycles, 0 stalls
size        pass
placement   pass
structure   pass
grid        pass
crossings   pass
parasitics  pass
corners     pass
equiv       pass    final netlist against the synthesized one
coverage    pass
mutants     pass    one survivor in control logic, as before
macros      pass
exceptions  pass
constrained pass
sdc         pass
gatesim     pass    synthesized and final netlists
power       pass    79.7 mW on the workload
ir          pass    0.11% (1.35 mV) static drop
lvs         pass    the SRAMs are the kit's black boxes
drc         pass    the kit's deck, 58 minutes; density not checked
record      error   no runs/signoff.csv yet; a later run with ``--record``
                    wrote it from these views
antenna     fail    only because signoff/pending still listed antennas;
                    check_antennas found no violation
routing     fail    only because signoff/pending still listed routing; the
                    wires are clean
slack       fail    setup -6.73 ns at slow in func (522 endpoints), hold
                    -0.38 ns at fast (67 endpoints), recovery -0.15 ns in
                    shift
electrical  fail    262 pins over the slew limit (worst 7.13 ns), 90 over
                    the capacitance limit (worst 800.8 fF), 4 clock buffers
                    over the fanout limit of 8
clocks      fail    clock slew up to 1,127 ps at 58 register clock pins at
                    the typical corner
rtl         fail    333 of 6,193 registers differ or have no partner
=========== ======= ========================================================

The worst setup path is again in the stage 5 twiddle multiplier. The
nets that cross the east island's row, such as the one into
``u_fft/stage[5].rotation.u_twiddle/u_shared/_4371_`` (a driver at
y = 302 um and its load at y = 832 um, both over x = 1,550 um), were routed
round the island through crowded corridors, and an xor2_1 at the end of
such a wire gives the slew of 7.13 ns. Four roots of gated clock subtrees
drive 16 to 32 buffers, because the tree builder's cluster size holds only
at the leaves.

The rtl check pairs registers by name. The arrays that synthesis maps to
flip-flops (``u_accum.queue_entry``, the FFT delay lines,
``u_readout.packer_beat``) come out under other bit names, so 263
registers have no partner and 70 are paired with the wrong word; the
bench passes on the same final netlist in gatesim.

The project's own checks on the final layout: the scan shift simulation
passed (8 chains of 800 and 801 flip-flops), the four-state run passed,
TopMetal2 spacing and utilization passed, and the clock report failed
(register skew 0.495 ns at slow and 0.220 ns at fast, against 0.30 and
0.20 ns).

Rebuild from a clean checkout
-----------------------------

The same stages were run by ``make final`` from a clean checkout of commit
d1290fc, whose slicer assertion changes that unit's synthesized netlist.
Synthesis through the clock tree took 11 minutes and global routing with
its repairs 28 minutes. Detailed routing then stopped:

.. code-block:: text

   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   [ERROR DRT-0352] Input route guides are congested.

The incremental reroute after the repairs had ended congested with only a
warning and no congestion report, so the stage's check on that report
passed. The routing stage now routes every net again after the repairs
and reads the overflow from the router's own summary (commit 8f6a2a7).

The stage was run again on the same clock tree database with that
change. Both full routes ended with no overflow, and the route after the
repairs also gave far better timing than the incremental reroute had:

.. code-block:: text

   route: global routing overflow 0
   route: after repair at global routing
   worst slack max -0.99
   worst slack min -0.22
   tns max -23.88

=================================== ================== ==================
Figure at global routing            incremental        full route after
                                    reroute (try C)    repair (d1290fc)
=================================== ================== ==================
worst setup slack before repair     -4.05 ns           -2.66 ns
worst setup slack after repair      -4.35 ns           -0.99 ns
setup TNS after repair              -290.3 ns          -23.9 ns
worst hold slack after repair       -0.23 ns           -0.22 ns
=================================== ================== ==================

The two columns come from different netlists (the slicer differs), so the
comparison is not exact. Detailed routing of this database was still
running when this record was written, so it has no routed or sign-off
figures.

Not checked
-----------

Tries A, B and D were not routed. The timing figures at global routing
rest on the router's estimate. The sign-off run was made on commit
f971b40; the commits after it add only simulation assertions and
documents, but the slicer's assertion changes that unit's synthesized
netlist, so the next full run rebuilds it.
