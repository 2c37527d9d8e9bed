Runs r25 to r26: placing the mended RTL
=======================================

Three repairs change the RTL and the functional constraints of the
signed-off layout of run r23: the parser refuses a memory-test access
decoded in the store cycle of the write that ends the test, the top gates
``s_axis_tready``, ``m_axis_tvalid`` and ``m_axis_tlast`` with ``rst_n``,
and the functional SDC gives ``rst_n`` an input budget of 1.5 ns so that
its fall is timed to those outputs. The netlist differs from r23's in the
parser's decode and the three gates, with a path from the west edge to
both stream pin rows that the flow has to buffer, and the routed database
of r23 was not on this machine, so the layout was rebuilt by ``make
signoff`` from a clean clone rather than changed by an ECO. The runs
below were stopped, and run r27 followed.

Run r25
-------

``make signoff`` ran from a clean clone of commit ec69e70 on 12 threads,
and the clone was brought to 0f5364d (bench, documents, pending list)
while synthesis ran. Synthesis gave 61,857 cells, within 0.01% of the
count of commit 7c18211, and placement ended at -0.16 ns (TNS -0.85 ns)
on its estimate. The first global route did not converge:

.. code-block:: text

   Metal2          247062        136488           55.24%             0 /  1 / 14
   Metal3          462640        285085           61.62%             1 /  1 /  5
   Metal4          424679        101236           23.84%             0 /  3 / 40
   Metal5          572566        149194           26.06%             1 /  1 / 11
   Total          1706947        672003           39.37%             2 /  6 / 70
   [INFO GRT-0018] Total wirelength: 6264756 um
   [INFO GRT-0303] Global routing runtime = 00:25:37
   [ERROR GUI-0070] route: global routing overflows by 70, see build/flow/reports/route_congestion.rpt

Commit 7c18211 was rebuilt to the clock tree on this machine for
comparison. A global route of 4 iterations on each placed database
compares the two:

.. code-block:: text

   placed database             overflow   wire (m)
   7c18211 (as r23)                1418      4.56
   ec69e70 (r25)                   6111      5.17

Most of the overflow lies in gcells of no capacity over the bank SRAMs,
where nets from the south side are routed across the island row, and
along the lower edge of the bands in front of banks 0 and 2.

Cause
-----

The placement log shows it:

.. code-block:: text

   place: u_fft/stage\[5\].rotation.u_twiddle/ has 186 neighbour cells south of the island row and 14 north; 6254 of its 8382 cells moved south
   place: 855 cells fenced in front of u_accum/g_bank\[0\].u_bank/u_macro/u_macro, 662 moved into its band
   place: 856 cells fenced in front of u_accum/g_bank\[2\].u_bank/u_macro/u_macro, 661 moved into its band

In r23 the same lines read 2464 twiddle cells moved, and 105 and 20 bank
cells. On the mended netlist the first global placement laid most of
the stage 5 twiddle north of the island row. Gathering it south moved
6,254 cells, the global placement after that pushed the datapaths of
banks 0 and 2 out of their bands, and the fence then moved them back
after the last global placement, so their nets stretched back to their
neighbours. The unit picture of the placed database showed the
accumulator's shared logic and the readout under the islands, far from
the bands.

Placement trials
----------------

Each trial ran the placement stage on r25's scan database on 12 threads,
then 4 iterations of global routing on the placed database.

.. code-block:: text

   trial  change                                              cells moved by the fence   overflow  wire (m)
                                                              bank 0  1  2  3
   r25    (as committed)                                         662 273 661  12           6111     5.17
   e1     fences as regions before global placement          GPL-0305 (diverged)             -        -
   e5     datapaths into their bands after the first          662 213 648  23              -        -
          global placement
   e7     as e5, and again after the gathering placement,     438 212 392   9           3845     4.79
          with a global placement after it (commit 5505944)
   c2     as e7, with the first global placement the          13   1 195 223           3225     4.64
          initial placement alone (commit 32aa666)

Trial e1 stopped in its first Nesterov step, with each region's target
density at -0.02 (GPL-0302, then GPL-0305). Trial e5 left the datapaths
as far out as before, since the gathering placement pushed them out
again.

Run r25b
--------

``make signoff`` ran again from a clean clone of commit 5505944, whose
placement is trial e7's. Global routing converged, but its timing was
far from r21's (first route -3.85 ns, after repair -0.20 ns):

.. code-block:: text

   route: global routing overflow 0
   [INFO GRT-0018] Total wirelength: 5244357 um
   route: after global routing
   worst slack max -6.81
   tns max -1665.73
   route: after repair at global routing
   worst slack max -4.12
   worst slack min -0.16
   tns max -50.59

The worst first-route paths ran from ``u_slicer/bin_first`` into the
accumulator's close logic through gates of drive strength one on nets of
0.37 pF. The run was stopped five minutes into detailed routing.

Run r26
-------

``make signoff`` ran from a clean clone of commit 32aa666, whose placement
is trial c2's. Global routing converged with 5.17 m of wire, but its
first route read -7.27 ns (TNS -908.52 ns), and after slew and
capacitance repair setup repair started from -5.773 ns at 455 endpoints,
the worst on the stage 5 twiddle's shared-product registers. The placed
database shows why:

.. code-block:: text

   placed database   stage 5 twiddle cells south / in / north of the island row
   7c18211 (r23)     8318 / 0 / 0
   r25b (e7)         8317 / 0 / 0
   r26 (c2)          2282 / 43 / 6134

The gathering test ran on the initial placement, where the twiddle's
neighbours did not yet lie on either side of the island row (0 south, 166
north), so it moved nothing, and the spreading placement split the twiddle
across the row, as in run r15. The run was stopped during setup repair at
global routing. Commit 35a7686 spreads first again, as in r25b, and holds
the datapaths FIRM in their bands during the placement after the
gathering, which became run r27.

Not checked
-----------

The routed and sign-off checks of these runs were not reached. Their
logs were not kept past the next run's start; the figures above are
the lines read from them while the runs went on.
