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

Sign-off
--------

The sign-off run read the routed database of run r12 (``signoff run
signoff/havre_esp.toml -D handoff=r12_handoff --record``).

.. code-block:: text

   OPEN  slack        39 of 42 items passed
         fail setup/func/slow_1p08V_125C: -4.1621 ns (at least 0), u_accum/g_bank[3].u_bank/valid2$_DFF_PN0_/Q
              to u_parser/answer_hold[31]$_DFF_P_/D; 388 of 13779 endpoints miss, by 407.9 ns in all
         fail hold/func/fast_1p32V_m40C: -0.031073 ns (at least 0), u_readout/packer_beat[7][38]$_DFFE_PP_/Q
              to u_readout/even_word[10]$_DFFE_PP_/SCD; 1 of 13778 endpoints miss
   OPEN  electrical   10 of 19 items passed
         fail slew/func/slow_1p08V_125C: 243 pins over; worst u_accum/_3604_/A1 4.456 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 91 pins over; worst u_parser/cfg_wdata[23]$_DFFE_PP_/Q 921.6 fF
         fail port_buffers: 78 ports meet logic with no buffer or pad between
   OPEN  clocks       7 of 10 items passed
         fail port_skew/func/slow_1p08V_125C/clk_core: 0.51304 ns (at most 0.5); 5 of 141 port registers over
         fail slew/func/typ_1p20V_25C: 610.82 ps (at most 150), u_fft/stage[5].rotation.u_twiddle/staged_im[3]$_DFF_P_/CLK;
              13 of 6698 pins over
   FAIL  antenna      0 of 1 items passed
         fail nets: 1 nets break an antenna rule: u_parser/_0723_ on Metal3 at u_parser/_2014_/A1 (ratio 263.29)
   FAIL  rtl          7 of 8 items passed
         fail pending/*: nothing fails under the pending row havre_esp:rtl: remove the row

DRC passed (862 rules of the kit's deck, no marker) in 90 minutes, and
LVS, IR drop (0.11%), power (84.3 mW), gatesim, equiv, crossings,
coverage and mutants passed too. The verdict was ``SIGNOFF FAIL havre_esp
(not signed off): 24 passed; failed: rtl, antenna; open: slack, clocks,
electrical``. rtl failed only on its stale pending row.

Against r09, setup improved from -6.73 to -4.16 ns (522 to 388
endpoints), hold from -0.38 ns at 67 endpoints to -0.031 ns at one, the
shift mode's reset misses are gone, no clock net is over the fanout limit,
the clock slew miss fell from 58 pins at 1,127 ps to 13 at 611 ps, and rtl
passes (6,470 points proved, 16 on random cycles). The port buffer miss was
there in r09 too (47 ports) and was not listed then.

The 20 worst endpoints at sign-off, with their slack at each stage of the
same run (placement with ideal clocks and placement parasitics, global
routing after repair with its own parasitics, and sign-off's extraction):

=================================================== ========= ========== ==========
Endpoint                                            placement global     sign-off
                                                    (ns)      routing    (ns)
                                                              (ns)
=================================================== ========= ========== ==========
u_parser/answer_hold[31]                            0.974     -1.027     -4.16
u_parser/answer_hold[27]                            0.437     -0.862     -4.04
u_parser/answer_hold[1]                             1.428     -0.895     -3.56
u_parser/answer_hold[21]                            0.922     -0.674     -3.49
u_parser/answer_hold[17]                            0.982     -0.432     -3.14
u_accum/word_data[31]                               1.858     -0.100     -3.12
u_accum/word_data[27]                               1.002     -0.052     -3.12
u_parser/answer_hold[25]                            0.877     -0.449     -3.09
u_fft/stage[5].rotation.u_twiddle/imag_part[0][28]  1.471     -0.927     -3.03
u_parser/answer_hold[13]                            1.015     -0.300     -3.01
u_parser/answer_hold[0]                             1.637     -0.114     -2.95
u_parser/answer_hold[29]                            1.158     -0.342     -2.90
u_fft/stage[5].rotation.u_twiddle/imag_part[0][29]  1.383     -1.051     -2.90
u_fft/stage[5].rotation.u_twiddle/imag_part[1][29]  1.612     -0.761     -2.89
u_parser/answer_hold[19]                            0.769     -0.553     -2.85
u_parser/answer_hold[16]                            0.799     -0.433     -2.82
u_parser/answer_hold[26]                            0.901     -0.579     -2.79
u_parser/answer_hold[18]                            0.872     -0.633     -2.78
u_parser/answer_hold[4]                             1.497     -0.318     -2.73
u_parser/answer_hold[24]                            0.663     -0.433     -2.73
=================================================== ========= ========== ==========

Placement sees none of these paths, and global routing reads them 2 to
3 ns better than the extraction. The worst one shows why: in the
accumulator's answer logic an sg13g2_nand2_1 drives a net that the
extraction gives 475 fF, with a 4.41 ns slew and 3.78 ns of delay. The
answer logic takes each bank's valid flags across the island row to the
accumulator's shared logic south of it, and the parser's register, which
the placer puts beside the parser, leaves the whole crossing in one
cycle. Registering each unit's answer at the unit is the next RTL change.
The same nets carry most of the slew and capacitance misses, which only a
repair on the extracted wires sees; the ECO stage exists for that (below).

The clock slew miss is one leaf net below the stage 5 twiddle's input
gate (sg13g2_buf_8 at 1140, 404 um) whose six loads span y = 272 to
805 um, across the island row.

The own checks on this layout: scan shift through all 8 chains, the
four-state run and TopMetal2 pass. The utilization check fails at the
floorplan (53.38% against 51% to 53%) and passes placed (61.49%). The
clock report, with sign-off's extracted parasitics, fails at both
corners:

.. code-block:: text

   clock_report: slow  registers insertion min 2.362 mean 2.753 max 3.778 ns, skew 1.416 ns
   clock_report: slow  SRAMs     insertion min 2.254 mean 2.466 max 2.792 ns, lead on the register mean -0.038 to 0.499 ns
   clock_report: fast  registers insertion min 1.029 mean 1.204 max 1.843 ns, skew 0.815 ns
   clock_report: fast  SRAMs     insertion min 0.982 mean 1.070 max 1.223 ns, lead on the register mean -0.018 to 0.222 ns

The clock tree stage read a spread of 0.68 ns (2.503 to 3.187 ns) with
placement parasitics. The routed tree's latest registers are those of
the leaf net across the island row, and bank 2's SRAM clock pins end up
behind the registers (-0.038 ns) instead of ahead.

ECO trial
---------

The ECO stage (``make eco``) ran on the routed database of r12, with the
clock nets' non-default rules taken off ahead of the incremental route
(it had stopped with ``[ERROR GRT-0183] Net net9828: heap underflow during
3D maze routing`` in the first try). Its extraction read the same slack as
sign-off (-4.162 ns). The repair took the estimate to -0.776 ns and hold
to +0.100 ns, and the first detailed route of the changed nets ended with
no violation. Each of the two antenna rounds then left congested guides
(``[ERROR DRT-0352] Input route guides are congested``), and the stage's
fallback routed every net globally again before routing in detail.

.. code-block:: text

   figure                                   before      after
   setup worst slack, slow (ns)             -4.162    -15.023
   setup TNS, slow (ns)                     -710.9    -1295.9
   hold worst slack, fast (ns)              -0.031      0.068
   pins over the slew limit                    243        166
   pins over the capacitance limit              96         47
   pins over the fanout limit                    8         15
   nets rerouted                                         2391
   antenna diodes added                                   229
   routing violations                                       0
   nets over the antenna ratio                              7

The global reroute of every net undid the repair, as in r10, so the stage
stays out of the final chain. Its repair works on the extracted wires;
its antenna rounds must route the diodes without a new global route of
every net. The KLayout DRC was not run on the result.

Next run
--------

Run r13 rebuilt the block from commit ce58635, which holds scan_en low in
the stages' timing and buffers every port. Global routing after repair
read -1.04 ns and TNS -13.4 ns with no overflow, against -1.76 ns and
-72.5 ns for r12, and hold -0.05 ns. Its antenna repair at global routing
found 141 violations, inserted 60 jumpers for 58 nets and then gave no
output for 40 minutes on one thread, so the run was stopped there. It has
no detailed routing or sign-off figures.
