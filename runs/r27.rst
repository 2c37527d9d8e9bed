Run r27: the mended RTL, laid out with the datapaths held in their bands
========================================================================

This run lays out the three repairs of runs r25 to r26 (the memory-test
refusal in the parser, the ``rst_n`` gates on the stream handshake with
their functional-mode timing, and the hand-off models' early arcs) with
one ``make signoff`` from a clean clone. Its placement holds the bank
datapaths FIRM in their bands while the gathered stage 5 twiddle is
placed again (commit 35a7686), after three placements that failed
(runs/r25.rst).

How it ran
----------

``make signoff`` ran from a clean clone of commit 35a7686, with build/ a
link to an empty folder under /var/cache, on 12 threads. Commit 85e6057,
which adds the setup slack row to ``signoff/pending`` and changes nothing
that a stage reads, was brought into the clone before the sign-off step.
A CI run on a clean clone of 35a7686 shared the machine from 01:47 to
02:10, during global and detailed routing.

.. code-block:: text

   stage                       end       minutes
   synthesis to placement      01:40:28    17
   clock tree                  01:44:56     4
   global routing              01:50:22     5
   detailed routing            02:42:38    52
   ECO round 1                 02:59:16    17
   ECO round 2                 03:22:33    23
   final and GDS               03:22:59     1

Placement
---------

.. code-block:: text

   place: 249 bank datapath cells brought into their bands
   place: u_fft/stage\[5\].rotation.u_twiddle/ has 186 neighbour cells south of the island row and 14 north; 6254 of its 8382 cells moved south
   place: 3452 datapath cells held in their bands while the rest was placed again
   place: 867 cells fenced in front of u_accum/g_bank\[0\].u_bank/u_macro/u_macro, 0 moved into its band
   place: 866 cells fenced in front of u_accum/g_bank\[1\].u_bank/u_macro/u_macro, 0 moved into its band
   place: 863 cells fenced in front of u_accum/g_bank\[2\].u_bank/u_macro/u_macro, 1 moved into its band
   place: 865 cells fenced in front of u_accum/g_bank\[3\].u_bank/u_macro/u_macro, 0 moved into its band

The stage 5 twiddle lies wholly south of the island row (8,367 cells),
and placement ended at +0.01 ns on its estimate. A global route of 4
iterations on the placed database overflowed by 1,602 with 4.50 m of
wire, against 1,418 and 4.56 m for commit 7c18211 (runs/r25.rst).

.. code-block:: text

   figure                                   r21 (as r23)      r27
   global routing, first route (ns)         -3.85 / -95.66    -2.81 / -848.82
   global routing, after repair (ns)        -0.20 / -0.37     -0.02 / -0.03
   hold after repair at global routing      +0.10             +0.09
   overflow                                 0                 0
   detailed routing, routed (ns)            -0.665 / -4.8     -0.192 / -3.4

ECO rounds
----------

.. code-block:: text

   figure                                   before   round 1   round 2
   setup worst slack, slow (ns)             -0.192    -0.101    -0.029
   setup TNS, slow (ns)                       -3.4      -0.4      -0.0
   hold worst slack, fast (ns)               0.040     0.052     0.052
   pins over the capacitance limit               1         0         0
   cells added                                         114        18
   nets changed                                        238        38
   nets rerouted                                      1776      1576
   antenna diodes added                                  0         1
   routing violations                                    0         0

The first round buffered 52 weak drivers and the second 3. The second
round's setup repair stopped at -0.028 ns on its estimate
(RSZ-0062), and the extracted figure is -0.029 ns. The worst path left
is a logic path of the power squarer:

.. code-block:: text

   Startpoint: u_fft/stage[6].u_butterfly/out_im[10]$_DFF_P_
   Endpoint: u_power/im_high_low[15]$_DFF_P_
                            1.802    1.802   clock network delay (propagated)
                                     8.378   data arrival time
                            1.660    8.930   clock network delay (propagated)
                                    -0.029   slack (VIOLATED)

Its 24 gates drive 3 to 33 fF each, so no stage is a weak driver on a
long net, and its capture clock arrives 0.142 ns before its launch
clock. It is the endpoint that the first placement of run r25 already
read as its worst (-1.89 ns before repair).

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        12 of 12 items passed, 26 s
   PASS  crossings    4 of 4 items passed, 172 s
   PASS  electrical   19 of 19 items passed, 184 s
   FAIL  slack        41 of 42 items passed, 187 s
           fail setup/func/slow_1p08V_125C: -0.028525 ns (at least 0), u_fft/stage[6].u_butterfly/out_im[10]$_DFF_P_/Q to u_power/im_high_low[15]$_DFF_P_/D; 2 of 13778 endpoints miss, by 0.04638 ns in all
   PASS  clocks       10 of 10 items passed, 283 s
   PASS  sdc          20 of 20 items passed, 284 s
   PASS  gatesim      18 of 18 items passed, 289 s
   PASS  ir           2 of 2 items passed, 640 s
   PASS  rtl          7 of 7 items passed, 984 s
   PASS  lvs          12 of 12 items passed, 1055 s
   PASS  drc          3 of 3 items passed, 4041 s
   SIGNOFF FAIL havre_esp (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

Hold reads +0.052 ns at fast, workload power 80.46 mW, the wire 3.64 m
and static drop 0.08% (0.98 mV) on VSS. The slack row of commit 85e6057
was brought into the clone after the sign-off run had read
``signoff/pending``, so the verdict is FAIL and not OPEN. The 16 figures
went to runs/signoff.csv. The sdc, constrained and exceptions checks pass
with ``rst_n``'s new budget, and the crossings check finds ``rst_n``
reaching only the synchronizer's two flip-flops in functional mode.

Own checks and views
--------------------

The own checks and the views were run on the final database and the
sign-off run's parasitics while the sign-off run was still in DRC, with
the same commands that ``make signoff-checks`` runs after it:

.. code-block:: text

   scan_shift_sim: PASSED: 8 chains of 837 to 838 flip-flops shift unchanged (116 s)
   four_state_sim: PASSED: no control output unknown after the reset (2 s)
   clock_report: slow  registers insertion min 1.499 mean 1.695 max 2.191 ns, skew 0.692 ns
   clock_report: slow  SRAMs     insertion min 1.309 mean 1.470 max 1.599 ns, lead on the register mean 0.097 to 0.386 ns
   clock_report: fast  registers insertion min 0.665 mean 0.782 max 1.062 ns, skew 0.397 ns
   clock_report: fast  SRAMs     insertion min 0.610 mean 0.684 max 0.744 ns, lead on the register mean 0.038 to 0.172 ns
   reset_ports: m_axis_tvalid  max  arrival   4.459 ns  required   5.225 ns  slack   0.766 ns   (slow, the worst setup)
   reset_ports: s_axis_tready  min  arrival   1.079 ns  required   0.779 ns  slack   0.300 ns   (fast, the worst hold)
   reset_ports: PASSED (both corners)
   check_tm2: PASSED
   utilization: FAIL floorplan utilization 53.37% outside 51.0% to 53.0%
   handoff_check: PASSED (14 of 14; every model figure within 0.9 ps of flat timing)

The clock report fails on skew and insertion as in r23, and now also on
bank 1's SRAM lead (0.097 ns at slow, 0.038 ns at fast). The read-in
check is in the hand-off record, section "Views of r27".


Not run
-------

The release bars (``--release``) were not applied. No third ECO round
and no useful skew on the failing register were tried. ``make
signoff-checks`` went on to its own steps after the sign-off run; their
results above come from the runs beside it.
