Run r06: fences for the bank datapaths
======================================

This run tried to keep each accumulator bank's datapath in the channel
under its own pins, and every other cell out of the four bank channels,
so that nets between the channels would go through the centre instead of
across the banks. It used the netlist and floorplan of ``r04``.

An exclusive region per bank channel, made in the floorplan, stopped the
global placer:

.. code-block:: text

   [INFO GPL-0019] Utilization:                    -1.238 %
   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened.

The fences were then made after global placement instead. The bank cells
were pulled into their fences, the 3,410 other cells in the channels were
moved west out of them, and the result was legalized before repair:

.. code-block:: text

   place: 841 cells fenced under u_accum/g_bank\[0\].u_bank/u_macro/u_macro, 1442 other cells moved west out of its channel
   place: before setup repair
   worst slack max -2.80
   place: after detailed placement
   worst slack max -0.95
   tns max -7.42

================================ ============ ============
Figure                           r04          r06
================================ ============ ============
worst slack after placement      0.132 ns     -0.95 ns
overflow at global routing       4,141        28,647
routing usage                    32.5%        43.4%
worst slack at global routing    -1.033 ns    -2.344 ns
================================ ============ ============

The moved cells landed in a narrow strip west of the banks, and the
legalizer spread them far from their logic. Placement slack missed the target of
-0.36 ns and the overflow grew sevenfold, so the fences were taken out and
the scripts returned to the ``r04`` state. A fence would need a placer
that converges with it, so that the moved cells are placed again rather
than pushed aside.
