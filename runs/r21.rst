Run r21: a clock tree with one depth for every register
=======================================================

The clock report of runs r18 to r20 found the registers spread over
0.8 ns at slow with up to 2.65 ns of insertion. This run replaces the
tree and takes it through routing and the ECO. It ran ``make final`` on
12 threads in a clone of commit f18c1f9, whose build folder was a copy
of run r19's, so the clock tree stage and every stage after it ran
again on r19's placement.

Cause
-----

Counting the buffers above every free register of run r19's tree by
kind showed where the extra levels came from:

.. code-block:: text

   depth | buffers above the register                  registers   mean arrival, slow (ns)
    12   | leaf:1 port:1 regsroot:1 tree:7 wire:2          2150    2.029
    13   | leaf:1 port:1 regsroot:1 tree:7 wire:3          1277    2.142
    14   | leaf:1 port:1 regsroot:1 tree:7 wire:4            56    2.283

The tree builder gave every register the same number of its own
buffers. The repeaters that ``repair_clock_nets`` put on clock wires
over 450 um (``wire*``) made the difference: two on the port trunk
ahead of every register, and a third and fourth only on the long east
branches. The tree builder also left 30 registers on trunk nets, which
arrived 0.2 to 0.4 ns early.

Fix
---

Commit f18c1f9 drops the repeaters, builds the trunk from buf_16 cells
every 450 um with buf_8 leaves, and moves each register that is off its
branch's common depth to the nearest leaf net with room (or below a
new leaf buffer). Sibling branches are then balanced by resizing tree
buffers from the leaves up, without changing any register's depth, and
each SRAM gets a buffer of its own beside its tap.

Tree trials
-----------

Each trial ran the clock tree stage, and the last two also global
routing, on run r19's placed database at 3 threads:

.. code-block:: text

   trial  change                                    arrivals at slow, tree stage (ns)   global routing after repair
   t0     the flow of runs r18 to r20               1.843 to 2.445, mean 2.116          -0.67 / -2.61 ns
   p1a    no repeaters, buf_16 trunk, 300 um         1.554 to 1.940, mean 1.772          not run
   p1b    as p1a, 600 um                             1.396 to 2.056, mean 1.625          not run
   t1     depth fixes, 450 um                        1.572 to 1.890, mean 1.666          -0.31 / -0.86 ns, hold +0.05 ns
   t2     t1 and a buffer for each SRAM              1.572 to 1.842, mean 1.662          -0.20 / -0.37 ns, hold +0.10 ns

Commit f18c1f9 is t2. Limiting the gates' taps, balancing again on
global-routing parasitics, and routing clock nets on Metal3 to Metal5
only were tried on t1 and made the routed spread wider.

Stages
------

.. code-block:: text

   stage                     figures (flow estimate)
   clock tree                register arrivals 1.572 to 1.842 ns at slow, 8 cell levels
   global routing            first route -3.85 / -95.66 ns, after repair -0.20 / -0.37 ns, hold +0.10 ns, no overflow
   detailed routing          0 violations; -0.07 / -0.07 ns on global routing parasitics
   ECO                       rejected, see below

The extraction read the routed layout at -0.665 ns (TNS -4.8 ns), worse
than r19's -0.425 ns, against -0.07 ns on the router's own parasitics.
The worst paths are the bank 2 select registers (-0.67 ns), whose
required times came 0.3 to 0.6 ns earlier than in r20 since their
registers now arrive with the shorter insertion.

The ECO stage improved the layout and was rejected only for one more
pin over the fanout limit than its input had:

.. code-block:: text

   figure                                   before      after
   setup worst slack, slow (ns)             -0.665     -0.153
   setup TNS, slow (ns)                       -4.8       -1.0
   hold worst slack, fast (ns)               0.003      0.091
   pins over the slew limit                      2          0
   pins over the fanout limit                   23         24
   nets without a wire                           0          0
   antenna diodes added                                     10
   ECO rejected: pins over the fanout limit

The new pin over the limit was ``u_fft/test_address[4]``, at 13 loads
after setup repair had removed a buffer. Commit 740154f made setup
repair keep every buffer (``-skip_buffer_removal``), and the ECO ran
again on the same routed database (trial r21c). It read -0.329 ns
(TNS -1.1 ns, hold +0.092 ns) and was rejected in the same way, now at
9 loads on the same net. Those 9 are five logic loads and four
``sg13g2_antennanp`` diodes that the ECO's own antenna repair had put
on the net. OpenSTA counts a diode as a load, and sign-off's electrical
check does not: it found no fanout violation on r20, where OpenSTA
counted 28. Counted without diodes, r21's routed database and both
trials have no driver over 8 loads, and the scan database before repair
has 1,199. Commit 43ded60 counts fanout that way in the ECO's judgment
and lets setup repair remove buffers again, and run r22 repeats the
ECO with it.

Sign-off and clock report
-------------------------

The final database of this run is the routed database, since the ECO
was rejected. Its sign-off run was stopped after the checks below,
because its setup and electrical results were already known to be
superseded by the ECO:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   17 of 19 items passed      (two pins at 2.54 ns against a slew limit of 2.51 ns)
   OPEN  slack        41 of 42 items passed      -0.66509 ns, 27 of 13779 endpoints, TNS -4.839 ns
   PASS  clocks       10 of 10 items passed
   PASS  routing      6 of 6 items passed
   PASS  power, ir, gatesim, equiv, crossings, exceptions

The new tree passes sign-off's clock checks, register clock slew and
port skew included. The project's clock report on this layout, with the
sign-off run's extracted parasitics, against run r20:

.. code-block:: text

   figure                                   r20            r21
   register skew, slow (budget 0.30 ns)     0.815 ns       0.635 ns
   register skew, fast (budget 0.17 ns)     0.373 ns       0.342 ns
   insertion, slow (limit 2.0 ns)           2.648 ns       2.115 ns
   SRAM lead, slow (window from 0.10 ns)    0.060 to 0.318 0.149 to 0.394 ns
   SRAM lead, fast (window from 0.05 ns)    0.003 to 0.164 0.051 to 0.183 ns
   cell levels                              14             8

The SRAM leads now pass at both corners. Skew and insertion still fail.
At the tree stage the spread was 0.27 ns, so about 0.35 ns of it comes
from the routed clock wires, which the placement estimate does not see.
Most of that growth sits in one trunk through the crowded south-central
area (``clkbuf_3_4_0_clk_core_regs``, 563 registers, 0.30 ns later on
global-routing parasitics than estimated). Resizing can only slow an
early branch, so a late branch that the router detours stays late.
