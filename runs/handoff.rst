Hand-off views of r09 and their read-in check
==============================================

``make handoff`` wrote the hand-off views from the final database,
netlist and GDS of run ``r09``, copied into a build folder of their own
(``HANDOFF`` and ``FLOW_BUILD`` set to it, and the database and GDS taken
as they were with ``make -o``). ``make handoff-check`` then read every view
in fresh sessions. The views took 2 min 24 s with two steps at a time on
4 threads each, and the check took 4 min 7 s.

The database was fully routed (0 of 66,954 signal nets without wires), so
both SPEF files and both models come from OpenRCX extraction of the
routed wires. Each model has 75 clock-to-output arcs and 44 setup checks.

Read-in check
-------------

The check fails on any warning or error in a session, on a session that
does not reach its end, and on a missing view.

============================= ====== ===========================================================
Check                         Result Figure
============================= ====== ===========================================================
views present                 pass   10 of 10
func and shift SDC alone      pass   no ``source``, no absolute path (387 and 382 lines)
technology LEF and block LEF  pass   macro havre_esp, class BLOCK, 124 pins
pins                          pass   122 signal pins match the LEF, the netlist and both
                                     neighbor order tables of the integration notes
GDS                           pass   one top cell havre_esp, box 2270.400 x 1277.640 um equal
                                     to the LEF's SIZE, no TopMetal2 shape
slow and fast Liberty alone   pass   cell havre_esp in havre_esp_slow and havre_esp_fast
netlist, each corner and mode pass   67,082 instances linked against the kit and SRAM Liberty,
                                     each mode's SDC and each corner's SPEF read without a
                                     warning; every driver with a load annotated
slow model against flat       fail   46 of 102 judged figures over 20 ps
fast model against flat       fail   36 of 102 judged figures over 20 ps
============================= ====== ===========================================================

The SPEF leaves 505 drivers unannotated. The check looked up every one of
them, and each is an output without a load: the clock tree's dummy load
cells, unused SRAM data outputs and a few other outputs that drive nothing.
They have no wire, so the check counts only unannotated drivers that have a
load, and there were none.

Liberty models against flat timing
----------------------------------

For each corner the routed netlist with its SPEF and the block's 5%
derate (flat), and the model placed alone in a wrapper (model), were given
the same constraints: the clock on ``clk_core``, propagated, no
uncertainty, input and output delays of 0 against the clock port, ideal
input edges and the specification's output loads. Setup and hold at an
input are the period less the worst setup slack and the negated hold
slack, and the latest and earliest output are the period less the setup
slack and the hold slack. The setup at the inputs and the latest output
are judged within 20 ps, port by port. The model and flat columns give
the group's worst figure (the largest setup, hold and latest output, the
smallest earliest output). The difference is model less flat, at the port
where it is widest.

====== ============================ ====== ========= ========= ========= =================
Corner Ports                        Figure Model ns  Flat ns   Widest ps Port
====== ============================ ====== ========= ========= ========= =================
slow   s_axis_tdata, tvalid, tlast  setup  -0.468    -0.303    -172.6    s_axis_tdata[9]
slow   s_axis_tdata, tvalid, tlast  hold   1.234     1.366     -169.6    s_axis_tdata[9]
slow   m_axis_tready                setup  0.151     0.346     -194.8    m_axis_tready
slow   m_axis_tready                hold   1.270     1.403     -132.7    m_axis_tready
slow   s_axis_tready                late   2.669     2.756     -87.7     s_axis_tready
slow   s_axis_tready                early  2.644     2.477     167.6     s_axis_tready
slow   m_axis_tdata, tvalid, tlast  late   3.482     3.502     -26.1     m_axis_tdata[57]
slow   m_axis_tdata, tvalid, tlast  early  2.736     2.492     319.0     m_axis_tdata[55]
fast   s_axis_tdata, tvalid, tlast  setup  -0.342    -0.266    -79.6     s_axis_tdata[9]
fast   s_axis_tdata, tvalid, tlast  hold   0.640     0.703     -79.1     s_axis_tdata[9]
fast   m_axis_tready                setup  -0.096    -0.008    -87.9     m_axis_tready
fast   m_axis_tready                hold   0.676     0.738     -62.3     m_axis_tready
fast   s_axis_tready                late   1.257     1.301     -44.2     s_axis_tready
fast   s_axis_tready                early  1.245     1.169     76.6      s_axis_tready
fast   m_axis_tdata, tvalid, tlast  late   1.596     1.611     -17.3     m_axis_tdata[57]
fast   m_axis_tdata, tvalid, tlast  early  1.278     1.171     138.3     m_axis_tdata[13]
====== ============================ ====== ========= ========= ========= =================

The misses are every input's setup at both corners (35 each), 10
``m_axis`` outputs at slow (20.5 to 26.1 ps) and ``s_axis_tready`` at both
corners. This is a listed miss of the hand-off, and the integration notes
tell the chip to time the stream interfaces flat until it is mended.

The input setup and hold move by the same amount in the same direction,
which a data path error would not do. The shift is 134 to 195 ps at slow
and 63 to 88 ps at fast, close to 5% of the register insertion delays of
the clock report below (2.4 to 4.1 ns at slow, 1.1 to 2.4 ns at fast).
That points to the model's check arcs taking the capture clock's latency
without the derate that flat timing applies to it. The earliest
clock-to-output is later in the model by 7 to 13% of the flat figure,
more than the derate alone would give, and its cause was not found.
Neither cause was confirmed further, and no change to the way the model
is written was tried.

Clock on the extracted wires
----------------------------

The integration notes give the insertion delay from the project's clock
report, run on the final database of ``r09`` with the hand-off SPEF of each
corner (``CLOCK_SPEF``), one corner a session. On extracted wires the tree
is far worse than the report had shown on placement estimates:

.. code-block:: text

   clock_report: parasitics from build/h_handoff/havre_esp/views/havre_esp_slow.spef
   clock_report: slow  registers insertion min 2.420 mean 2.909 max 4.136 ns, skew 1.716 ns
   clock_report: slow  SRAMs     insertion min 2.174 mean 2.658 max 3.261 ns, lead on the register mean -0.352 to 0.735 ns
   clock_report: fast  registers insertion min 1.075 mean 1.348 max 2.431 ns, skew 1.356 ns

============== ===================== ==================
Corner         Placement estimate    Extracted wires
============== ===================== ==================
slow skew      0.495 ns              1.716 ns
slow mean      1.590 ns              2.909 ns
fast skew      0.220 ns              1.356 ns
fast mean      0.692 ns              1.348 ns
============== ===================== ==================

The clock report's entry in ``signoff/pending`` still quotes the
placement estimate.

Faulty inputs
-------------

The check was run once on a copy of the views with two faults: the LEF
with ``m_axis_tdata[5]`` renamed to ``m_axis_tdata_5``, and the func SDC
with a ``source constraints/havre_esp_ports.sdc`` line added at its top.
It failed as it should:

.. code-block:: text

   handoff_check: FAIL sdc func alone: 388 lines
   handoff_check:      sources a file
   handoff_check: FAIL pins: 122 pins, south order against doc/integration.rst
   handoff_check:      LEF signal pins and netlist ports differ: ['m_axis_tdata[5]', 'm_axis_tdata_5']
   handoff_check: FAIL model slow against flat: could not run
   handoff_check:      session model_slow: exit status 1; 3 warnings or errors, first: [WARNING ORD-2002] Liberty cell havre_esp pin m_axis_tdata_5 missing from LEF macro.; the session did not reach its end

The LEF session alone passed on the renamed pin, because OpenROAD reads an
abstract without a Liberty view and finds nothing to compare. The pin
check and the model session, which reads the LEF with the Liberty,
caught it. A netlist session read the faulty SDC without a warning, since
the sourced file exists in the checkout, so only the standalone check
catches that fault.

Not checked
-----------

- The neighbors' own LEF or netlists are not available, so the pin order
  is checked against the order tables of the integration notes only.
- The SPEF files come from a single typical extraction corner and are
  equal.
- Scan shift has no model, and the model comparison covers only the
  stream ports in functional mode.
- The GDS is checked for its top cell, box and TopMetal2 only. DRC, LVS
  and antennas across the block's edge at the chip are not covered.
- The views are those of ``r09``, which is not signed off.

Views of r12 and the model fix
------------------------------

On the routed database of run r12, the read-in passed every session and
the model comparison failed at both corners (99 figures over 20 ps at
slow, 84 at fast). Two faults were found by comparing the models' arcs
with flat timing of the same ports:

* write_timing_model leaves out every set_timing_derate. A model written
  with the derate set globally, on the library cells, on the instances
  or on the nets came out byte for byte the same, and the debug output of
  make_timing_model showed no derate on either the data or the clock
  path. Setup and hold were optimistic by 5% of the data delay and the
  capture latency (-151 ps at s_axis, -282 ps at m_axis_tready at slow).
* With the SDC's set_load in place, every clock-to-output table came out
  late by the driver's delay into that load (about 130 ps at slow for
  30 fF). On r09 this partly cancelled the missing derate.

flow/scripts/handoff.tcl now writes the model from an SDC copy without
set_load and the port delays as well as set_driving_cell. After
write_timing_model it times every port from an ideal edge with and
without the derates. It replaces the setup and hold values by the derated
figures once the underated ones equal what the tool wrote within 0.5 ps,
and scales the clock-to-output tables by each port's derated over
underated arrival. It stops if a table has no figure or if the count of
rewritten tables differs from the file's. The count check was seen to
stop a run on a wrong expected count.

Model minus flat on r12, widest port of each group (ps); figures marked
with * are judged against 20 ps:

====== ============================ ======== ====== =====
Corner Ports                        Figure   Before After
====== ============================ ======== ====== =====
slow   s_axis_tdata, tvalid, tlast  setup*   -150.8 0.1
slow   m_axis_tready                setup*   -282.1 -2.6
slow   s_axis_tready                late*    -112.5 0.0
slow   m_axis_tdata, tvalid, tlast  late*    -53.3  -6.7
slow   s_axis_tdata, tvalid, tlast  hold     -149.4 -0.1
slow   s_axis_tready, m_axis        early    292.8  356.6
fast   s_axis_tdata, tvalid, tlast  setup*   -67.9  -0.1
fast   m_axis_tready                setup*   -123.2 -0.6
fast   s_axis_tready                late*    -51.3  -0.2
fast   m_axis_tdata, tvalid, tlast  late*    -31.6  -6.6
fast   s_axis_tdata, tvalid, tlast  hold     -68.0  0.1
fast   s_axis_tready, m_axis        early    132.8  167.0
====== ============================ ======== ====== =====

With the fix, ``make handoff handoff-check`` on the r12 database passes
all 14 checks. The earliest clock-to-output is not judged and is still
150 to 357 ps late, because the model writes one arc from the latest
path. The clock tree path arcs of clk_core carry no derate, and the
clock-to-output tables are checked only at the constrained load. The
models carry the block's derate, so a chip that applies its own derate
to them counts it twice; the integration notes ask for 1.0 on the block.

Views of r15
------------

``make handoff handoff-check`` ran on the routed database of run r15 (the
detailed routing database through ``make final``, in a build folder of its
own, as r15 below describes). Every one of the 14 checks passed: the
views read alone, the LEF has 124 pins, the pin order matches both
neighbor tables, the GDS has one top cell with the LEF's size and no
TopMetal2 shape, the netlist links 70,121 instances with every loaded net
annotated in each corner and mode (522 outputs without a load have no
wire), and both models agree with flat timing within 20 ps on every
judged figure.

Model minus flat on r15, widest port of each group (ps); the earliest
clock-to-output is not judged:

====== ============================ ====== ========= ========= ========= =================
Corner Ports                        Figure Model ns  Flat ns   Widest ps Port
====== ============================ ====== ========= ========= ========= =================
slow   s_axis_tdata, tvalid, tlast  setup  -0.495    -0.495    -0.1      s_axis_tdata[22]
slow   s_axis_tdata, tvalid, tlast  hold   1.348     1.348     0.1       s_axis_tdata[19]
slow   m_axis_tready                setup  1.116     1.116     0.0       m_axis_tready
slow   m_axis_tready                hold   0.953     0.953     0.0       m_axis_tready
slow   s_axis_tready                late   2.670     2.671     -0.2      s_axis_tready
slow   s_axis_tready                early  2.635     2.385     250.8     s_axis_tready
slow   m_axis_tdata, tvalid, tlast  late   3.640     3.640     -1.1      m_axis_tdata[6]
slow   m_axis_tdata, tvalid, tlast  early  2.587     2.341     329.6     m_axis_tdata[3]
fast   s_axis_tdata, tvalid, tlast  setup  -0.311    -0.311    0.0       s_axis_tdata[31]
fast   s_axis_tdata, tvalid, tlast  hold   0.668     0.668     0.1       s_axis_tdata[29]
fast   m_axis_tready                setup  0.326     0.326     0.0       m_axis_tready
fast   m_axis_tready                hold   0.506     0.506     0.0       m_axis_tready
fast   s_axis_tready                late   1.211     1.211     -0.1      s_axis_tready
fast   s_axis_tready                early  1.197     1.083     113.9     s_axis_tready
fast   m_axis_tdata, tvalid, tlast  late   1.603     1.603     -1.2      m_axis_tdata[6]
fast   m_axis_tdata, tvalid, tlast  early  1.193     1.080     145.2     m_axis_tdata[3]
====== ============================ ====== ========= ========= ========= =================

The earliest clock-to-output of the models is still 114 to 330 ps later
than flat timing gives, as on r12, so a chip that times hold at the
block's outputs from the models reads that much too much margin there.

Views of r16 (release 1.0)
--------------------------

``make signoff-checks`` ran ``make handoff handoff-check`` on the final
database of release 1.0 (run r16), which is byte for byte r15's. Every
one of the 14 checks passed, with the same figures as r15's above: 124
LEF pins, the pin order of both neighbour tables, one top cell of the
LEF's size with no TopMetal2 shape, 70,121 linked instances with every
loaded net annotated in each corner and mode, and the models within
1.2 ps of flat timing on every judged figure. The model-minus-flat table
equals the r15 table above line for line.

Views of r27
------------

``make handoff HANDOFF_SPEF_DIR=build/signoff/full/parasitics`` wrote the
views of run r27 from its final database, each corner's SPEF being the
sign-off run's extraction of that corner. Each delay arc of the models now
has an early twin (``min_delay_flag``, ``mode(delay, early)``), timed on the
earliest path. ``make handoff-check`` passed all 14 checks, with 210
figures judged at each corner:

.. code-block:: text

   corner ports                        figure  model ns   flat ns  widest ps  port
   slow   s_axis_tdata, tvalid, tlast  setup      0.627     0.627        0.0  s_axis_tdata[31]
   slow   s_axis_tdata, tvalid, tlast  hold       0.921     0.921        0.0  s_axis_tdata[31]
   slow   s_axis_tready                late       3.193     3.194       -0.3  s_axis_tready
   slow   s_axis_tready                early      2.706     2.706       -0.1  s_axis_tready
   slow   m_axis_tdata, tvalid, tlast  late       3.482     3.482       -0.8  m_axis_tdata[27]
   slow   m_axis_tdata, tvalid, tlast  early      2.206     2.206       -0.1  m_axis_tdata[60]
   slow   rst_n to the outputs         late       1.334     1.334       -0.6  m_axis_tlast
   slow   rst_n to the outputs         early      0.816     0.816       -0.1  m_axis_tlast
   fast   s_axis_tdata, tvalid, tlast  setup      0.059     0.059       -0.1  s_axis_tdata[26]
   fast   s_axis_tdata, tvalid, tlast  hold       0.432     0.432        0.1  s_axis_tdata[14]
   fast   s_axis_tready                late       1.299     1.299       -0.4  s_axis_tready
   fast   s_axis_tready                early      1.109     1.109       -0.1  s_axis_tready
   fast   m_axis_tdata, tvalid, tlast  late       1.531     1.531       -0.9  m_axis_tdata[6]
   fast   m_axis_tdata, tvalid, tlast  early      0.958     0.958       -0.1  m_axis_tdata[15]
   fast   rst_n to the outputs         late       0.551     0.552       -0.7  m_axis_tlast
   fast   rst_n to the outputs         early      0.340     0.340        0.0  m_axis_tlast

The tolerances are 20 ps for setup and the latest outputs and 10 ps for
hold and the earliest outputs. On a model written with the previous arcs
(on the clock tree database of run r25b, placement parasitics) the check
failed at both corners, with ``s_axis_tready`` early 345.6 ps over flat
timing at slow and 191.6 ps at fast, and 73 figures over tolerance at slow.

Views of r32
------------

``make signoff-checks`` (called by ``make signoff``) ran ``make handoff
HANDOFF_SPEF_DIR=build/signoff/full/parasitics`` and ``make
handoff-check`` on the final database of run r32, each corner's SPEF
being the sign-off run's extraction of that corner. All 14 checks
passed, with 210 figures judged at each corner, and every model figure
lies within 1.1 ps of flat timing. The routed netlist links 69,826
instances. The reference register of the port delays is
``u_refgen/cos_magnitude[6]$_DFF_P_/CLK``.

.. code-block:: text

   corner ports                        figure  model ns   flat ns  widest ps  port
   slow   s_axis_tdata, tvalid, tlast  setup     -0.177    -0.177       -0.1  s_axis_tdata[9]
   slow   s_axis_tdata, tvalid, tlast  hold       0.930     0.930        0.1  s_axis_tdata[16]
   slow   m_axis_tready                setup      1.489     1.489        0.0  m_axis_tready
   slow   m_axis_tready                hold       0.780     0.780        0.0  m_axis_tready
   slow   s_axis_tready                late       3.877     3.877       -0.2  s_axis_tready
   slow   s_axis_tready                early      3.205     3.205       -0.1  s_axis_tready
   slow   m_axis_tdata, tvalid, tlast  late       3.413     3.414       -1.0  m_axis_tdata[24]
   slow   m_axis_tdata, tvalid, tlast  early      2.157     2.157       -0.1  m_axis_tdata[57]
   slow   rst_n to the outputs         late       1.502     1.502       -0.9  m_axis_tvalid
   slow   rst_n to the outputs         early      0.930     0.930       -0.1  m_axis_tvalid
   fast   s_axis_tdata, tvalid, tlast  setup     -0.186    -0.186        0.0  s_axis_tdata[31]
   fast   s_axis_tdata, tvalid, tlast  hold       0.437     0.437       -0.1  s_axis_tdata[30]
   fast   m_axis_tready                setup      0.448     0.448        0.0  m_axis_tready
   fast   m_axis_tready                hold       0.432     0.432        0.0  m_axis_tready
   fast   s_axis_tready                late       1.494     1.494       -0.2  s_axis_tready
   fast   s_axis_tready                early      1.251     1.251       -0.1  s_axis_tready
   fast   m_axis_tdata, tvalid, tlast  late       1.384     1.385       -1.1  m_axis_tdata[24]
   fast   m_axis_tdata, tvalid, tlast  early      0.907     0.908       -0.1  m_axis_tdata[20]
   fast   rst_n to the outputs         late       0.576     0.577       -0.6  m_axis_tvalid
   fast   rst_n to the outputs         early      0.360     0.360       -0.1  m_axis_tlast

Views of r31
------------

``make signoff-checks`` (called by ``make signoff``) ran ``make handoff
HANDOFF_SPEF_DIR=build/signoff/full/parasitics`` and ``make
handoff-check`` on the final database of run r31, each corner's SPEF
being the sign-off run's extraction of that corner. All 14 checks
passed, with 210 figures judged at each corner, and every model figure
lies within 0.9 ps of flat timing. The routed netlist links 69,486
instances. The reference register of the port delays is
``u_parser/reply_addr[1][4]$_DFF_P_/CLK``.

.. code-block:: text

   corner ports                        figure  model ns   flat ns  widest ps  port
   slow   s_axis_tdata, tvalid, tlast  setup      0.496     0.496       -0.1  s_axis_tdata[2]
   slow   s_axis_tdata, tvalid, tlast  hold       0.950     0.950        0.0  s_axis_tdata[31]
   slow   m_axis_tready                setup      1.565     1.565        0.0  m_axis_tready
   slow   m_axis_tready                hold       0.329     0.329        0.0  m_axis_tready
   slow   s_axis_tready                late       3.128     3.129       -0.4  s_axis_tready
   slow   s_axis_tready                early      2.665     2.665       -0.1  s_axis_tready
   slow   m_axis_tdata, tvalid, tlast  late       3.635     3.636       -0.9  m_axis_tdata[45]
   slow   m_axis_tdata, tvalid, tlast  early      2.229     2.229       -0.1  m_axis_tdata[62]
   slow   rst_n to the outputs         late       1.344     1.345       -0.5  m_axis_tlast
   slow   rst_n to the outputs         early      0.783     0.784       -0.1  s_axis_tready
   fast   s_axis_tdata, tvalid, tlast  setup      0.008     0.008       -0.1  s_axis_tdata[10]
   fast   s_axis_tdata, tvalid, tlast  hold       0.461     0.461       -0.1  s_axis_tdata[10]
   fast   m_axis_tready                setup      0.431     0.431        0.0  m_axis_tready
   fast   m_axis_tready                hold       0.297     0.297        0.0  m_axis_tready
   fast   s_axis_tready                late       1.286     1.286       -0.4  s_axis_tready
   fast   s_axis_tready                early      1.103     1.103        0.0  s_axis_tready
   fast   m_axis_tdata, tvalid, tlast  late       1.500     1.501       -0.8  m_axis_tdata[60]
   fast   m_axis_tdata, tvalid, tlast  early      0.971     0.971       -0.2  m_axis_tdata[3]
   fast   rst_n to the outputs         late       0.557     0.557       -0.7  m_axis_tlast
   fast   rst_n to the outputs         early      0.330     0.330       -0.1  s_axis_tready

Views of r29
------------

``make signoff-checks`` ran ``make handoff HANDOFF_SPEF_DIR=build/signoff/full/parasitics``
and ``make handoff-check`` on the final database of run r29, each corner's
SPEF being the sign-off run's extraction of that corner. All 14 checks
passed, with 210 figures judged at each corner, and every model figure
lies within 0.9 ps of flat timing. The reference register of the port
delays is ``u_parser/cfg_wdata[29]$_DFFE_PP_/CLK``.

.. code-block:: text

   corner ports                        figure  model ns   flat ns  widest ps  port
   slow   s_axis_tdata, tvalid, tlast  setup      0.521     0.521       -0.1  s_axis_tdata[7]
   slow   s_axis_tdata, tvalid, tlast  hold       0.868     0.868        0.1  s_axis_tdata[22]
   slow   m_axis_tready                setup      1.425     1.425        0.0  m_axis_tready
   slow   m_axis_tready                hold       0.485     0.485        0.0  m_axis_tready
   slow   s_axis_tready                late       2.921     2.922       -0.4  s_axis_tready
   slow   s_axis_tready                early      2.518     2.518        0.0  s_axis_tready
   slow   m_axis_tdata, tvalid, tlast  late       3.438     3.438       -0.9  m_axis_tdata[23]
   slow   m_axis_tdata, tvalid, tlast  early      2.184     2.185       -0.1  m_axis_tdata[60]
   slow   rst_n to the outputs         late       1.321     1.321       -0.4  m_axis_tlast
   slow   rst_n to the outputs         early      0.769     0.769       -0.1  s_axis_tready
   fast   s_axis_tdata, tvalid, tlast  setup      0.014     0.014       -0.1  s_axis_tdata[25]
   fast   s_axis_tdata, tvalid, tlast  hold       0.427     0.427        0.1  s_axis_tdata[2]
   fast   m_axis_tready                setup      0.406     0.406        0.0  m_axis_tready
   fast   m_axis_tready                hold       0.298     0.298        0.0  m_axis_tready
   fast   s_axis_tready                late       1.224     1.224       -0.2  s_axis_tready
   fast   s_axis_tready                early      1.059     1.059        0.0  s_axis_tready
   fast   m_axis_tdata, tvalid, tlast  late       1.404     1.404       -0.9  m_axis_tdata[3]
   fast   m_axis_tdata, tvalid, tlast  early      0.932     0.932       -0.2  m_axis_tdata[6]
   fast   rst_n to the outputs         late       0.548     0.548       -0.7  m_axis_tlast
   fast   rst_n to the outputs         early      0.323     0.324       -0.1  m_axis_tlast

Views of r28
------------

``make signoff-checks`` ran ``make handoff HANDOFF_SPEF_DIR=build/signoff/full/parasitics``
and ``make handoff-check`` on the final database of run r28, each corner's
SPEF being the sign-off run's extraction of that corner. All 14 checks
passed, with 210 figures judged at each corner, and every model figure
lies within 0.9 ps of flat timing. The reference register of the port
delays is ``u_fft/stage[5].rotation.u_twiddle/imag_part[1][2]$_DFF_P_/CLK``.

.. code-block:: text

   corner ports                        figure  model ns   flat ns  widest ps  port
   slow   s_axis_tdata, tvalid, tlast  setup      0.628     0.628       -0.1  s_axis_tdata[22]
   slow   s_axis_tdata, tvalid, tlast  hold       0.920     0.920        0.1  s_axis_tdata[8]
   slow   m_axis_tready                setup      1.278     1.278        0.0  m_axis_tready
   slow   m_axis_tready                hold       0.894     0.894        0.0  m_axis_tready
   slow   s_axis_tready                late       3.193     3.193       -0.2  s_axis_tready
   slow   s_axis_tready                early      2.706     2.706        0.0  s_axis_tready
   slow   m_axis_tdata, tvalid, tlast  late       3.477     3.478       -0.9  m_axis_tdata[14]
   slow   m_axis_tdata, tvalid, tlast  early      2.204     2.204       -0.2  m_axis_tdata[6]
   slow   rst_n to the outputs         late       1.334     1.334       -0.6  m_axis_tlast
   slow   rst_n to the outputs         early      0.816     0.816       -0.1  s_axis_tready
   fast   s_axis_tdata, tvalid, tlast  setup      0.059     0.059       -0.1  s_axis_tdata[15]
   fast   s_axis_tdata, tvalid, tlast  hold       0.432     0.432        0.1  s_axis_tdata[10]
   fast   m_axis_tready                setup      0.339     0.339        0.0  m_axis_tready
   fast   m_axis_tready                hold       0.532     0.532        0.0  m_axis_tready
   fast   s_axis_tready                late       1.298     1.299       -0.3  s_axis_tready
   fast   s_axis_tready                early      1.109     1.109        0.0  s_axis_tready
   fast   m_axis_tdata, tvalid, tlast  late       1.528     1.528       -0.9  m_axis_tdata[6]
   fast   m_axis_tdata, tvalid, tlast  early      0.957     0.957       -0.1  m_axis_tdata[15]
   fast   rst_n to the outputs         late       0.551     0.552       -0.7  m_axis_tlast
   fast   rst_n to the outputs         early      0.340     0.340        0.0  m_axis_tlast
