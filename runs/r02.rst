Run r02: first legal placement, and the floorplan check
=======================================================

This run repeated r01 with the scan controls given no outside delay. The
RTL was that of commit 908ff4a with the edits that were then in progress,
so its cell counts differ a little from r01's.

Synthesis gave 61,380 cells. With the 3,303 ABC buffers removed, 58,077
cells and 812,256 um2 were left, and the core came out at
2062.56 x 1428.84 um for 52.00% starting utilization.

Placement
---------

Global placement, scan stitching, tie sharing, design repair, setup repair
and detailed placement all ran. The slack below is at the slow corner with
ideal clocks, the 5% derates and 0.22 ns of setup uncertainty, with
parasitics estimated from placement.

.. code-block:: text

   place: before setup repair
   worst slack max -0.18
   tns max -0.40
   Found 4 endpoints with setup violations.
   place: after detailed placement
   worst slack max -0.00
   tns max -0.00

============================== ============== ==============
Figure                         r01            r02
============================== ============== ==============
failing endpoints at repair    7,817          4
worst slack before repair      -3.386 ns      -0.184 ns
worst slack after placement    not reached    -0.003 ns
placed cells                   not reached    64,694
tie cells                      not reached    1,308
cells added by repair          not reached    5,394
============================== ============== ==============

The worst path ran from a twiddle coefficient register to a twiddle
product register in FFT stage 5. The SRAM read paths had 1.05 ns of slack,
the accumulate loop 0.80 ns and ``m_axis_tready`` into the output load
enables 0.67 ns.

Floorplan check
---------------

``make check-floorplan`` passed on the placed database. It was then run on
two scratch copies of that database, each with one deliberate fault, and
failed on both with exit status 2:

.. code-block:: text

   bank 2 turned to R180:
   check_floorplan: FAIL macro u_accum/g_bank\[2\].u_bank/u_macro/u_macro: orientation R180, overlaps u_fft/stage\[0\].ring.u_ring/u_sram/u_macro
   check_floorplan: FAIL east column: u_accum/g_bank\[2\].u_bank/u_macro/u_macro is not against the core's east edge
   check_floorplan: FAIL no keep-out (661.61 695.97) (1374.44 847.94) around u_accum/g_bank\[2\].u_bank/u_macro/u_macro
   check_floorplan: FAILED, 6 problems

   m_axis_tdata[5] and m_axis_tdata[6] swapped:
   check_floorplan: FAIL output stream pins: m_axis_tdata[6] is out of order
   check_floorplan: FAILED, 1 problems

Turning the macro about its origin also moved it west over the N/2 delay
line, which is why the first copy shows six problems and not only the
orientation.

Not checked
-----------

Global routing for the congestion estimate was stopped by its 25-minute
time limit at the 39th of 50 rip-up rounds, so this run has no overflow
figure. Hold slack (-0.55 ns at the fast corner) means little before the
clock tree and hold repair, and is not judged here. The static drop
estimate did not run, since it comes after global routing in the report.
