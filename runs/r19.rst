Run r19: the ECO kept for the first time, with 19 nets left open
==================================================================

This run checks that the block rebuilds on a new machine and tries the
ECO stage of commit 4b7985e, which holds nets over 8 loads out of its
fanout repair. ``make signoff`` ran from a clean clone of 4b7985e, with
build/ a link to an empty folder under /var/cache, on 12 threads. The
RTL is the frozen RTL of commit 6ee200e. Every stage before the ECO is
the same as in run r18.

Stages
------

.. code-block:: text

   stage                     ended     figures (flow estimate)
   placement                 01:50
   clock tree                01:52     register arrivals 1.843 to 2.445 ns at slow
   global routing            01:58     first route -4.67 / -101.92 ns, after repair -0.67 / -2.61 ns, no overflow
   detailed routing          02:35     0 violations; -0.66 ns on global routing parasitics
   ECO                       02:45     kept: -0.425 -> -0.288 ns on its own extraction
   final, GDS                02:46

(worst setup slack / TNS at slow; the chain started at 01:41)

The figures up to detailed routing equal run r18's, so the flow repeats
exactly at 12 threads on this machine. Detailed routing took 37 minutes
here against 56 in r18.

ECO stage
---------

With the nets over 8 loads held out, fanout repair inserted one buffer
in each of three nets, and the stage kept its trial:

.. code-block:: text

   figure                                   before      after
   setup worst slack, slow (ns)             -0.425     -0.288
   setup TNS, slow (ns)                       -4.4       -3.0
   hold worst slack, fast (ns)               0.039      0.055
   pins over the slew limit                      0          0
   pins over the capacitance limit               0          0
   pins over the fanout limit                   28         28
   cells added                                              52
   cells resized                                            18
   nets changed                                            182
   nets rerouted                                          1719
   routing violations                                        0
   ECO kept

Of the 52 new cells, 45 are hold buffers, which the stage's hold margin
of 0.10 ns asked for although hold passed at +0.039 ns.

Sign-off
--------

The sign-off run found 19 nets open in the final layout:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
           fail slow_1p08V_125C: 19 of 69063 loaded nets have no or partial parasitics (unrouted or open?):
           u_fft/net18576, u_fft/stage\[0\].ring.u_ring/net18578, u_readout/net18579, net18581, ...
   OPEN  slack        41 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.28812 ns (at least 0), u_fft/stage[3].u_butterfly/position[3]$_DFF_PN0_/Q
           to u_fft/stage[3].u_butterfly/out_im[4]$_DFF_P_/D; 19 of 13779 endpoints miss, by 2.755 ns in all
   FAIL  routing      5 of 6 items passed
           fail opens: 19 of 69256 signal nets open: u_fft/net18576 (u_fft/stage[1].ring.u_ring/_108_/B on Metal1
           at 1067.515 1109.225 um does not reach u_fft/stage[0].ring.u_ring/_118_/B), ...
   FAIL  lvs          11 of 12 items passed
           fail opens: 19 opens: u_fft/net18576 is in 5 pieces, ...

Every other check that ran passed, among them design, bench, electrical,
clocks, crossings, equiv, gatesim, rtl, power and IR drop. The run was
stopped during DRC, once the cause was found, so DRC and the own checks
did not run on this layout and no figure went to runs/signoff.csv.

Cause and fix
-------------

All 19 open nets are output nets of the ECO's new hold buffers
(``hold18584`` to ``hold18622``), and in the ECO's database they have
neither a wire nor a global-routing guide. The stage reconnects one pin
of every changed net after ``global_route -start_incremental``, so that
the router records it, and 26 of the 45 hold nets were routed that way.
The other 19 were not, and a second incremental pass with the same
reconnection left them without guides too. The detailed router then
routed nothing for them and reported no violation, so the stage's
routing check passed.

A trial on this run's routed database, with the stage cut short after
global routing, showed that a net destroyed and made again after
``global_route -start_incremental`` is routed: all 19 got guides (3 to
20 each). Commit b9ff138 does this for every changed net left without
a guide, stops the stage if one is still unguided, and counts the signal
nets with two or more pins and no wire before and after the ECO. A trial
with more such nets than its input is rejected. Run on this run's final
database, the count reads 19.

The ECO stage and everything after it were run again in the same clone
as run r20.
