Run r04: closer TopMetal1 straps, and the flow's own checks
===========================================================

This run repeated ``r03`` on the same netlist with the TopMetal1 straps at
3 um wide and 37.8 um apart for each net. The floorplan database came out
unchanged, and the power grid and every later stage ran again.

Results
-------

=============================== ============ ============
Figure                          r03          r04
=============================== ============ ============
TopMetal1 straps per net        27 at 75.6   53 or 54 at 37.8
static drop on VDD              7.30%        1.66%
static drop on VSS              4.19%        0.98%
worst slack after placement     0.194 ns     0.132 ns
worst slack at global routing   -1.022 ns    -1.033 ns
overflow at global routing      4,561        4,141
placed cells                    61,744       61,736
=============================== ============ ============

Both drop figures come from OpenROAD's default activity, 360 mW in all.
The worst placed path is in the stage 5 twiddle multiplier. By class, the
worst slack at the slow corner after detailed placement was:

=================================== ================= =====================
Class                               Placement (ns)    Global routing (ns)
=================================== ================= =====================
SRAM read into capture registers    1.058             0.859
accumulate loop                     1.325             0.544
input stream                        2.945             3.174
input ready                         3.168             3.149
output stream                       2.588             2.602
output ready (into load enables)    0.697             0.457
mixer multiplier                    0.945             0.789
twiddle multipliers                 0.132             -0.310
all paths                           0.132             -1.033
=================================== ================= =====================

Repeating the r03 placement at 8 threads instead of 7 wrote an identical
database, so the thread count does not change the result.

Flow checks on bad inputs
-------------------------

Each check that the flow makes for itself was run once on a deliberately
bad input, in a scratch copy outside the repository, and stopped the flow:

============================= ==================================== ===========================================================
Check                         Bad input                            Message
============================= ==================================== ===========================================================
constraint matching nothing   SDC with ``m_axis_ready`` for         ``[WARNING STA-0366] port 'm_axis_ready' not found.`` then
                              ``m_axis_tready``                     ``stage: ... does not read cleanly``
unconstrained endpoint        SDC without the ``m_axis_*`` output  ``stage: 66 unconstrained endpoints outside (scan_out*)``
                              delays
illegal macro placement       placed database with bank 2 at R180  ``u_accum/g_bank\[2\].u_bank/u_macro/u_macro is R180, not R0``
                                                                   and ``macros: illegal macro placement``
unconnected supply pin        placed database with the 240 Metal4  ``pdn: 72 SRAM supply pin shapes without a via`` and
                              vias of VDD over bank 2 removed      ``pdn: unconnected SRAM supply pins``
============================= ==================================== ===========================================================

On the good database, the macro and supply checks passed with no
problems.

``make check-floorplan`` passed on this run's placed database, with 36
items. It failed with exit status 2 on two scratch copies of it, one with
bank 2 turned to R180 and one with ``m_axis_tdata[5]`` and
``m_axis_tdata[6]`` swapped:

.. code-block:: text

   check_floorplan: FAIL macro u_accum/g_bank\[2\].u_bank/u_macro/u_macro: orientation R180, overlaps u_fft/stage\[0\].ring.u_ring/u_sram/u_macro
   check_floorplan: FAILED, 6 problems

   check_floorplan: FAIL output stream pins: m_axis_tdata[6] is out of order
   check_floorplan: FAILED, 1 problems

The same scripts, run again from the floorplan onwards after the later
experiments were taken out, wrote a placed database identical to this
run's.

Not checked
-----------

The slack at global routing comes before any repair with routed
parasitics, so the -1.03 ns is not a figure for the routed block. The
overflow was not taken below ten rounds of rip-up. Hold is not judged
before the clock tree.
