Run r32: sign-off with the banks of each island one row apart
==============================================================

Up to run r31 the two banks of each island abutted, the upper one
mirrored onto the lower. The kit's dual-port SRAM draws NWell on its
outline and Metal2 0.03 um inside it, so the seam at y = 567.89 um broke
the kit's rules NW.b (0.62 um) and M2.b (0.21 um) in the final GDS.
Sign-off's DRC passed it, since it takes the kit's SRAMs as black boxes
and does not check inside them. Commit ba08e05 stands the banks 3.78 um
(one row) apart, commit 4b2a902 adds the own macro-edge DRC and lets
sign-off run the kit's extra rules as well as its main ones. Run r32
builds commit 4b2a902 from a clean checkout in one command.

Floorplan
---------

The floorplan stage now stops on two macros less than 3.78 um apart, and
centres each island with the gap counted in its height. The upper banks
keep their place, and the lower ones move down one row:

.. code-block:: text

   floorplan: bank islands from y 427.14 to 704.86 um, north row from 1126.44 um
   macros: u_accum/g_bank\[0\].u_bank/u_macro/u_macro       RM_IHPSG13_2P_256x32_c2_bm_bist at (694.56, 427.14) R0
   macros: u_accum/g_bank\[1\].u_bank/u_macro/u_macro       RM_IHPSG13_2P_256x32_c2_bm_bist at (694.56, 567.89) MX
   macros: u_accum/g_bank\[2\].u_bank/u_macro/u_macro       RM_IHPSG13_2P_256x32_c2_bm_bist at (1477.44, 427.14) R0
   macros: u_accum/g_bank\[3\].u_bank/u_macro/u_macro       RM_IHPSG13_2P_256x32_c2_bm_bist at (1477.44, 567.89) MX
   macros: 8 macros, 0 problems

The gap lies inside the keep-outs of both banks, so it holds no row and no
cell. The kit's DRC runner (main and extra rules, deep mode) ran on
small layouts of the dual-port SRAM from the kit's GDS: one bank alone
passed; two banks abutting, R0 under MX, broke NW.b, M2.b and M2.c1; two
banks 3.78 um apart broke only M2.c1, with 4 markers in the row decoder.
A mirrored bank alone passed, and the pair 3.78 um apart passed in flat
mode. The M2.c1 markers thus appear only in deep mode with both
orientations present; the macro-edge DRC runs flat.

How r32 ran
-----------

``make signoff THREADS=12`` ran from a clean clone of commit 4b2a902,
with build/ a link to an empty folder under /var/cache, from 16:15 to
18:41 (2 hours 26 minutes). Beside it the machine ran the sign-off, the
own checks and the views of an earlier build of the same stages in the
working checkout, and a CI run, so the stage times below are longer than
r31's. Every database came out with the same md5 sum as that earlier
build's (5_place.odb e40b5ae6…, 7_route.odb 673f9f97…, 8_final.odb
6b8261f4…). Stage ends, from the databases' times:

.. code-block:: text

   stage                       end       minutes
   synthesis to placement      16:29       14
   clock tree                  16:32        3
   global routing              16:36        4
   detailed routing            17:11       35
   ECO round 1                 17:22       12   (kept: setup -0.251 to -0.024 ns, hold at fast 0.080 to 0.077 ns)
   ECO round 2                 17:29        6   (kept: -0.024 to -0.023 ns)
   ECO round 3                 17:35        6   (kept: -0.023 to +0.080 ns)
   final and GDS               17:35        0
   sign-off                    18:13       37   (DRC 37)
   own checks, views, read-in  18:41       28   (macro-edge DRC 25)

The first round buffered 45 weak drivers, added 75 cells, resized 5 and
made one antenna diode; its repair estimate read -0.038 ns and its
extraction -0.024 ns. The second round buffered one driver and changed
8 nets for 0.001 ns. The third round's useful-skew step:

.. code-block:: text

   eco: skew: u_accum/g_bank[2].u_bank/select0[1]$_DFF_P_: eco_skew_021485 kept as buffer 1 (end -0.023 to 0.081, launch 6.311 to 6.199, hold_fast 0.175 to 0.13, hold_slow 0.528 to 0.414)
   eco: skew: u_accum/g_bank[3].u_bank/bypass1[30]$_DFF_P_: eco_skew_121486 kept as buffer 1 (end 0.046 to 0.141, launch 2.183 to 2.08, hold_fast 0.181 to 0.136, hold_slow 0.523 to 0.41)
   eco: 2 capture clocks delayed
   eco: setup worst slack at slow after the delays, estimated: 0.076 ns

Sign-off
--------

.. code-block:: text

   PASS  slack        42 of 42 items passed, 116 s
   PASS  clocks       10 of 10 items passed, 197 s
   PASS  ir           2 of 2 items passed, 470 s
   PASS  lvs          12 of 12 items passed, 659 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 2228 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   figures: ... wire_length_um=3.6557e+06 power_mw=80.358 period_ns=7.27 setup_slack_ns=0.079994 hold_slack_ns=0.077022 ...
   SIGNOFF PASS havre_esp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lines above are a selection; every one of the 28 checks passed. The
lock was not applicable because the clone had no specification lock
beside it. The sign-off run in the working checkout, on databases with
the same md5 sums and without ``--record``, passed 30 checks, the lock
and the record among them, with the same figures; its DRC, with the
extra rules, ran 862 KLayout rules and took 45 minutes on the loaded
machine. Setup's worst path is ``u_accum/look_pending`` to
``u_accum/g_bank[2].u_bank/select0[3]`` (+0.080 ns), hold's
``u_fft/stage[5].u_butterfly/out_im[9]`` to the stage 5 twiddle's
``staged_im[9]`` at fast (+0.077 ns). Static drop is 0.064% (0.77 mV) on
VSS and on VDD at the workload's 80.36 mW. The 16 recorded figures went
to runs/signoff.csv.

Own checks and views
--------------------

.. code-block:: text

   scan_shift_sim: PASSED: 8 chains of 837 to 838 flip-flops shift unchanged (96 s)
   four_state_sim: PASSED: no control output unknown after the reset (2 s)
   clock_report: slow  registers insertion min 1.471 mean 1.714 max 2.027 ns, skew 0.556 ns
   clock_report: slow  SRAMs     insertion min 1.371 mean 1.439 max 1.612 ns, lead on the register mean 0.102 to 0.343 ns
   clock_report: FAIL register skew 0.556 ns over 0.300 ns
   clock_report: FAIL register insertion delay 2.027 ns over 2.000 ns
   clock_report: fast  registers insertion min 0.642 mean 0.773 max 0.941 ns, skew 0.299 ns
   clock_report: fast  SRAMs     insertion min 0.610 mean 0.648 max 0.713 ns, lead on the register mean 0.060 to 0.163 ns
   clock_report: FAIL register skew 0.299 ns over 0.170 ns
   reset_ports: m_axis_tvalid  max  arrival   4.583 ns  required   5.161 ns  slack   0.577 ns   (slow, the worst setup)
   reset_ports: s_axis_tready  min  arrival   1.004 ns  required   0.685 ns  slack   0.319 ns   (fast, the worst hold)
   reset_ports: PASSED (both corners)
   check_tm2: PASSED
   check_macro_drc: FAIL metal1_pin_Offgrid: 72 markers, at (2247.289, 1179.540); (2247.289, 1178.940); (2247.311, 1178.940) and more
   check_macro_drc: FAILED: 72 markers of 1 rules along the macro edges
   utilization: FAIL floorplan utilization 53.37% outside 51.0% to 53.0%
   utilization: ok   placed utilization 58.90%, within 52.0% to 65.0%
   own-checks: FAILED: clock-report macro-drc utilization
   handoff_check: PASSED (14 of 14; every model figure within 1.1 ps of flat timing)

``make signoff`` therefore ended with exit status 2: the sign-off run
passed, and ``make own-checks`` failed on the clock report and
utilization, which ``signoff/pending`` lists, and on the macro-edge DRC
of commit 4b2a902. That version judged every marker away from the cut
line, and its 72 metal1_pin_Offgrid markers lie inside the kit's
single-port SRAMs, whose GDS carries Metal1 pin shapes 1 nm off the 5 nm
grid. Commit 6f40812 makes the check cut the same bands around each
master and orientation alone and list the markers that a lone macro
makes in the same place. That version ran on r32's final GDS after
``make signoff`` ended, from 18:32 to 19:00 (``scripts/check_macro_drc.py
build/havre_esp/final.gds --threads 4``, its work folder in the clone's
build):

.. code-block:: text

   check_macro_drc: cut 32 bands of 30 um, 0.344 mm2
   check_macro_drc: the kit's runner finished 38 parts of its main and extra rules in .../run: 70602 markers
   check_macro_drc: the kit's runner finished 38 parts of its main and extra rules in .../run_alone: 22642 markers
   check_macro_drc: note 72 metal1_pin_Offgrid markers that the kit's macro makes alone, not judged
   check_macro_drc: ok   no marker of the kit's main and extra rules along 8 macro outlines
   check_macro_drc: PASSED

The other 70,530 markers lie within 2 um of the cut line and are listed
by rule. The own-check record, section "Macro-edge DRC", gives the same
check on a copy of this GDS with the banks abutting, where it fails with
NW.b and M2.b along y = 567.89 um. The views and their read-in check are
in the hand-off record, section "Views of r32"; they are the same, figure
for figure, as those written in the working checkout.

Against r31
-----------

.. code-block:: text

   figure                                   r23       r31       r32
   register skew, slow (ns)                 0.629     0.468     0.556
   register skew, fast (ns)                 0.338     0.273     0.299
   insertion, slow (ns)                     2.134     2.026     2.027
   least SRAM lead, slow (ns)               0.156     0.209     0.102
   least SRAM lead, fast (ns)               0.051     0.107     0.060
   setup at slow, sign-off (ns)             +0.078    +0.060    +0.080
   hold at fast, sign-off (ns)              +0.098    +0.073    +0.077
   reset-ports setup at slow (ns)           -         0.756     0.577
   reset-ports hold at fast (ns)            -         0.290     0.319
   static drop, worst rail (mV)             -         0.79      0.77
   power (mW)                               80.19     79.86     80.36
   wire (m)                                 3.70      3.61      3.66
   placed cells                             -         69,486    69,818
   antenna diodes in the routed netlist     -         525       589
   hand-off agreement (ps)                  1.0       0.9       1.1

Moving the lower banks down one row changed placement from the start
(6_cts.odb differs from r31's: 934529cb… against bf21327b…), so every later figure moved. Against
r31, setup, hold, static drop and the reset-ports hold margin are
better; the clock report's skew, the SRAM leads and the reset-ports
setup margin are worse but inside the own budgets for the leads and the
1.5 ns budget of ``rst_n``, and inside r23's figures for the skew. The
arrivals of r32 were not probed further.

Not run
-------

The release bars (``--release``) were not applied. No chip-level DRC
across the block's edge was run.
