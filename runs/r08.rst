Run r08: clock tree, routing and the first hand-off
===================================================

This run took placement P1 of ``r07`` through the new stages: the clock
tree (``flow/scripts/cts.tcl``), routing (``flow/scripts/route.tcl``) and
the final views (``flow/scripts/final.tcl`` and the GDS rule of the
Makefile). It was run stage by stage from scratch databases under
build/, not by ``make final``. The placement came from a trial copy of the
placement script on the ``r04`` floorplan; commit f45b144 holds that
script as ``flow/scripts/place.tcl`` and the ``r04`` floorplan, but the
committed route stage is the full one, which did not finish here.

Clock tree
----------

The SRAM clock pins are taken off ``clk_core`` before the tree is built,
so that the tree balances the 6,402 register clock pins alone, and each
is then hung on the tree net whose driver arrival, with 0.5 ps per um of
distance counted against it, comes nearest 0.30 ns before the mean
register arrival. Only nets with fewer than six loads may take one, so
that no leaf net goes over the fanout limit of 8. The tree uses
sg13g2_buf_2, _4 and _8 with an sg13g2_buf_16 root, clusters of 8 within
60 um and a buffer every 200 um. With 100 um between buffers the register
tree was 15 to 16 buffers deep and the mean insertion delay 3.07 ns.

.. code-block:: text

   cts: 6402 register clock pins, mean arrival 2.562 ns, range 2.350 to 2.928 ns
   cts: u_accum/g_bank\[0\].u_bank/u_macro/u_macro/A_CLK   on clknet_5_23_0_clk_core_regs  arrival 2.312 ns, lead 0.250 ns
   cts: u_fft/stage\[1\].ring.u_ring/u_sram/u_macro/A_CLK  on clknet_5_11_0_clk_core_regs  arrival 2.361 ns, lead 0.201 ns

All 14 SRAM clock pins lead the register mean by 0.201 to 0.262 ns at the
slow corner, with placement parasitics. The register arrivals spread over
0.578 ns, mostly between the gated branches (FFT stage gates, twiddle
gates and bank gates) and the free tree, which the tree builder balances
only coarsely. That is over the 0.30 ns that the project's clock report
allows.

After the tree the SDC is read again with ``::clock_tree_built`` set, so
that the port budgets count from the built tree, and setup and then hold
are repaired at both corners with a hold margin of 0.10 ns. Hold repair
added 774 delay and buffer cells, most of them on the SRAM address and data
inputs.

=============================== ============ ============
Figure (placement parasitics)   after tree   after repair
=============================== ============ ============
worst setup slack               -0.04 ns     -0.13 ns
setup TNS                       -0.10 ns     -0.36 ns
worst hold slack                -0.65 ns     +0.08 ns
=============================== ============ ============

Routing
-------

The full routing stage (global routing with ten rounds of rip-up, repair
at global-routing parasitics with incremental reroutes, antenna repair,
fill, and eight rounds of detailed routing) was started first. Its global
route took 12 minutes and ended with an overflow of 5,896, and the
worst setup slack at global-routing parasitics was -2.99 ns (TNS
-242.7 ns). The incremental reroute after the first repair had not ended
after 12 more minutes, and the run was stopped.

A shorter copy of the stage then routed the same clock tree database:
global routing with three rounds of rip-up, fill cells, and three rounds
of detailed routing, with no repair and no antenna repair.

.. code-block:: text

   Total          1505955        581555           38.62%             9 / 13 / 10876
   route: global routing overflow 10876
   worst slack max -1.69
   worst slack min -0.08
   tns max -102.53
       Completing 100% with 42240 violations.
       elapsed time = 00:15:30, memory = 4503.50 (MB).

================================== =================== ===================
Figure                             ten rounds (full)   three rounds (short)
================================== =================== ===================
global routing time                12 min 18 s         1 min 4 s
global routing overflow            5,896               10,876
worst setup slack at global route  -2.99 ns            -1.69 ns
setup TNS at global route          -242.7 ns           -102.5 ns
worst hold slack at global route   -0.27 ns            -0.08 ns
detailed routing, first round      not reached         42,240 violations
================================== =================== ===================

The first round of detailed routing took 15.5 minutes on five cores and
ended with 42,240 violations, most of them where the overflow was. The
further rounds were still running when this record was written, so the
routed database, its GDS and the sign-off run on them have no figures
here yet. The Makefile's ``final`` rule and ``flow/scripts/final.tcl``
were run once on the clock tree database instead. KLayout streamed it
with every cell and via found, and ``scripts/check_tm2.py`` passed on the
GDS.

Sign-off of the clock tree hand-off
-----------------------------------

A whole sign-off run was started on the clock tree database (files under
build/havre_esp_cts, named by ``-D handoff=havre_esp_cts``) so that the
checks that do not need wires could run while routing went on. Its
timing, routing, antenna, power, drop and LVS checks fail or stop at
once, as they must on an unrouted layout. The others had given:

=========== ======== ================================================
Check       Result   Note
=========== ======== ================================================
lock        pass
design      pass
size        pass
structure   pass
grid        pass
placement   pass     the inclusive fences leave a legal placement
bench       pass
crossings   pass
equiv       pass     clock tree netlist against the synthesized one
coverage    pass
macros      pass
gatesim     pass     synthesized and clock tree netlists
=========== ======== ================================================

DRC, mutants and the rest had not ended when this record was written.

Not checked
-----------

Timing after the clock tree rests on placement parasitics, and timing at
global routing on the router's estimate. The shorter routing copy skips
the repair at global routing and the antenna repair of the stage, so the
routed database will have neither. The full routing stage was never run
to its end. The routed layout picture was not made, because no routed
database existed yet.
