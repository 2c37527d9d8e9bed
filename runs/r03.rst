Run r03: 128-point FFT, first congestion and drop estimates
==========================================================

This run took the RTL of commit de4c3cf, with ``FFT_POINTS`` at 128, and
ran the whole flow with the placement report, which adds global routing
for congestion and a static drop estimate. The routing used the layer
adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, limited to
ten rounds of rip-up.

Synthesis gave 58,966 cells. With the 3,179 ABC buffers removed, 55,787
cells and 749,926 um2 were left, and the core came out at
2021.28 x 1398.60 um for 52.01% starting utilization.

Results
-------

Placement met timing at the slow corner with ideal clocks:

.. code-block:: text

   place: before setup repair
   worst slack max 0.29
   place: after detailed placement
   worst slack max 0.19
   tns max 0.00

Global routing ended with overflow, mostly vertical and on Metal4:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          235918        112997           47.90%             1 /  1 / 323
   Metal3          331833        197163           59.42%             3 /  1 / 120
   Metal4          568702        104757           18.42%             1 /  3 / 3616
   Metal5          607881        159171           26.18%             7 /  0 / 502
   Total          1744334        574088           32.91%            12 /  5 / 4561

Summed over 200 um tiles, the overflow lies in the east column, between
x = 1200 and 2000 um and y = 200 and 1100 um, in the channels under the
accumulator banks and the slice table. With the routes' parasitics the
worst slack fell to -1.02 ns (TNS -57.5 ns). The worst path runs from the
FFT stage 0 butterfly, in the channel under the N/2 delay line, to the
stage 1 butterfly above it. Its first net goes round the macro and loads
the flip-flop with 0.249 pF, which placement repair had not buffered,
since the placement estimate of that net is short.

Cause and fix
-------------

The static drop estimate at the default activity (359 mW) reached 7.30%
on VDD and 4.19% on VSS, against the limit of 3%:

.. code-block:: text

   Net              : VDD
   Worstcase IR drop: 7.89e-02 V
   Percentage drop  : 7.30 %

The 66 cells over 3% all sat at the core's west edge between y = 100 and
200 um, in a dense part of the mixer. There the first VDD strap stood
75.6 um in from the edge, so the Metal1 rails were fed from one side only
over that length, and Metal1 is resistive. The TopMetal1 straps were
changed from 6 um at 75.6 um per net to 3 um at 37.8 um per net, which
keeps the share of the tracks that the via stacks block the same. Run
``r04`` has the result.

Not checked
-----------

The drop is estimated with OpenROAD's default switching activity, not the
workload's, so it shows where the grid is weak rather than the drop that
sign-off will measure.
