Run r30: gated branches without a buffer level of their own
==========================================================

Run r29 signed off with every SRAM clock lead inside the own minimums,
but its clock report read a register skew of 0.774 ns at slow and
0.357 ns at fast and an insertion delay of 2.250 ns, against run r23's
0.629 ns, 0.338 ns and 2.134 ns, and its setup (+0.030 ns) and
reset-ports hold at fast (0.284 ns) were worse than run r28's (+0.055
and 0.300 ns). The latest pin, ``u_power/im_high_low[15]``, carried
three skew buffers of the third ECO round, which setup needed because
the power squarer's launch clock, below the clock gate of
``u_fft/last_clk``, arrived late. This record holds the cause, the trials
at global routing (t5 and t6) and the run that builds the mended tree
from a clean checkout (r30), which signed off at +0.009 ns because the
third ECO round was rejected, and the cause of that rejection (trial
t7). Run r31 builds the mended ECO from a clean checkout (runs/r31.rst).

The cause on r29's layout
-------------------------

A probe read every register clock pin of r29 at slow, on its clock tree
database with the placement estimate, on its global routing database
before repair with the global route estimate, and on its final database
with the sign-off extraction, and grouped the pins by the clock gate
above them. Offsets from each reading's register mean, for the global
route and the extraction:

.. code-block:: text

   branch                                     registers  global route  extracted
   u_fft/last_clk (stage 6 butterfly)                72      +0.230     +0.221
   stage 5 twiddle output                            32      +0.202     +0.100
   stage 5 twiddle input                             49      +0.165     +0.093
   free tree                                       3506      +0.005     +0.026
   bank 1                                           203      -0.106     -0.122
   stage 2 butterfly                                549      -0.129     -0.166

- The branch of ``u_fft/last_clk`` reads 0.26 ns after the mean already
  on the clock tree stage's own estimate (1.919 against 1.662 ns), so
  the stage left it unbalanced; the global route and the extraction
  agree with it.
- Below each of the six butterfly gates (stages 0, 1, 2, 4, 5 and 6) the
  tree builder's root net drives 16 or 32 leaf buffers, over the fanout
  limit of 8. The split step gave each group of eight a new buffer, one
  level below the root buffer, so these branches had one buffer more
  than the free tree. In ``u_fft/last_clk`` that buffer (``sg13g2_buf_8``)
  takes 0.26 ns at slow on the estimate; from the gate's output to the
  registers the branch takes 0.59 ns extracted.
- The gate balance can only move a late branch to an earlier tap. The
  gate of ``u_fft/last_clk`` stands at the east edge, 600 to 1,500 um
  from every earlier tap, and the tap choice counts each um as
  0.0002 ns of error, so no tap won.
- Stage 2's branch hangs on the tree's root net, the earliest tap there
  is, and stays early.

The mend
--------

Commit 5932237 changes the split step of the clock tree stage
(flow/scripts/cts.tcl): on the root net of a gated branch, each group of
loads after the first gets a copy of the root buffer, on the gate's
output, instead of a new buffer below the root. The copies stand beside
the gate, in its fence, and are each sized to bring their own registers
nearest the free registers' mean, like the root buffer. In r30 the step
copied 8 root buffers on 6 gates (three on stage 4's gate).

Trials at global routing
------------------------

Each trial ran the clock tree and global routing stages on r29's placed
database (5_place.odb, whose md5 sum equals r28's), on 12 threads.
Figures are at slow, on the global route before its repair, from the
stage's report (register pins as the clock report takes them):

.. code-block:: text

   trial  tree                                   min    mean   max    skew   setup after repair
   t3     r29's tree (commit 0393a54)            1.597  1.751  2.055  0.457  -0.02 ns
   t5     copies, sized again on global routing  1.586  1.770  2.041  0.455  -0.01 ns
   t6     copies (commit 5932237)                1.592  1.753  2.066  0.473  +0.05 ns

On t6, offsets from the register mean on the global route:
``u_fft/last_clk`` +0.095 ns (t3 +0.230), stage 5 twiddle output +0.117
(+0.202), stage 5 twiddle input -0.069 (+0.165), stage 3 twiddle product
+0.116 (+0.090), bank 1 -0.078 (-0.106), stage 2 -0.093 (-0.129). The
latest pins on the global route are free-tree registers below
``clknet_5_19_0_clk_core_regs``, the same leaf nets that r29's global
route read at 2.05 ns and extracted at 1.93 ns. On t6's global routing
database after repair, the squarer's endpoint ``u_power/im_high_low[15]``
reads +0.07 ns (a probe with the global route estimate).

Variants tried on t5's database and dropped; none was committed:

- The gate tap choice with the wire to the tap counted as delay instead
  of error: on the placement estimate all 22 gates moved in the first
  pass, ten of them to the three root nets of the tree, whose other
  loads the long wires slowed; the register mean at the end of the stage
  rose from 1.66 to 2.01 ns.
- Moves of one gated branch at a time on the global route, each kept
  only if the spread of the register arrivals fell and the range and
  mean did not grow: in two trials, 13 of 14 moves of late branches to
  earlier taps, with or without a buffer of their own beside the tap,
  were put back, and the incremental routes that put them back did not
  restore the old ones (the mean drifted by up to 0.03 ns). Stage 2's
  move to a later tap was kept in both.
- Sizing the root buffers again on the global route (t5): each size
  tried needs every net estimated again (20 to 30 s), which added
  15 minutes to the stage, and on the routing stage's own global route
  the two halves of stage 2's branch then read 0.19 ns apart.

The fast corner, detailed routing and sign-off were not run on the
trials; the run r30 below is their record.

How r30 ran
-----------

``make signoff`` ran from a clean clone of commit 5932237, with build/ a
link to an empty folder under /var/cache, on 12 threads, from 23:35, on
a machine that routes about twice as fast as the one of r29 (same
tools). The databases to global routing have the md5 sums of trial t6
(6_cts.odb, 7_1_groute.odb). Stage ends, from the databases' times:

.. code-block:: text

   stage                       end       minutes
   synthesis to placement      23:43        8
   clock tree                  23:46        3
   global routing              23:49        3
   detailed routing            00:11       22
   ECO round 1                 00:23       12   (kept: setup -0.171 to -0.141 ns, hold at fast 0.029 to 0.073 ns)
   ECO round 2                 00:31        8   (kept: -0.141 to +0.009 ns)
   ECO round 3                 00:38        7   (rejected: +0.009 to -0.004 ns)
   final and GDS               00:38        0

In the third round the useful-skew step kept one buffer on each of
four capture clocks (``u_power/im_high_low[15]`` and ``[14]``,
``u_accum/g_bank[3].u_bank/bypass1[5]``, ``u_power/pwr_value[19]``) and
estimated +0.063 ns, but the round's extraction read -0.004 ns at
``u_readout/rep_full``, whose path starts at the input ``m_axis_tready``,
and the round wrote its input unchanged. The final database is the
second round's.

Sign-off of r30
---------------

.. code-block:: text

   PASS  slack        42 of 42 items passed, 116 s
   PASS  clocks       10 of 10 items passed, 186 s
   PASS  ir           2 of 2 items passed, 452 s
   PASS  lvs          12 of 12 items passed, 690 s
   PASS  drc          3 of 3 items passed, 1975 s
   figures: ... wire_length_um=3.6111e+06 power_mw=79.847 period_ns=7.27 setup_slack_ns=0.008722 hold_slack_ns=0.074716 ...
   SIGNOFF PASS havre_esp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup endpoints are those that the third round would have
delayed: ``im_high_low[15]`` +0.009, ``[14]`` +0.014, ``bypass1[5]``
+0.042 and ``pwr_value[19]`` +0.047 ns. Static drop is 0.07% (0.79 mV)
on VSS and 0.05% (0.66 mV) on VDD at the workload's 79.85 mW.

Own checks of r30:

.. code-block:: text

   clock_report: slow  registers insertion min 1.557 mean 1.722 max 2.026 ns, skew 0.469 ns
   clock_report: slow  SRAMs     insertion min 1.316 mean 1.411 max 1.515 ns, lead on the register mean 0.207 to 0.406 ns
   clock_report: fast  registers insertion min 0.708 mean 0.800 max 0.982 ns, skew 0.274 ns
   clock_report: fast  SRAMs     insertion min 0.613 mean 0.643 max 0.694 ns, lead on the register mean 0.106 to 0.187 ns
   reset_ports: m_axis_tvalid  max  arrival   4.398 ns  required   5.151 ns  slack   0.753 ns   (slow, the worst setup)
   reset_ports: s_axis_tready  min  arrival   1.074 ns  required   0.789 ns  slack   0.285 ns   (fast, the worst hold)
   utilization: FAIL floorplan utilization 53.37% outside 51.0% to 53.0%
   handoff_check: PASSED (14 of 14)

The clock report fails only on the own budgets (skew 0.30 and 0.17 ns,
insertion 2.0 ns); the skew, the insertion and every SRAM lead are
inside the figures of run r23 (0.629 ns, 0.338 ns, 2.134 ns, leads of at
least 0.10 and 0.05 ns). The latest register pins (2.026 ns at slow, a
probe on the sign-off extraction) are ``u_readout/packer_beat``
registers on the free-tree leaf net ``clknet_leaf_333_clk_core_regs``.
Setup (+0.009 against r28's +0.055 ns) and both reset-ports figures
(0.753 against 0.766 ns, 0.285 against 0.300 ns) are worse than r28's.

Why the third round was rejected (trial t7)
-------------------------------------------

The functional SDC sets every port budget against the register clock
pin nearest the mean register arrival, which it chooses when it is read,
on whatever parasitics the session holds. The ECO's sessions read it on
the bare netlist, before the extraction, so the choice rested on cell
delays alone and moved when the third round added four buffers: on the
same path (data delay 2.80 ns in the second round's table and 2.83 ns in
the third's), the reference clock read 1.70 ns in the second round's
judging session and 1.80 ns in the third's, which took ``rep_full`` from
+0.12 to -0.004 ns. Sign-off reads its extraction before the SDC; on
r30 its reference (``u_fft/stage[5].u_butterfly/out_re[1]``) reads
1.722 ns at slow.

Commit 6505ae2 lets the ECO's main and judging sessions read the SDC
after the extraction. Trial t7 ran the third round of that commit on
r30's second-round database (THREADS=10): it made the same four buffers
(estimate +0.063 ns), and its extraction read +0.069 ns, so the round
was kept. t7 was not routed further or signed off; r31 is its record.
