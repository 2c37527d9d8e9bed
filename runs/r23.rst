Run r23: weak drivers buffered in two ECO rounds
================================================

Run r22 missed setup at slow by 0.18 ns at 13 endpoints. Each of its
worst paths had one stage where a cell of drive strength one drove a
long net at 1.0 to 1.7 ns, and the ECO's setup repair, which estimates
the nets that it changes from placement, left those stages alone. This
run adds a step to the ECO that buffers such drivers on the extracted
wires, and a second ECO round, and takes the layout through sign-off
with one ``make signoff`` from a clean clone.

How it ran
----------

``make signoff`` first ran from a clean clone of commit 79f9ab0, with
build/ a link to an empty folder under /var/cache, on 12 threads. Every
database up to the routed one came out byte for byte the same as run
r21's (7_route.odb md5 4bee8b5a), and that run (r23p in the runs table)
was stopped in its ECO, which would have repeated run r22. The three trials below ran on copies
of its routed database.

``make signoff`` then ran again in the same clone at commit 71e34e0.
Its first step empties the flow's folder, so every stage from synthesis
was rebuilt. While detailed routing ran, the clone was brought to commit
2b5308d, which changes only the ECO scripts that no earlier stage
reads. The ECO rounds, the final stage, the GDS, the sign-off run with
``--record``, the own checks and the views then ran at 2b5308d.

.. code-block:: text

   stage                       end       minutes
   synthesis to placement      09:19:52    11
   clock tree                  09:23:26     4
   global routing              09:28:51     5
   detailed routing            10:06:50    38
   ECO round 1                 10:22:01    15
   ECO round 2                 10:31:52    10
   final and GDS               10:32:24     1

Every stage up to detailed routing again matched run r21 byte for
byte.

Cause
-----

The drivers that r22's paths ran through (``u_readout/_3308_``, a
nand3_1 at 118 fF; ``u_accum/_3544_``, an a22oi_1 at 1.81 ns of slew;
``u_accum/_3855_``, a nand4_1) have no larger size in the kit, so
setup repair could only buffer their nets, and it judges a buffer on a
changed net from placement. Its estimate after repair read -0.134 ns in
r22 against -0.153 ns extracted.

Trials
------

Each trial ran the ECO stage once on the routed database.

.. code-block:: text

   trial      commit / choice of drivers                              buffered  setup WNS / TNS at slow (ns)
   1 (r23a)   draft of de76ab2: after repair, one path an endpoint,       30    -0.156 / -0.3
              stage delay over 0.6 ns by arrival difference
   2 (r23b)   as 1, ten paths an endpoint, over 0.5 ns                    67    -0.163 / -0.4
   3 (r23c)   de76ab2 and 71e34e0: before repair, as 2                    77    -0.244 / -0.6
   run    2b5308d: before repair, ten paths an endpoint,             58 + 8    -0.092 / -0.1 (round 1)
          output slew over 0.6 ns                                             +0.078 /  0.0 (round 2)

Trials 1 and 2 ran drafts that were not committed as such; the table
gives what each changed against the committed code. Trial 1 ran on 3
threads, trial 2 on 12 and trial 3 on 3, and each kept its changes, with
hold at fast +0.091 to +0.092 ns.

- Trial 1 left a new worst path through an a221oi_1
  (``u_accum/_3430_``, 1.04 ns into 54 fF). The endpoint's worst path
  had moved to another of its branches once rerouted, so trial 2 read
  ten paths an endpoint.
- Trial 2 left ``u_fft/stage[3].u_butterfly/_1624_``, a nand3_1 driving
  a flip-flop's D over 76 fF (0.96 ns). Before the ECO it was chosen,
  but setup repair had estimated its net again from placement, which
  hid the stage. Trial 3 therefore chose the drivers on the extracted
  wires, before repair, and kept repair from removing the buffers.
- Trial 3 was worse. Its choice by the difference of worst arrivals
  across a cell also counts a later input, so it buffered an xor2_1
  that drove 13 fF (``u_power/_3242_``), and that path lost 0.31 ns.
  Commit 2b5308d chooses by the cell's output slew instead.

With the slew as the test the first round chose 58 drivers on the
routed database, and the second round 8 more, on the first round's
extraction. The first round's 58 are 13 nand3_1, 10 a22oi_1, 6 a221oi_1,
3 nand4_1 and 3 nor4_1 cells, 6 flip-flops of drive strength one, and
17 other gates and buffers. They include every driver named above and
both stage 3 butterfly drivers.

ECO rounds
----------

.. code-block:: text

   figure                                   before   round 1   round 2
   setup worst slack, slow (ns)             -0.665    -0.092     0.078
   setup TNS, slow (ns)                       -4.8      -0.1       0.0
   hold worst slack, fast (ns)               0.003     0.092     0.098
   pins over the slew limit                      2         0         0
   pins over the capacitance limit               0         0         0
   pins over the fanout limit                    0         0         0
   nets without a wire                           0         0         0
   cells added                                             112        11
   cells resized                                             4         5
   nets changed                                            237        44
   nets rerouted                                          1772      1583
   antenna diodes added                                      5         0
   routing violations                                        0         0

Both rounds were kept. The first round's table is from its stage log:
commit 2b5308d let the second round's report name reach the first round,
whose reports the second then replaced. Commit 00e9a68 keeps the name to
its own target and changes no stage's inputs.

After round 2 the ECO's worst path runs from the stage 6 butterfly
output into ``u_power`` (+0.078 ns), with a launch clock 0.175 ns later
than its capture clock.

Sign-off
--------

The sign-off step of ``make signoff`` found setup met, and failed the
slack check only on its pending row:

.. code-block:: text

   FAIL  slack        42 of 43 items passed, 138 s
           fail pending/*: nothing fails under the pending row havre_esp:slack: remove the row

That step was stopped. Commit 4209028 removes the row, and the sign-off
run with ``--record`` was repeated from a checkout of that commit, with
build/ linked to the clone's build folder and the lock of limits beside
it, on the same databases:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  parasitics   3 of 3 items passed, 144 s
   PASS  electrical   19 of 19 items passed, 145 s
   PASS  slack        42 of 42 items passed, 149 s
   PASS  clocks       10 of 10 items passed, 234 s
   PASS  gatesim      16 of 16 items passed, 273 s
   PASS  routing      6 of 6 items passed, 525 s
   PASS  rtl          7 of 7 items passed, 776 s
   PASS  lvs          12 of 12 items passed, 854 s
   PASS  drc          3 of 3 items passed, 2718 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS havre_esp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup at slow reads +0.078 ns, hold at fast +0.098 ns, workload power
80.19 mW and the wire 3.70 m. The 16 figures went to runs/signoff.csv.
The release bars (``--release``) were not applied; with the own checks
below open in signoff/pending they would fail.

Own checks
----------

The clock report on the final database with the sign-off run's
extracted parasitics:

.. code-block:: text

   clock_report: slow  registers insertion min 1.505 mean 1.656 max 2.134 ns, skew 0.629 ns
   clock_report: slow  SRAMs     insertion min 1.273 mean 1.445 max 1.500 ns, lead on the register mean 0.156 to 0.383 ns
   clock_report: fast  registers insertion min 0.671 mean 0.754 max 1.010 ns, skew 0.338 ns
   clock_report: fast  SRAMs     insertion min 0.576 mean 0.656 max 0.703 ns, lead on the register mean 0.051 to 0.178 ns
   clock_report: FAIL register skew 0.629 ns over 0.300 ns
   clock_report: FAIL register insertion delay 2.134 ns over 2.000 ns
   clock_report: FAIL register skew 0.338 ns over 0.170 ns

The other own checks on the same layout:

.. code-block:: text

   scan_shift_sim: PASSED: 8 chains of 837 to 838 flip-flops shift unchanged (145 s)
   four_state_sim: PASSED: no control output unknown after the reset (1 s)
   check_tm2: PASSED
   utilization: FAIL floorplan utilization 53.38% outside 51.0% to 53.0%

``make handoff`` wrote the views, and ``make handoff-check`` passed all
14 of its checks, with the Liberty models within 1.0 ps of flat timing
on every judged figure.

Against run r22
---------------

.. code-block:: text

   figure                                   r22            r23
   setup WNS / TNS at slow (ns)             -0.179 / -1.07 +0.078 / 0
   failing setup endpoints                  13             0
   hold at fast (ns)                        +0.091         +0.098
   cells added by the ECO                   60             123
   workload power (mW)                      80.17          80.19
   register skew, slow / fast (ns)          0.636 / 0.342  0.629 / 0.338
   sign-off                                 OPEN (slack)   PASS

Repeat at the final commit (r24)
--------------------------------

``make signoff`` ran once more on 12 threads from a clean clone of commit
d844135, which holds every change above, with build/ a link to an empty
folder under /var/cache. Every database came out byte for byte the same
as in this run, the routed, ECO and final ones included (7_3_eco2.odb,
8_final.odb and final.def; the GDS differs only in its time stamps), and
both ECO rounds wrote their own reports.
Its sign-off step ended in SIGNOFF PASS with 28 checks, the lock of
limits being not applicable in a clone without it, and DRC took 43
minutes. Its own checks and views were run beside the sign-off on the
same build folder, and gave the same figures as above (clock report
skew 0.629 ns at slow, utilization 53.38%, scan, four-state, TopMetal2
and the read-in check passing); the recipe's own repeat of them was
stopped once the sign-off had ended.

Clock tree trial at global route (r23e)
---------------------------------------

The clock report of run r22 read 0.636 ns of register skew at slow, and
the tree stage's estimate 0.27 ns. Comparing each clock net's extracted
capacitance on r22's layout with its placement estimate on the tree
database found where the rest comes from:

- 16 of the 1,378 clock nets are routed at 1.6 to 2.9 times their
  estimate, all of them free-tree nets of levels 6 and 7
  (``clknet_5_19_0_clk_core_regs`` reads 0.21 pF estimated and 0.44 pF
  extracted, with 0.23 ns of wire delay against 0.04 ns). Their drivers
  stand just north of the accumulator bank stack (y = 720 to 780 um) and
  their loads south of it (y = 160 to 330 um). The SRAMs block Metal1 to
  Metal4, so the router goes round them while the estimate runs
  straight across.
- Of the 140 clock nets over 50 fF, the 28 whose every L-shaped route
  from driver to a load crosses an SRAM are extracted at 1.72 times the
  estimate, and the 112 others at 0.94 times.
- The 626 registers below those nets arrive at 1.716 to 2.137 ns, the
  other 6,072 at 1.502 to 1.885 ns. The late u_readout registers sit
  below ``clkbuf_7_77__f_clk_core_regs``, which the tree's balance step
  had made a buf_4 because its branch looked early at the tree stage.
- Global routing already shows the detour: 17 clock nets over 1.5 times
  the estimate and 0.603 ns of skew, so a fix can be judged there.

Commit 4e213a5 (branch clock-tree-srams, not merged) moves each free
tree buffer whose loads mostly stand beyond an SRAM to the middle of
those loads, from the leaves up, so that one parent net crosses instead.
The tree stage and global routing were run on run r21's placed database
on 3 threads, with OpenROAD called directly, since the stage's
congestion dump needs the GUI option that the Makefile passes. The
clock arrivals were read with a probe at the slow corner on the global
route's estimate, with the register pins that the clock report uses;
the clock report itself, the fast corner, detailed routing and sign-off
were not run.

.. code-block:: text

   global routing, slow, after repair      r21 tree               trial
   register arrivals min / mean / max      1.601 / 1.759 / 2.204  1.650 / 1.860 / 2.092
   register skew (ns)                      0.603                  0.442
   setup WNS / TNS (ns)                    -0.20 / -0.37          -0.16 / -0.61
   hold (ns)                               +0.10                  +0.10
   SRAM clock lead (ns)                    0.133 to 0.365         0.064 to 0.285

The detours were mostly gone (2 clock nets over 1.5 times the estimate),
but skew and insertion still miss 0.30 and 2.0 ns, TNS got worse and bank
0's SRAM lead fell under its 0.10 ns minimum. The tree stage's balance,
which only slows early siblings, now made ``clkbuf_1_0_0_clk_core_regs``
(the west half) a buf_8, and the west half arrives 0.12 ns late; that is
most of the remaining spread. A balance that can also speed up late
branches was not tried.

Open after this run
-------------------

- The clock report's skew (0.629 ns at slow against 0.30 ns, 0.338 ns
  at fast against 0.17 ns) and insertion (2.134 ns against 2.0 ns).
- Utilization, 53.38% against 52%.
- Review row L2.
- Not run: the release bars (``--release``), and the clock tree trial
  beyond global routing.
