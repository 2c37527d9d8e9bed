Havre-ESP integration notes
===========================

Havre-ESP is hardened as one flat block, ``havre_esp``, on IHP SG13G2. It
sits on the chip between the receiver interface block and the science data
formatter, and both neighbors' stream ports run along one chip-level
channel below its south edge. You place it, connect its pins and its
TopMetal1 straps, and read in the views that ``make handoff`` writes.

Every figure here comes from the hand-off views of the final database of
run ``r32`` (commit 4b2a902), written and read in as
described in the hand-off record under ``runs/``. Run ``r32`` is signed
off (SIGNOFF PASS).
The block's own clock report and utilization checks still fail, as listed
in ``signoff/pending``; neither is at a port.

Outline
-------

============== =================================================
Item           Value
============== =================================================
Die            2270.40 x 1277.64 um, origin at the lower left
Core           (10.08, 11.34) to (2260.32, 1266.30) um
Orientation    R0, south edge at y = 0
Macros         eight SRAMs, all inside the core, none on the south edge
============== =================================================

Pins
----

Every signal pin is a rectangle of 0.30 x 1.00 um that touches the die
edge, and pins in one group stand 3.36 um apart. The stream pins are on
Metal2 at the south edge, and the clock, reset and scan pins are on Metal3
at the west edge. No pin is on the north or east edge. The positions below
are pin centres along the edge, as built in ``r32`` (the same since ``r12``).

=================== ====== ======= ===== ================ ================
Group               Edge   Layer   Pins  First pin        Last pin
=================== ====== ======= ===== ================ ================
input stream        south  Metal2  35    x = 722.400 um   x = 836.640 um
output stream       south  Metal2  67    x = 1327.200 um  x = 1548.960 um
clock, reset, scan  west   Metal3  20    y = 594.720 um   y = 658.560 um
=================== ====== ======= ===== ================ ================

The input stream lies in the west half of the south edge and the output
stream in the east half. The pin table ``havre_esp_pins.txt`` gives every
port with its direction, edge, layer and centre. On the west edge the order
from south to north is ``clk_core``, ``rst_n``, ``scan_mode``, ``scan_en``,
then ``scan_in[i]`` and ``scan_out[i]`` in pairs for chain 0 to chain 7.

Neighbors' port order
---------------------

The south pins are placed in the order of the neighbors' port lists, so
that the channel wiring runs straight down without crossing. Each list
below is one neighbor's stream port list in the order in which its ports
reach the channel, written with the name of the ``havre_esp`` port that
each one joins. The pin order was taken from these lists unchanged: the
first entry is the westmost pin and every later entry is the next pin to
the east. The floorplan settings place the pins in this order, and ``make
handoff-check`` reads these two tables and fails if the as-built order
differs.

Receiver interface block, output stream, west to east:

======== ===========================================
Position Port
======== ===========================================
1        s_axis_tvalid
2        s_axis_tlast
3        s_axis_tready
4 to 35  s_axis_tdata[0] to s_axis_tdata[31]
======== ===========================================

Science data formatter, input stream, west to east:

======== ===========================================
Position Port
======== ===========================================
1        m_axis_tvalid
2        m_axis_tlast
3        m_axis_tready
4 to 67  m_axis_tdata[0] to m_axis_tdata[63]
======== ===========================================

Views
-----

``make handoff`` writes the views from the final database, in
``build/havre_esp/views/``. OpenROAD runs ``flow/scripts/handoff.tcl`` once
for each step, and each step reads the Liberty of one corner only, because
with both corners loaded the fast model gets the slow arcs. The logs are
``9_handoff_*.log`` in ``build/flow/logs/``. The target fails if a view is
missing or empty, if the database has a signal net without wires, or if
an SDC does not read cleanly.

=================== ============================== ==========================================
File                Contents                       Written by
=================== ============================== ==========================================
havre_esp.gds       layout                         copy of the final GDS
havre_esp.lef       abstract                       ``write_abstract_lef``, slow step
havre_esp.v         routed netlist                 ``write_verilog``, slow step
havre_esp_slow.spef parasitics, slow corner        sign-off's extraction at slow, slow step
havre_esp_fast.spef parasitics, fast corner        sign-off's extraction at fast, fast step
havre_esp_slow.lib  timing model, slow corner      ``write_timing_model``, slow step
havre_esp_fast.lib  timing model, fast corner      ``write_timing_model``, fast step
havre_esp_func.sdc  functional mode constraints    ``write_sdc``, func step
havre_esp_shift.sdc scan shift mode constraints    ``write_sdc``, shift step
havre_esp_pins.txt  as-built pin order             slow step
=================== ============================== ==========================================

====== ================================ ==============================
Corner Standard cells                   SRAMs
====== ================================ ==============================
slow   sg13g2_stdcell_slow_1p08V_125C   slow_1p08V_125C views
fast   sg13g2_stdcell_fast_1p32V_m40C   fast_1p32V_m55C views
====== ================================ ==============================

The kit has fast SRAM views at -55 C only, so the fast corner pairs them
with the standard cells at -40 C.

The netlist is flat. It contains the 589 antenna diodes, since the SPEF
and the GDS contain them, and leaves out the fill cells. Link it against
the kit's standard cell Liberty and the Liberty of the three SRAM masters
(RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist and
RM_IHPSG13_2P_256x32_c2_bm_bist).

Each SPEF file is the sign-off run's extraction of its corner, with the
slow corner's wires at maximum and the fast corner's at minimum resistance
and capacitance, and ``make handoff`` stops if the file is missing or reads
with a warning. Drivers without a load (a dummy load cell of the clock
tree or an unused SRAM data output) have no wire and so no parasitics.

Each SDC is one mode's constraints as OpenROAD read them on the slow
corner's parasitics, written as one flat file that sources nothing and
names no file. Read one mode at a time. The port delays refer to the clock
pin of the register nearest the mean clock arrival (``-reference_pin``),
which is ``u_refgen/cos_magnitude[6]$_DFF_P_/CLK`` in ``r32``. The
constraints choose that register when they are read, so a new layout can
name another one.

The models are written in functional mode from the extracted parasitics,
with the clock tree propagated and the block's 5% on-chip variation
derate, but without the ``set_driving_cell`` of the port constraints,
because ``write_timing_model`` would otherwise add the driver's delay to
every arc, and your own drivers add theirs at the chip. ``scan_mode`` and
``scan_en`` are held low by case analysis, so they have no arcs, and the
scan shift mode has no model. Time the block with a propagated clock at
the chip. With an ideal clock, OpenSTA takes the insertion delay off every
arc.

Each delay arc of the models, from ``clk_core`` to an output and from
``rst_n`` to the three handshake outputs, has a late and an early timing
group. The late one is timed on the latest path with the late derate,
and the early one on the earliest path with the early derate, at every
load of its tables. The early group carries ``min_delay_flag`` and
``mode(delay, early)``, because OpenSTA reads no ``min_delay_flag`` and
would merge two groups that differ in nothing else. Leave the mode unset
at the chip, so that both groups stay active: the timer then takes the
later arc for setup and the earlier for hold. The setup and hold checks
at the inputs carry the derate too. The models agree with flat timing of
the routed netlist and its SPEF within 0.9 ps at both corners
(run r26), and the read-in check holds setup and latest outputs to 20 ps
and hold and earliest outputs to 10 ps. Set the derate to 1.0 on the
``havre_esp`` cells of the models at the chip, so that it is not counted
twice. The full comparison is in the hand-off record.

Port budgets
------------

The block is closed to these budgets, which the specification sets and
the sign-off limits repeat. Delays are counted from the clock at the
reference register above. Every input is assumed to be driven by an
sg13g2_buf_2.

=========================== ========= ====== ======== ======== =========
Ports                       Direction Mode   Max (ns) Min (ns) Load (fF)
=========================== ========= ====== ======== ======== =========
s_axis_tdata, tvalid, tlast in        func   2.9      0.0
s_axis_tready               out       func   2.9      0.0      10
m_axis_tdata, tvalid, tlast out       func   3.6      0.0      30
m_axis_tready               in        func   3.6      0.0
scan_in                     in        shift  10.0     0.0
scan_out                    out       shift  10.0     0.0      30
rst_n                       in        func   1.5      0.0
rst_n                       in        shift  10.0     0.0
=========================== ========= ====== ======== ======== =========

In shift mode the stream ports keep their functional budgets, and in
functional mode the scan ports get 3.6 ns. In functional mode the budget
of ``rst_n`` holds for its fall while the clock runs (see Reset). Its path
to the synchronizer's clears is bounded to 7.27 ns without the clock
latency, and its release is timed for removal at the synchronizer with a
minimum delay of 0 ns. In shift mode ``rst_n`` has the scan pins' budget,
and recovery and removal are timed at every flip-flop against
``clk_shift``.

The budgets ask this of the neighbors and of the chip:

- The receiver interface block must launch ``s_axis_tdata``,
  ``s_axis_tvalid`` and ``s_axis_tlast`` so that they reach the pins no
  later than 2.9 ns after the clock edge at the reference register, and
  never before that edge. Its path from ``s_axis_tready`` to its capture
  register, with its setup, must fit in 2.9 ns, and its hold must be met
  by that path alone.
- The formatter is across the die. Its input paths from the
  ``m_axis_*`` outputs, with the channel wire and its setup, must fit in
  3.6 ns, and ``m_axis_tready`` must reach the block no later than 3.6 ns
  after the clock edge. Neither side gets a negative hold budget.
- A pin must not see more than the load in the table, so a long route to
  the formatter needs a repeater close to the pins.
- In functional mode ``scan_mode`` and ``scan_en`` must be held low. They
  carry no timing.

Clock
-----

The block runs on ``clk_core`` at 137.5 MHz (7.27 ns) in functional mode
and at 25 MHz (40 ns, clock ``clk_shift`` on the same port) in scan shift.
The clock pin has 18.4 fF of input capacitance in the slow model, because a buffer stands at the pin. The
insertion delay below was measured from the pin to every register and SRAM
clock pin on the extracted parasitics of ``r32``, one corner per session.

====== ============================= ===================== =============================
Corner Registers, min to max (ns)    Registers, mean (ns)  SRAMs, min to max (ns)
====== ============================= ===================== =============================
slow   1.471 to 2.027                1.714                 1.371 to 1.612
fast   0.642 to 0.941                0.773                 0.610 to 0.713
====== ============================= ===================== =============================

Balance the chip's tree so that the clock reaches the neighbors' registers
at the same time as the reference register, that is one mean insertion
delay after it reaches ``clk_core``. The port budgets then hold as written.
Note that the spread of ``r32`` (0.556 ns at slow) is over the block's
own skew limit of 0.30 ns. The registers at the stream ports lie within
sign-off's 0.5 ns port skew limit of the mean, but the chip should allow
for that much at the block's edge.

Reset
-----

``rst_n`` is active low. Hold it low for at least 2 cycles of
``clk_core``. While ``clk_core`` runs, drive its fall from a ``clk_core``
register of the chip, so that it reaches the pin no later than 1.5 ns after
the clock edge at the reference register and never before that edge.
While ``clk_core`` is stopped, it can fall at any time. The fall lowers
``s_axis_tready``, ``m_axis_tvalid`` and ``m_axis_tlast`` through one gate
each. The functional mode constraints time it from the pin to these three
outputs against their output budgets, so that the receiver and the
formatter see them low at their next clock edge and take no transfer
there.

The release can come at any time. It reaches the logic through the
block's own two-stage synchronizer, so the chip needs no timing relation
between the release and ``clk_core`` beyond the bound given under Port
budgets. In scan mode ``scan_mode`` bypasses the synchronizer, so
``rst_n`` must be held high while shifting.

Scan
----

The block has eight scan chains of 837 and 838 flip-flops, each from
``scan_in[i]`` to ``scan_out[i]``. To shift, hold ``scan_mode`` and
``scan_en`` high and clock ``clk_core`` at up to 25 MHz. ``scan_en`` high
also opens every clock gate. The shift constraints are in
``havre_esp_shift.sdc``.

Power
-----

The block's supply pins are its TopMetal1 straps, 3 um wide and 37.8 um
apart for each net, running the core height from about y = 11 um to
y = 1266.5 um. There are 60 VSS straps, the first at x = 19.53 um, and
59 VDD straps, the first at x = 38.43 um, with one shorter VDD strap at
x = 1449.26 um that runs only from y = 1140.9 um up. The LEF gives every
strap. Connect them from TopMetal2 through TopVia2. The SRAMs' ``VDD!`` and
``VDDARRAY!`` pins are tied to VDD and ``VSS!`` to VSS inside the block.

The block used 0.064% (0.77 mV) of static drop on VSS and on VDD at
sign-off of ``r32``, with every TopMetal1 strap taken as a source, at the
workload's activity (80.36 mW).
The limit of 3% per rail covers the chip and the block together, so the
chip's grid may use the rest, up to about 2.93%, down to the straps.

Layers, blockages and keep-outs
-------------------------------

Signals inside the block use Metal1 to Metal5, and TopMetal1 holds only
the supply straps. The LEF obstructs Metal1 to TopMetal1 from the origin to
(2265.265, 1266.93) um, so the pins on the south and west edges lie inside
the obstruction, and you reach them from outside the die edge. A strip of
about 5 um along the north edge and the east edge is free of the
obstruction, but the block leaves it to you. The block has no halo of its
own. Keep chip cells and wires on Metal1 to TopMetal1 off the die.

Nothing of the block is on TopMetal2, and the hand-off check confirms it
on the GDS. You can run the chip's TopMetal2 over the block in any
direction.

What was not checked
--------------------

- The neighbor order is checked against the two lists in this note, not
  against the neighbors' own LEF or netlists, which are not part of this
  repository.
- The models leave out scan shift. Their clock tree path arcs on
  ``clk_core`` carry no derate, and their delay tables, late and early,
  are checked only at the loads of the port constraints (10 and 30 fF).
- The hand-off check reads the GDS for its top cell, its box and
  TopMetal2 only. DRC and LVS of the block are in the sign-off run, not in
  the hand-off check, and no chip-level DRC across the block's edge has
  been run. Sign-off's DRC takes the kit's SRAMs as black boxes; the
  block's own macro-edge DRC runs the kit's main and extra rules on bands
  15 um either side of every SRAM edge and finds no marker of the layout.
- Antenna ratios of nets that cross the block's edge are unknown, because
  the abstract carries no antenna values.
- The clock tree of run ``r32`` is over the block's own skew and
  insertion budgets (``signoff/pending``). Neither is at a port.
