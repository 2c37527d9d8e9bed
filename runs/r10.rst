Run r10: repair round on the routed database
============================================

This run tried ``flow/scripts/eco.tcl`` (``make eco``) on the routed
database of ``r09``. The stage extracts the wires with the platform's
rules, splits the clock nets that the tree builder left over the fanout
limit of 8, repairs slew, capacitance, setup and hold on the extracted
parasitics, legalizes only the new and resized cells, and routes every
signal net again.

An incremental route was tried first. It stopped in detailed routing,
which could not read back the old wires' off-grid access to the SRAM and
block pins:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(19.92, 129.99) end=(17.28, 130.62), layer Metal2 on net tie_net_2237
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(202.56, 129.99) end=(205.44, 146.58), layer Metal2 on net u_refgen/u_table/net12107

The stage therefore drops every signal wire and routes again from a new
global route (forty rounds, no overflow). Detailed routing ended with no
violation and one round of antenna repair.

Results
-------

The figures below are from the stage's own extraction at both corners,
with the SDC's derates. Sign-off was not run on this database.

===================================== ============ ============
Figure                                before       after
===================================== ============ ============
worst setup slack                     -5.70 ns     -7.24 ns
setup TNS                             -499.8 ns    -370.7 ns
worst hold slack                      -0.51 ns     -0.54 ns
pins over a slew, cap or fanout limit 258          109
clock nets over the fanout limit      5            0
===================================== ============ ============

.. code-block:: text

   eco: clknet_0_u_fft\/stage\[4\].stage_clk had 32 loads, now split over 7 buffers
   eco: 30 clock buffers added
   [INFO RSZ-0034] Found 82 slew violations.
   [INFO RSZ-0036] Found 48 capacitance violations.
   final |  0 | 438 | 0 | 0 | 401 | +0.1% | -3.908 | -93.4 | -184.6 | 91 | u_fft/stage\[5\]...imag_part\[0\]\[25\]
   [INFO RSZ-0032] Inserted 274 hold buffers.

Repair brought the worst setup slack from -5.70 ns to -3.91 ns on the old
wires, but the new route gave other nets new detours round the islands:
the worst slew moved from the stage 5 twiddle multiplier to the
accumulator's shared nets (``u_accum/_3726_/A``, 5.04 ns) and to the
twiddle's coefficient registers. The round helps the total and the fanout
but not the worst path, so it is kept out of the final views; ``make
eco`` runs it on its own. The crossings of the island row must come down
before a repair round can close timing.

Not checked
-----------

No sign-off run, GDS or own check was made on this database. The hold
repair used a margin of 0.10 ns at both corners and still left -0.54 ns
after the new route.
