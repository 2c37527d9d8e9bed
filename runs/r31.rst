Run r31: sign-off of the mended clock tree and ECO from a clean checkout
=======================================================================

Run r30 signed off the clock tree of commit 5932237, whose gated
branches have no buffer level of their own, with register skew, insertion
and SRAM leads inside run r23's figures, but at +0.009 ns of setup,
because its third ECO round was rejected on a port reference that moved
between the ECO's sessions (runs/r30.rst). Commit 6505ae2 lets the ECO
read the constraints after the extraction. Run r31 builds that commit
from a clean checkout in one command.

How r31 ran
-----------

``make signoff THREADS=12`` ran from a clean clone of commit 6505ae2,
with build/ a link to an empty folder under /var/cache, from 01:37 to
03:17. Every stage ran, since flow/scripts/open.tcl, which every stage
reads, changed. The databases to detailed routing have the md5 sums of
run r30 (6_cts.odb and 7_1_groute.odb also those of trial t6), so the
change reached the ECO rounds only. Stage ends, from the databases'
times:

.. code-block:: text

   stage                       end       minutes
   synthesis to placement      01:43        7
   clock tree                  01:46        2
   global routing              01:48        3
   detailed routing            02:08       19
   ECO round 1                 02:18       10   (kept: setup -0.171 to -0.081 ns, hold at fast 0.029 to 0.073 ns)
   ECO round 2                 02:25        7   (kept: -0.081 to +0.008 ns)
   ECO round 3                 02:31        6   (kept: +0.008 to +0.060 ns)
   final and GDS               02:31        0
   sign-off                    03:06       35   (DRC 34)
   own checks, views, read-in  03:17       11

The first round buffered 53 weak drivers and made two antenna diodes, as
its log says. With the constraints read after the extraction, its
repair reached -0.081 ns against r30's -0.141 ns. The third round's
useful-skew step:

.. code-block:: text

   eco: skew: u_power/im_high_low[15]$_DFF_P_: eco_skew_021184 kept as buffer 1 (end 0.008 to 0.108, launch 3.08 to 2.972, hold_fast 0.188 to 0.142, hold_slow 0.525 to 0.414)
   eco: skew: u_power/im_high_low[14]$_DFF_P_: eco_skew_121185 kept as buffer 1 (end 0.013 to 0.114, launch 2.792 to 2.684, hold_fast 0.175 to 0.129, hold_slow 0.504 to 0.392)
   eco: skew: u_power/pwr_value[19]$_DFF_P_: eco_skew_221186 kept as buffer 1 (end 0.047 to 0.144, launch 6.172 to 6.064, hold_fast 0.172 to 0.128, hold_slow 0.505 to 0.397)
   eco: 3 capture clocks delayed
   eco: setup worst slack at slow after the delays, estimated: 0.059 ns

Its extraction read +0.060 ns, at ``u_accum/g_bank[3].u_bank/bypass1[5]``,
which was over the round's setup margin and got no buffer, and
``m_axis_tready`` to ``u_readout/rep_full`` read +0.10 ns.

Sign-off
--------

.. code-block:: text

   PASS  slack        42 of 42 items passed, 108 s
   PASS  clocks       10 of 10 items passed, 176 s
   PASS  ir           2 of 2 items passed, 392 s
   PASS  lvs          12 of 12 items passed, 603 s
   PASS  drc          3 of 3 items passed, 2040 s
   figures: ... wire_length_um=3.6111e+06 power_mw=79.855 period_ns=7.27 setup_slack_ns=0.05988 hold_slack_ns=0.073329 ...
   SIGNOFF PASS havre_esp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lines above are a selection; every one of the 29 checks passed.
Setup's worst path is ``u_accum/g_bank[3].u_bank/select2[2]`` to
``bypass1[5]`` (+0.060 ns), hold's ``u_fft/test_data[15]`` to stage 1's
SRAM data input at fast (+0.073 ns). Static drop is 0.07% (0.79 mV) on
VSS and 0.055% (0.66 mV) on VDD at the workload's 79.86 mW. The rtl
check proves all but 16 of 22,528 compare points, which rest on 64
random runs of 20,000 cycles, as in r29. The 16 figures went to
runs/signoff.csv.

Own checks and views
--------------------

.. code-block:: text

   scan_shift_sim: PASSED: 8 chains of 837 to 838 flip-flops shift unchanged (88 s)
   four_state_sim: PASSED: no control output unknown after the reset (1 s)
   clock_report: slow  registers insertion min 1.558 mean 1.722 max 2.026 ns, skew 0.468 ns
   clock_report: slow  SRAMs     insertion min 1.314 mean 1.411 max 1.513 ns, lead on the register mean 0.209 to 0.408 ns
   clock_report: FAIL register skew 0.468 ns over 0.300 ns
   clock_report: FAIL register insertion delay 2.026 ns over 2.000 ns
   clock_report: fast  registers insertion min 0.709 mean 0.800 max 0.982 ns, skew 0.273 ns
   clock_report: fast  SRAMs     insertion min 0.614 mean 0.644 max 0.693 ns, lead on the register mean 0.107 to 0.187 ns
   clock_report: FAIL register skew 0.273 ns over 0.170 ns
   reset_ports: m_axis_tvalid  max  arrival   4.492 ns  required   5.248 ns  slack   0.756 ns   (slow, the worst setup)
   reset_ports: s_axis_tready  min  arrival   1.080 ns  required   0.789 ns  slack   0.290 ns   (fast, the worst hold)
   reset_ports: PASSED (both corners)
   check_tm2: PASSED
   utilization: FAIL floorplan utilization 53.37% outside 51.0% to 53.0%
   handoff_check: PASSED (14 of 14; every model figure within 0.9 ps of flat timing)

``make signoff`` therefore ended with exit status 2: the sign-off run
passed, and ``make own-checks`` failed on the clock report and
utilization, which ``signoff/pending`` lists. The views and their
read-in check are in the hand-off record, section "Views of r31".

A probe read every register clock pin at slow on the sign-off
extraction and grouped the pins by their leaf net's source. The latest
pins (2.026 ns) are ``u_readout/packer_beat`` registers on the free-tree
leaf net ``clknet_leaf_333_clk_core_regs``; the earliest (1.558 ns) are
stage 2 delay-line registers on ``clknet_leaf_48_u_fft/stage[2].stage_clk``.
The 3,038 registers on the free tree's own clock nets (named after
``clk_core_regs``) span 1.608 to 2.026 ns, and the 706 registers below
the leaf buffers that the stage adds for stray registers
(``clknet_stray_*``) 1.574 to 1.916 ns. The gated branches' means lie between 0.110 ns before
the register mean (stage 1 twiddle product) and 0.099 ns after it
(stage 5 twiddle output); ``u_fft/last_clk`` reads +0.068 ns (r29
+0.221 ns) and stage 2 -0.080 ns (r29 -0.166 ns). The three registers
behind skew buffers read 1.933 to 1.963 ns.

Against r28 and the figures asked for
-------------------------------------

.. code-block:: text

   figure                                   r23       r28       r29       r30       r31
   register skew, slow (ns)                 0.629     0.689     0.774     0.469     0.468
   register skew, fast (ns)                 0.338     0.396     0.357     0.274     0.273
   insertion, slow (ns)                     2.134     2.188     2.250     2.026     2.026
   least SRAM lead, slow (ns)               0.156     0.098     0.242     0.207     0.209
   least SRAM lead, fast (ns)               0.051     0.038     0.123     0.106     0.107
   setup at slow, sign-off (ns)             +0.078    +0.055    +0.030    +0.009    +0.060
   hold at fast, sign-off (ns)              +0.098    +0.053    +0.067    +0.075    +0.073
   reset-ports setup at slow (ns)           -         0.766     0.777     0.753     0.756
   reset-ports hold at fast (ns)            -         0.300     0.284     0.285     0.290
   static drop, VSS (mV)                    -         0.98      0.93      0.79      0.79
   utilization at the freeze outline        53.38%    53.37%    53.37%    53.37%    53.37%
   hand-off agreement (ps)                  -         -         0.9       1.0       0.9

Against r28, r31 improves the clock report's skew and insertion, the
SRAM leads, setup, hold and static drop, with DRC, LVS, antennas and the
hand-off check passing as before. The two reset-ports figures are
0.010 ns under r28's; the README lists them as an open item.

Not run
-------

The release bars (``--release``) were not applied. No repair was made
for the two reset-ports figures.
