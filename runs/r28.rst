Run r28: a third ECO round that delays the capture clock of the last misses
===========================================================================

Run r27 laid out the three repairs of runs r25 to r27 and missed setup at
slow by 0.029 ns at ``u_power/im_high_low[15]`` and ``[14]`` after its
second ECO round. This record holds the trial of a third round on r27's
database (r27s) and the run that builds it from a clean checkout (r28).

The third round
---------------

The second round's setup repair stopped at -0.028 ns on its estimate
(RSZ-0062). The worst path is a logic path of the power squarer, 24
gates from the stage 6 butterfly output, whose capture clock arrives
0.142 ns before its launch clock, while the paths that
``im_high_low[15]`` and ``[14]`` launch into ``u_power/pwr_value[19]``
have 3.20 and 2.83 ns to spare (r27's routed database, its ECO
extraction). The hold checks into the two registers have 0.156 and
0.174 ns at fast, on their scan inputs.

``make eco3`` (commit bff6070) runs the ECO stage with ``ECO_SKEW=1``: it
skips the limit and setup repair of the first two rounds, and gives each
clk_core register whose D pin is within the setup margin (0.05 ns) at
slow a ``sg13g2_buf_1`` of its own between its leaf clock net and its
clock pin. The buffer stays only if the endpoint gains, every path that
the register launches keeps 0.05 ns of setup at slow, and every hold
check into the register keeps the hold margin of 0.10 ns at both
corners; otherwise it is taken out again. Hold repair, legalisation,
routing, antenna rounds and the keep-or-reject judgement are those of
the other rounds.

Trial r27s, on r27's second-round database
------------------------------------------

.. code-block:: text

   eco: skew: u_power/im_high_low[15]$_DFF_P_: eco_skew_021382 kept (end -0.029 to 0.073, launch 3.196 to 3.087, hold_fast 0.156 to 0.111, hold_slow 0.483 to 0.371)
   eco: skew: u_power/im_high_low[14]$_DFF_P_: eco_skew_121383 kept (end -0.018 to 0.082, launch 2.832 to 2.725, hold_fast 0.174 to 0.129, hold_slow 0.502 to 0.391)
   eco: skew: u_accum/g_bank[3].u_bank/bypass1[5]$_DFF_P_: eco_skew_221384 kept (end 0.011 to 0.109, launch 1.36 to 1.255, hold_fast 0.232 to 0.186, hold_slow 0.68 to 0.567)
   eco: skew: u_accum/g_bank[3].u_bank/bypass1[2]$_DFF_P_: eco_skew_321385 kept (end 0.037 to 0.13, launch 0.901 to 0.81, hold_fast 0.183 to 0.142, hold_slow 0.533 to 0.431)
   eco: 4 capture clocks delayed
   eco: setup worst slack at slow after the delays, estimated: 0.056 ns

Each buffer delays its register's clock by about 0.10 ns at slow and
0.045 ns at fast. Hold repair found 4 endpoints under its 0.10 ns
margin (the worst at ``u_fft/stage[5].rotation.u_twiddle/staged_im[11]``,
+0.052 ns) and changed nothing. The round's table, on its
own extraction:

.. code-block:: text

   figure                                   before      after
   setup worst slack, slow (ns)             -0.029      0.055
   setup TNS, slow (ns)                       -0.0        0.0
   hold worst slack, slow (ns)               0.214      0.214
   hold worst slack, fast (ns)               0.052      0.053
   pins over the slew limit                      0          0
   pins over the capacitance limit               0          0
   cells added                                              4
   nets changed                                             8
   nets rerouted                                         1547
   antenna diodes added                                     0
   routing violations                                       0
   ECO kept

Of the 1,547 rerouted nets, 1,539 are untouched nets whose wires have
off-grid pin access, which every round routes again. On the final
database of the trial, ``signoff run --only
slack,clocks,electrical,structure,equiv`` passed all five checks, with
setup +0.0554 ns at slow and hold +0.0526 ns at fast. The clock report,
``make reset-ports``, the scan shift simulation and the views with their
read-in check were run on it too, with the results that r28 repeats
below. These trial runs are not the record; r28 is.

How r28 ran
-----------

``make signoff`` ran from a clean clone of commit 99ad53c, with build/
a link to an empty folder under /var/cache, on 12 threads. Commit 99ad53c
is bff6070 with the slack row taken out of ``signoff/pending``. From
05:24 to 06:07 the machine also ran the trial's checks above on 2 to 3
threads, and for about ten minutes during detailed routing a placement on
12 threads that ``make handoff`` had started by mistake in the trial's
build folder, which was stopped.

.. code-block:: text

   stage                       end       minutes
   synthesis to placement      05:35       11   (started 05:24)
   clock tree                  05:38        3
   global routing              05:42        4
   detailed routing            06:26       44
   ECO round 1                 06:37       11
   ECO round 2                 06:59       22
   ECO round 3                 07:11       12
   final and GDS               07:12        1

Every database up to the second ECO round is byte for byte r27's (the
same md5 sums for 5_place, 6_cts, 7_route, 7_2_eco and 7_3_eco2), since
the stages read the same content at the same thread count. The third
round repeats trial r27s.

The third round's log repeats the trial's four lines above word for
word, and its output database has the trial's md5 sum.

Sign-off
--------

.. code-block:: text

   PASS  bench        12 of 12 items passed, 26 s
   PASS  crossings    4 of 4 items passed, 193 s
   PASS  electrical   19 of 19 items passed, 194 s
   PASS  slack        42 of 42 items passed, 197 s
   PASS  clocks       10 of 10 items passed, 297 s
   PASS  sdc          20 of 20 items passed, 298 s
   PASS  gatesim      18 of 18 items passed, 348 s
   PASS  power        3 of 3 items passed, 526 s
   PASS  ir           2 of 2 items passed, 729 s
   PASS  rtl          7 of 7 items passed, 1050 s
   PASS  lvs          12 of 12 items passed, 1119 s
   PASS  drc          3 of 3 items passed, 3868 s
   figures: ... wire_length_um=3.6355e+06 power_mw=80.461 period_ns=7.27 setup_slack_ns=0.055375 hold_slack_ns=0.052649 ...
   SIGNOFF PASS havre_esp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lines above are a selection; every one of the 29 checks passed.
Static drop is 0.08% (0.98 mV) on VSS and 0.07% (0.89 mV) on VDD at the
workload's 80.46 mW. The rtl check proves every output and 6,783 of
6,799 registers' next states, and the 16 points left (bits of
``u_power/im_high_low``, among others) pass 64 random runs of 20,000
cycles, as in r27. The 16 figures went to runs/signoff.csv. The sign-off
run took 67 minutes.

Own checks and views
--------------------

``make signoff-checks`` ran them after the sign-off run, on its
parasitics:

.. code-block:: text

   scan_shift_sim: PASSED: 8 chains of 837 to 838 flip-flops shift unchanged (106 s)
   four_state_sim: PASSED: no control output unknown after the reset (1 s)
   clock_report: slow  registers insertion min 1.499 mean 1.694 max 2.188 ns, skew 0.689 ns
   clock_report: slow  SRAMs     insertion min 1.310 mean 1.469 max 1.597 ns, lead on the register mean 0.098 to 0.385 ns
   clock_report: fast  registers insertion min 0.665 mean 0.782 max 1.060 ns, skew 0.396 ns
   clock_report: fast  SRAMs     insertion min 0.610 mean 0.683 max 0.743 ns, lead on the register mean 0.038 to 0.172 ns
   reset_ports: m_axis_tvalid  max  arrival   4.458 ns  required   5.224 ns  slack   0.766 ns   (slow, the worst setup)
   reset_ports: s_axis_tready  min  arrival   1.079 ns  required   0.779 ns  slack   0.300 ns   (fast, the worst hold)
   reset_ports: PASSED (both corners)
   check_tm2: PASSED
   utilization: FAIL floorplan utilization 53.37% outside 51.0% to 53.0%
   handoff_check: PASSED (14 of 14; every model figure within 0.9 ps of flat timing)

``make signoff`` therefore ended with exit status 2 after 3 hours 11
minutes: the sign-off run passed, and ``make own-checks`` failed on the
clock report and utilization, which ``signoff/pending`` lists. The clock
report fails on skew, insertion and bank 1's SRAM lead, as in r27; the four delayed registers are not the latest arrivals. The read-in
check is in the hand-off record, section "Views of r28".

Not run
-------

The release bars (``--release``) were not applied.
