Run r11: ECO stage on the routed database
=========================================

This run tried the rewritten ``flow/scripts/eco.tcl`` (``make eco``) on a
copy of the routed database of ``r09``, the one that sign-off judged in
``r09c``. Unlike ``r10``, the stage keeps the clock tree and the wires of
every net that the repair leaves alone. It times the routed wires from its
own extraction, repairs slew, capacitance, setup and hold, legalizes only
the new and resized cells, and routes only the nets that changed.

Extraction
----------

The stage extracts the written database in an OpenROAD session of its own
(``flow/scripts/eco_extract.tcl``), because ``extract_parasitics`` drops
the router's patch shapes from every wire of the session that runs it
(118,678 patches before, none after). It restores the technology LEF's
via resistances, which the platform's ``setRC.tcl`` stores at a tenth, and
scales the wire capacitance by 1.12 at the slow corner and by 0.88 at the
fast corner. On the ``r09`` database the stage's figures match sign-off's:

=============================== ============ ==============
Figure                          stage        sign-off r09c
=============================== ============ ==============
worst setup slack, slow         -6.732 ns    -6.7323 ns
worst hold slack, fast          -0.383 ns    -0.38307 ns
worst setup slack, fast         1.896 ns     1.8956 ns
pins over the slew limit        262          263 (slow)
pins over the capacitance limit 95           91 (slow)
pins over the fanout limit      9            9
worst hold slack, slow          -0.433 ns    -0.0849 ns
setup TNS, slow                 -807.3 ns    -683 ns
=============================== ============ ==============

The slow hold figure differs because the stage's session reports the
removal check from ``rst_n`` to ``u_reset_sync/meta`` and ``sync``
(-0.433 ns), which sign-off does not list; its worst removal slack is
0.84 ns elsewhere. The TNS differs by a sum that was not traced. Both
were read only, not explained.

Tries
-----

=== ============================================================== ================================================
Try Change                                                         Result
=== ============================================================== ================================================
A   first run                                                      no buffer inserted by setup repair
                                                                   (``RSZ-0075``, over 1,000 warnings), -6.51 to
                                                                   -4.75 ns by sizing only, then stopped at
                                                                   ``check_placement`` (``DPL-0008``, 90 cells)
B   ``estimate_parasitics -placement`` ahead of the SPEF           ``repair_design`` stopped (``EST-0104``)
C   ``est::set_parasitics_src placement`` after the SPEF           setup repair buffered, then stopped
                                                                   (``GRT-0703``) with the incremental global route
                                                                   open
D   incremental global route started after repair                  full setup repair had not finished its first
                                                                   report after 15 minutes, stopped by hand
E   setup repair bounded (``-repair_tns 0 -max_iterations 300``)   see Results
=== ============================================================== ================================================

In try A the repair had no parasitics source for the nets that it
changed:

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [WARNING RSZ-0075] makeBufferedNet failed for driver u_fft/stage\[5\].rotation.u_twiddle/u_shared/_3400_/Y

Try A also joined every ungrouped cell near a bank fence to the fence,
as the global routing stage does. Some tie cells, fanout buffers and
antenna diodes of the routed database stand in the 10 um keep-out beside
a fence, and once joined and locked they could not move into it. The
stage now joins only the cells that the repair added.

The worst setup path runs through the stage 5 twiddle multiplier, whose
cells lie on both sides of the bank islands. Its nets span up to 530 um
(``u_shared/_4362_/X`` at y = 304 um drives loads at y = 829 um, 0.54 pF)
and each such net costs about 1.5 ns at the slow corner. Sizing alone
could not shorten those, so buffering is needed.

Results
-------

The stage's figures before the ECO, and the repair's own estimates on the
way (extracted wires, with placement estimates for the nets that changed):

===================================== ============ ============
Figure                                before       after
===================================== ============ ============
worst setup slack, slow               -6.732 ns    not reached
setup TNS, slow                       -807.3 ns    not reached
worst hold slack, slow                -0.433 ns    not reached
worst hold slack, fast                -0.383 ns    not reached
hold TNS, fast                        -4.74 ns     not reached
worst setup slack, fast               1.896 ns     not reached
pins over the slew limit              262          not reached
pins over the capacitance limit       95           not reached
pins over the fanout limit            9            not reached
cells added / resized / removed                    234 / 167 / 1
nets changed                                       1,095
wires dropped (changed nets)                       861
wires dropped (off-grid pin access)                1,530
routing violations                                 not reached
===================================== ============ ============

.. code-block:: text

   [INFO RSZ-0038] Inserted 11 buffers in 144 nets.
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -6.514 |     -264.0 |     -615.7 |    641 | ...imag_part\[0\]\[57\]$_DFF_P_/D
    final |       1 |      99 |       14 |      0 |   130 |    +0.0% |   -3.100 |     -126.5 |     -355.9 |    631 | ...imag_part\[0\]\[16\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 209 hold buffers.
   eco: 234 cells added, 167 resized, 0 moved, 1 removed
   eco: 1095 nets changed, 861 of them had wires
   eco: 1530 wires with off-grid pin access dropped

The repair reached -3.10 ns at the slow corner on its own estimates, from
-6.73 ns. Legalization moved only the 315 new and resized cells (largest
move 196 um, not traced). The incremental global
route raised no error, and detailed routing read the remaining wires
back without ``DRT-1010``.

Detailed routing did not end within the time of this run. Its track
assignment handled 472,118 wires, as many as a full route, and the first
pass ended with 14,067 violations:

.. code-block:: text

   [INFO DRT-0184] Done with 185235 vertical wires in 7 frboxes and 286883 horizontal wires in 4 frboxes.
   [INFO DRT-0199]   Number of violations = 14067.

The second pass ended with 4,940 violations
(``DRT-0199``). The run was stopped by hand in the third pass, so no database was
written and the stage's after-figures, antenna rounds and table
(``eco.rpt``) were never reached. Whether the router kept the wires of
the untouched nets or routed them again was not checked. The
violation count suggests the latter, and if so the stage repeats the
``r10`` full reroute in all but the guides.

Not checked
-----------

The stage has not yet run to its end on any database, so the detailed
routing retry on ``DRT-1010`` and ``DRT-1231``, the antenna rounds, the
after-extraction and the table are untested. No sign-off run, GDS or own
check was made. The setup repair was bounded for time and worked on the
worst endpoint only. The hold repair also buffered the ``rst_n`` removal
check described above, which sign-off does not count. After try E the
script changed only in comments and in one local variable.
