Run r12: closure of the frozen design
=====================================

Run ``r09`` was signed off once and failed on slack, electrical, clocks and
rtl. This run rebuilds the block from the RTL of commit 6ee200e, which is
the frozen RTL from here on, with the flow of commit ad74dd2 and later,
and takes each class of failure at its cause.

Changes since r09
-----------------

================================== ==========================================================================
Item                               Change
================================== ==========================================================================
register-read reply                the answers from the banks, delay lines and slice table are registered
                                   on their own in the parser (``answer_hold``), and the reply leaves one
                                   cycle later (commit 1d4da25)
stage 5 twiddle multiplier         the shared product is registered beside the other two and added in the
                                   rounding stage (commit 6ee200e)
assertions                         kept out of synthesis; the slicer's assertion had changed its netlist
                                   (commit 3786718)
register names                     arrays are mapped word by word before the stock synthesis widens them,
                                   so their flip-flops keep the RTL index (commit 3786718)
shift-mode reset                   ``rst_n`` is timed against ``clk_shift`` with the scan pins' budget,
                                   and its removal check is kept in both modes (commit 8ee5a80)
clock tree                         no clock driver over eight loads, a port buffer, repeated trunks,
                                   gates hung to balance their branches (commit ad74dd2)
================================== ==========================================================================

Frozen RTL
----------

The slicer assertion changed the slicer's synthesized netlist (2,625
against 2,633 cells) although slang drops the assertion itself. Its empty
reset branch became an inverter on ``rst_n`` that nothing used. Cleanup
removed it, but only after it had shifted the internal net names and cell
order, and ABC maps by that order. Every assertion block is now inside
``ifndef SYNTHESIS``, and the slicer's netlist with its assertion equals
the one without it. The same pattern in the parser, the mixer and the
reference generator changed their netlists too, and they are guarded the
same way. The frozen RTL is that of commit 6ee200e.

Register names
--------------

In r09, signoff's rtl check left 333 of 6,193 registers unpaired. The
stock synthesis merges the constant-address write ports of a shifting
array into wide words, and the flip-flops then take the bits of those
words as names (``queue_entry[0][100]`` for ``queue_entry[16][4]``). The
flow now runs ``memory -nomap -nowiden`` and ``memory_map`` in the hook
ahead of the stock steps (flow/scripts/synth_arrays.tcl). On the
synthesized netlist, rtl then passes with 6,470 of 6,486 points proved and
the rest on random runs, for 1.2% more cells and 0.19% more area. The hook
stops on an array over SYNTH_MEMORY_MAX_BITS, as the stock step would; it
was seen to fail with the limit set to 3,000 bits.

Placement
---------

Every placement of the frozen netlist split the stage 5 twiddle across
the east island, with the shared multiplier south of it and the real and
imaginary multipliers north. Six ways of keeping a unit on one side of the
island row were tried on the scan database of r09e, each judged after
global placement.

=== ================================================ ===========================================================
Try Change                                           Result
=== ================================================ ===========================================================
A   none                                             worst slack +0.20 ns (placement estimate); the twiddle split
B   INCLUSIVE region over the south band for stages  ``[ERROR GPL-0301] Utilization 295.298 % exceeds 100%``
    4 to 6 and the power detector
C   region over the north band and the island row    ran, worst slack -16.39 ns (stage 1 twiddle nets of 0.23 to
    for the mixer, stages 0 to 2, the slicer and     0.35 pF with 2.9 ns slews); the mixer ended outside its
    banks 1 and 3                                    region
D   B with the region widened over the island row    ``[ERROR GPL-0301] Utilization 104.549 % exceeds 100%`` at
                                                     the top level
E   stray cells moved south, then                    ``[INFO GPL-0156] Identified all instances as placed.
    ``global_placement -incremental``                Skipping incremental mode``
F   stray cells mirrored south, every other cell     overflow stayed at 1.6 after 3,800 iterations, stopped
    fixed, placement of the 12,646 cells
G   stray cells mirrored south,                      units scattered (+35.9% routability inflation), bank
    ``-skip_initial_place``                          datapaths pulled into the island row's north edge
=== ================================================ ===========================================================

The global placer counts every row gap round the macros (846,590 um2) as
fixed area inside each region, wherever the region lies, and it counts a
region's area as blocked at the top level while still counting the
region's cells there. No region that holds a unit fits both counts on this
floorplan. The band densities at placement were already even (south
47%, north 44%, west passage 45%), so the split is a choice of
connectivity and not a lack of room, and only 513 nets crossed the island
row.

The fix is therefore in the twiddle itself. Its product stage chained two
multiplier trees in one cycle (-0.22 ns placed with ideal wires), so a
wire round the island had no time at all. With the shared product
registered beside the others, the only path that crosses the island row is
a 32-bit add into the rounding register. The placement of 6ee200e still
puts the real multiplier north of the island, and its worst path there is
no longer the twiddle.

.. code-block:: text

   r12a (1d4da25, before the twiddle change)  place: worst slack max -0.38  tns max -2.98
   r12 (6ee200e)                              place: worst slack max -0.16  tns max -0.16

The twiddle change took the starting utilization of the frozen outline
from 52.35% to 53.38%, so the floorplan stage's drift guard and the
utilization check are now centred on 53%.

Clock tree
----------

.. code-block:: text

   cts: 6698 register clock pins, mean arrival 2.802 ns, range 2.503 to 3.187 ns
   cts: after repair and legalization
   worst slack max -0.01
   worst slack min 0.10
   tns max -0.02

Global routing
--------------

Global routing had no overflow in any of its three routes (40 rounds). Its
last route, after repair, is the one in the congestion map below; the
hottest cells lie along the pin faces of the islands and in the corridors.

.. code-block:: text

   route: after global routing
   worst slack max -4.19
   worst slack min -0.64
   tns max -224.26
   ...
   route: global routing overflow 0
   route: after repair at global routing
   worst slack max -1.76
   worst slack min -0.08
   tns max -72.50

Repair on the incremental routes reached +0.05 ns, and the full route
that follows it (kept since r09e, because the incremental route can end
congested without a summary) took 1.8 ns of that back. The worst paths
after it are in the stage 5 twiddle, from its coefficient registers
(sg13g2_sdfrbpq_1 driving 0.33 pF with a 2.09 ns slew into the imaginary
multiplier) with 0.48 ns of clock skew against the product register, and
the register-read answer from bank 1 into ``answer_hold`` in the parser.

.. image:: ../doc/images/havre_esp_congestion.png
   :width: 100%

The map is the global router's congestion heatmap of run r12 after
repair, drawn by scripts/congestion_picture.py from the CSV that the
global routing stage writes.

Detailed routing
----------------

Detailed routing ended with no violation after two antenna rounds, with
one net (``u_parser/_0723_``) still over the antenna ratio on Metal2 and
Metal3.

.. code-block:: text

   route: antenna round 1, 14 nets
   route: antenna round 2, 1 nets
   [INFO DRT-0199]   Number of violations = 0.
   route: after detailed routing, global routing parasitics
   worst slack max -1.18
   worst slack min -0.26
   tns max -34.94
