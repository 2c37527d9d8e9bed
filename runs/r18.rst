Run r18: the gathered stage 5 twiddle, routed and signed off
=============================================================

This run takes run r17's placement (the stage 5 twiddle gathered south of
the island row, a 30% capacitance margin at global routing) through
detailed routing and sign-off. ``make signoff`` ran from a clean clone of
commit f5ddb17, with build/ a link to an empty folder under /var/cache,
12 threads, and up to two ECO trials of 3 threads beside it. The RTL is
the frozen RTL of commit 6ee200e; the flow differs from run r16's only
in the placement gather and the global-routing margins of commit
cbb0068.

What ran
--------

``make signoff`` rebuilt every stage from synthesis to GDS, the ECO stage
included, in 1 hour 57 minutes, and then ran the sign-off, the own
checks and the hand-off views in one command:

.. code-block:: text

   stage                     ended     figures (flow estimate)
   synthesis                 21:14
   floorplan, grid, scan     21:15
   placement                 21:26     2464 twiddle cells moved south; after detailed placement -0.05 ns
   clock tree                21:30     register arrivals 1.843 to 2.445 ns at slow; after repair -0.20 / -0.45, hold +0.10 ns
   global routing            21:37     first route -4.67 / -101.92 ns, after repair -0.67 / -2.61 ns, hold +0.10 ns, no overflow
   detailed routing          22:33     0 violations after two antenna rounds, 3.72 m of wire; -0.66 ns on global routing parasitics
   ECO                       23:09     rejected: -0.425 -> -0.507 ns on its own extraction; input passed on
   final, GDS                23:09

(worst setup slack / TNS at slow unless named; the chain started at 21:12)

The first global route and the figures after its repair equal run
r17b's, which ran the same stages on 3 threads. Detailed routing took
56 minutes against r16's 97, on 5% less wire (3.72 m against 3.91 m).

Sign-off
--------

The sign-off run (``signoff run --record``) read the final database,
which is the routed database since the ECO was rejected:

.. code-block:: text

   PASS  bench        11 of 11 items passed, 26 s
   FAIL  electrical   19 of 20 items passed, 231 s
           fail pending/*: nothing fails under the pending row havre_esp:electrical: remove the row
   OPEN  slack        41 of 42 items passed, 235 s
           fail setup/func/slow_1p08V_125C: -0.42529 ns (at least 0), u_accum/g_bank[1].u_bank/valid2$_DFF_PN0_/Q
           to u_parser/answer_hold[6]$_DFF_P_/D; 23 of 13779 endpoints miss, by 4.202 ns in all
   FAIL  clocks       10 of 11 items passed, 365 s
           fail pending/*: nothing fails under the pending row havre_esp:clocks: remove the row
   PASS  rtl          7 of 7 items passed, 1182 s
   PASS  lvs          12 of 12 items passed, 1289 s
   PASS  drc          3 of 3 items passed, 4595 s
   SIGNOFF FAIL havre_esp (not signed off): 26 passed; failed: clocks, electrical; open: slack;
   not applicable: frozen, rebuilt, levels, faults, record

Electrical and clocks failed only because ``signoff/pending`` still held
their rows from run r16: every limit item of both passed. No pin is over
the slew, capacitance or fanout limit (r16: 6 capacitance pins), the
worst register clock slew is 80 ps at the typical corner (r16: 161 ps),
and the port registers sit within 0.457 ns of the mean clock arrival at
slow (limit 0.5; r16: 0.255). The two rows were then taken out, and
``signoff run --only electrical,clocks,slack`` on the same build, in a
folder of its own, read:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 163 s
   OPEN  slack        41 of 42 items passed, 163 s
   PASS  clocks       10 of 10 items passed, 281 s
   SIGNOFF PARTIAL havre_esp (not signed off): 2 passed; open: slack; not run: lock, design, ...

Setup at slow is the one open check. Its 23 failing endpoints, as the
ECO stage's extraction lists the worst 20 of them:

.. code-block:: text

   class                                             endpoints  worst (ns)
   u_parser/answer_hold (bank answers)                       3       -0.43
   u_power/im_high_low                                       2       -0.38
   u_fft/stage[3].u_butterfly/out_im                         4       -0.36
   u_accum/g_bank[2].u_bank select0, port_a_enable           4       -0.32
   u_accum/g_bank[1].u_bank select0, port_a_enable           3       -0.12
   u_fft/stage[1].rotation.u_twiddle/shared_part             2       -0.14
   u_readout/reply_places, rep_full (m_axis_tready)          2       -0.09

No endpoint of the stage 5 twiddle misses (r16: 47 of 62). Hold passes in
both modes at every corner, worst +0.039 ns at fast on an SRAM data
input. The other figures against release 1.0:

.. code-block:: text

   figure                              r16 (release 1.0)   r18
   setup WNS / TNS at slow (ns)        -1.003 / -16.85     -0.425 / -4.20
   failing setup endpoints             62                  23
   hold at fast (ns)                   +0.070              +0.039
   capacitance pins over the limit     6                   0
   worst register clock slew, typ      161 ps              80 ps
   port register skew at slow          0.255 ns            0.457 ns
   wire length                         3.91 m              3.72 m
   power, workload, typ                83.83 mW            81.75 mW
   static IR drop, VSS                 0.055%              0.059%
   DRC (no marker)                     73 min              77 min

The figures went to runs/signoff.csv.

The worst slack improved from -0.67 ns after repair at global routing
to -0.43 ns extracted. In r16 it fell from -0.41 to -1.00 ns, as the
split twiddle's nets were routed round the island.

ECO stage
---------

The ECO repaired on its own extraction, which read the routed database
exactly as sign-off did (-0.425 ns). It added 89 cells and resized 21,
and rerouted 1,782 nets: its 245 changed nets and 1,537 with off-grid
pin access, whose wires the router cannot read back. Its trial read
-0.507 ns (TNS -4.4 to -7.0 ns), so the stage kept its input:

.. code-block:: text

   figure                                   before      after
   setup worst slack, slow (ns)             -0.425     -0.507
   setup TNS, slow (ns)                       -4.4       -7.0
   hold worst slack, fast (ns)               0.039      0.055
   pins over the capacitance limit               0          0
   pins over the fanout limit                   28          2
   ECO rejected: setup worst slack, slow (ns), setup TNS, slow (ns)

The trial's new misses were recovery checks on the bank 0 and sweep
registers (-0.03 ns) behind buffers that its fanout repair put on the
reset net, and the bank 1 select registers, whose paths start at the
SRAM outputs and run over rerouted SRAM nets (-0.12 to -0.51 ns). The
stage counts fanout with OpenSTA against the Liberty limit of 8, and its
count is not sign-off's: 22 loads against sign-off's 4 on
``u_parser/wire18229``, whose fanout items all pass.

Five trials of the stage's repair ran beside the sign-off, on 3 to 5
threads, each from a copy of r18's routed database (r18e from r16's)
with the stage otherwise as committed:

.. code-block:: text

   trial  change to the stage                                   setup WNS / TNS after (ns)  verdict
   r18a   no repair at all; only the 1,540 off-grid nets rerouted    -0.426 / -4.5        rejected
   r18b   setup repair by sizing only (fanout repair kept)           -0.591 / -5.8        rejected
   r18c   no fanout repair; stock setup moves                        crashed              -
   r18d   no fanout repair; setup repair by sizing only              crashed              -
   r18e   as r18b, on r16's routed database                          -7.717 / -130.5      rejected

Trial r18a shows that dropping and routing again the nets with off-grid
access costs nothing (-0.425 to -0.426 ns): the loss comes from the
repairs. In r18b, sizing alone read -0.073 ns on the extracted wires
before routing, and the routed trial still lost the bank 1 select paths
(-0.59 ns) and gained the same recovery misses, which points at the
fanout repair that both r18 and r18b ran first. On r16's split twiddle
(r18e) the resized cells' nets came back far longer once routed again.

Trials r18c and r18d, without the fanout repair, stopped at the first
move of setup repair with a segmentation fault inside the global
router's record of changed nets:

.. code-block:: text

   2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
   3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
   4# odb::dbInst::swapMaster(odb::dbMaster*)
   6# rsz::SizeUpMove::doMove(sta::Path const*, float)

A first pair of the same trials stopped in the same place from a pin
swap. With the repair of slew, capacitance and fanout run first, as the
committed stage does, no trial crashed. An SDC fanout limit on the
design (``set_max_fanout 100``) left the 28 fanout violators that the
stage counts unchanged, since the Liberty limit of 8 still applies, so
the fanout repair cannot be switched off that way. The stage was
therefore left as it is, and these trials are the starting point of the
next ECO work.

Own checks and views
--------------------

``make own-checks`` on the same layout:

.. code-block:: text

   scan_shift_sim: PASSED: 8 chains of 837 to 838 flip-flops shift unchanged (173 s)
   four_state_sim: PASSED: no control output unknown after the reset (2 s)
   clock_report: slow  registers insertion min 1.805 mean 2.130 max 2.610 ns, skew 0.805 ns
   clock_report: slow  SRAMs     insertion min 1.796 mean 1.878 max 2.056 ns, lead on the register mean 0.073 to 0.334 ns
   clock_report: fast  registers insertion min 0.784 mean 0.929 max 1.153 ns, skew 0.369 ns
   clock_report: FAILED (skew 0.805 over 0.300 ns, insertion 2.610 over 2.000 ns, bank 0's SRAM lead 0.073 under 0.100 ns;
                 at fast skew 0.369 over 0.170 ns and bank 0's lead 0.008 under 0.050 ns)
   check_tm2: PASSED
   utilization: FAIL floorplan utilization 53.38% outside 51.0% to 53.0%

The skew is in the tree's free part, not between gated branches. On the
final database with sign-off's slow SPEF, the 3,520 registers with no
clock gate above them arrive between 1.796 and 2.610 ns, while the mean
arrival of each of the 22 gated branches lies between 1.93 and 2.49 ns.
The free registers' arrival follows the number of buffers above them:

.. code-block:: text

   buffers above the register   registers   mean arrival, slow (ns)
   10                                   2       1.818
   11                                  24       1.915
   12                               2,154       2.047
   13                               1,277       2.240
   14                                  63       2.502

The flow's steps after the tree builder add levels: the split of nets
over 8 loads and the repeaters on clock wires over 450 um. Which of them
makes the difference was not counted. The latest registers (2.61 ns)
stand near the output stream pins at x = 1,140 to 1,190 um, y = 150 to
215 um. This was read from the database and not yet tried as a fix.

``make handoff`` wrote the views and ``make handoff-check`` passed all
14 of its checks. The Liberty models against flat timing of the routed
netlist, model minus flat at the widest port:

.. code-block:: text

   corner ports                        figure  model ns   flat ns  widest ps
   slow   s_axis_tdata, tvalid, tlast  setup     -0.563    -0.563        0.1
   slow   m_axis_tready                setup      1.046     1.046        0.0
   slow   m_axis_tdata, tvalid, tlast  late       3.448     3.449       -0.9
   slow   m_axis_tdata, tvalid, tlast  early      2.750     2.489      321.5
   fast   s_axis_tdata, tvalid, tlast  hold       0.737     0.737        0.0
   fast   m_axis_tdata, tvalid, tlast  late       1.598     1.598       -0.8
   fast   m_axis_tdata, tvalid, tlast  early      1.236     1.118      148.9

The earliest clock-to-output is not judged, as in r16: the model puts it
later than flat timing, and the integration notes say so.

The pictures in doc/images (cells by unit, and the global routing
congestion map, mean 72.8% with no cell over 100%) were drawn from this
run's final DEF and congestion report.

Open after this run
-------------------

- Setup at slow, -0.43 ns at 23 endpoints in six unrelated classes.
- The ECO stage, which does not yet improve a layout (above).
- The clock report's skew, insertion and bank 0's SRAM lead.
- Utilization, 53.38% against 52% after the RTL changes since freeze.
- Not run: the release bars (``--release``), which fail every open item.
