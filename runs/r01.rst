Run r01: first placement of the integrated RTL
==============================================

This was the first run of the flow on the integrated RTL at commit 908ff4a,
through synthesis, floorplan, power grid, scan replacement and global
placement. It was stopped during setup repair after global placement.

Synthesis gave 56,293 cells, of which 2,762 were buffers that ABC had
added. The floorplan stage removed those, which left 53,531 cells and
792,684 um2 of standard-cell area, so the core came out at
2052.48 x 1417.50 um for 52% starting utilization.

Cause
-----

Setup repair after global placement started from 7,817 failing endpoints,
almost all of them the SCE pins of the scan flip-flops:

.. code-block:: text

      Iter | Removed | Resized | Inserted | ... |    WNS   |   EnTNS    |  Viol | Worst
        0* |       0 |       0 |        0 | ... |   -3.386 |   -10264.4 |  7817 | u_fft/stage\[2\].line.u_delay/line\[2\]\[110\]$_DFF_P_/SCE
     3100* |       8 |     754 |       31 | ... |   -0.321 |     -147.7 |  7817 | u_fft/stage\[5\].rotation.u_twiddle/out_re\[9\]$_SDFF_PN1_/D

The flow reads the functional constraints with ``scan_en`` and
``scan_mode`` free, so that the shift paths get repaired too. The
functional SDC had given both ports the output stream's 3.6 ns input
delay. That left 3.45 ns for the ``scan_en`` tree to reach about 7,800
SCE pins across the die, and the repair spent its time on that tree.

Fix
---

Both scan controls are static in every mode, and sign-off holds them by
case analysis in both modes. Their input delay in the functional SDC is now
0 ns, so in the flow the tree has the whole period less the uncertainty.

=============================== =============== ==================
Figure                          Before (r01)    After (r02)
=============================== =============== ==================
scan_en input delay             3.6 ns          0.0 ns
endpoints failing at repair     7,817           see r02
worst endpoint                  SCE of a scan   see r02
                                flip-flop
=============================== =============== ==================

Not checked
-----------

The run was stopped before detailed placement, so it gives no legal
placement, no congestion figure and no slack after repair. The second line
of the log above shows the functional slack that repair had reached when it
was stopped, about -0.32 ns on a twiddle multiplier.
