Havre-ESP integration notes
===========================

Havre-ESP is hardened as one flat block, ``havre_esp``, on IHP SG13G2. It
sits on the chip between the receiver interface block and the science data
formatter, with both neighbors' stream ports running along one chip-level
channel below its south edge. This note gives what you need to place the
block, connect its pins and power, and read its views into the chip.

The figures below come from the run ``r04`` described under ``runs/``. The
outline is derived from the synthesized area and will be fixed at RTL
freeze, so the coordinates can still move until then. The pin order and
the edges will not.

Outline
-------

============== =================================================
Item           Value
============== =================================================
Die            2041.44 x 1421.28 um, origin at the lower left
Core           (10.08, 11.34) to (2031.36, 1409.94) um
Orientation    R0, south edge at y = 0
Macros         eight SRAMs, all inside the core, none on the south edge
============== =================================================

Pins
----

Every signal pin is a rectangle of 0.30 x 1.00 um at the die edge. The
stream pins are on Metal2 at the south edge and the clock, reset and scan
pins are on Metal3 at the west edge. Pins in one group stand 3.36 um apart.

=================== ====== ======================== ============== =========================
Group               Edge   Order                    First pin      Last pin
=================== ====== ======================== ============== =========================
input stream        south  west to east, see below  x = 305.76 um  x = 420.00 um
output stream       south  west to east, see below  x = 1569.12 um x = 1790.88 um
clock, reset, scan  west   south to north           y = 141.12 um  y = 204.96 um
=================== ====== ======================== ============== =========================

The input stream lies in the west half of the south edge, under the
parser, and the output stream lies in the east half, under the readout
packer. The pin position given is the pin's centre along its edge.

Neighbors' port order
---------------------

The receiver interface block and the formatter place their stream ports
along the chip-level channel below the block in the same order as the
pins above them, so that the channel wiring runs straight down without
crossing. From west to east the order of each group is:

1. ``tvalid``
2. ``tlast``
3. ``tready``
4. ``tdata`` from bit 0 upwards

This gives ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``,
``s_axis_tdata[0]`` to ``s_axis_tdata[31]`` for the receiver's ports and
``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready``, ``m_axis_tdata[0]``
to ``m_axis_tdata[63]`` for the formatter's ports. On the west edge the
order from south to north is ``clk_core``, ``rst_n``, ``scan_mode``,
``scan_en``, then ``scan_in[i]`` and ``scan_out[i]`` in pairs for chain 0
to chain 7.

Power
-----

The block's supply pins are its TopMetal1 straps, 3 um wide, running the
full core height from about y = 10.7 um to y = 1410.6 um. There are 53 VDD
straps and 54 VSS straps.

===== ================================ ========
Net   Strap centres                    Pitch
===== ================================ ========
VDD   x = 38.43 um, then every 37.8 um 37.8 um
VSS   x = 19.53 um, then every 37.8 um 37.8 um
===== ================================ ========

The block uses no TopMetal2, so you can run the chip's TopMetal2 grid over
it in any direction and drop TopVia2 onto the straps. The SRAMs' VDD! and
VDDARRAY! pins are tied to VDD and VSS! to VSS inside the block. The static
drop limit of 3% per rail covers the chip and the block together, so your
share of it must leave room for the block's own drop.

Layers
------

Signals inside the block use Metal1 to Metal5. Over each SRAM only Metal5
carries signals, and Metal5 also holds the SRAMs' power straps there.
TopMetal1 holds only the supply straps. Nothing of the block is on
TopMetal2.

Timing
------

The block runs on ``clk_core`` at 137.5 MHz (7.27 ns) in functional mode
and at 25 MHz (40 ns, clock ``clk_shift`` on the same port) in scan shift.
The constraints are in ``constraints/``, one file per mode:
``havre_esp_func.sdc`` and ``havre_esp_shift.sdc``, which both read
``havre_esp_ports.sdc``. They assume a ``sg13g2_buf_2`` driving every input
and these port budgets, counted from the mean clock arrival at the block's
registers:

============================== ================== =========== =========
Ports                          Mode               Max (ns)    Min (ns)
============================== ================== =========== =========
s_axis_* inputs and tready     func               2.9         0.0
m_axis_* outputs and tready    func               3.6         0.0
scan_in, scan_out              shift              10.0        0.0
============================== ================== =========== =========

Output loads are 10 fF, and 30 fF on ``m_axis_*`` and ``scan_out``. In
functional mode ``scan_mode`` and ``scan_en`` must be held low. ``rst_n`` is
asserted asynchronously and released through the block's own synchronizer,
so it needs no timing relation to ``clk_core`` at the chip level beyond
reaching the block within one clock period.

Scan
----

The block has eight scan chains, each from ``scan_in[i]`` to
``scan_out[i]``, balanced to within one flip-flop. Shift with ``scan_mode``
and ``scan_en`` high. ``scan_mode`` also lets ``rst_n`` reach the
flip-flops directly, without the synchronizer.

Hand-off views
--------------

``make handoff`` writes the views that you read into the chip. It starts
from the final database, netlist and GDS that ``make final`` leaves in
``build/havre_esp/`` and puts the views in ``build/havre_esp/views/``. The
Liberty models, SPEF, LEF, SDC and pin table are written by
``flow/scripts/handoff.tcl``, which OpenROAD runs once for each corner. The
logs are ``9_handoff_slow.log`` and ``9_handoff_fast.log`` in
``build/flow/logs/``. The target fails if any view is missing or empty.

=================== ========================= ==========================================
File                Contents                  Written by
=================== ========================= ==========================================
havre_esp.gds       layout                    copy of the final GDS
havre_esp.lef       abstract                  ``write_abstract_lef`` in the slow session
havre_esp.v         gate netlist              copy of the final netlist
havre_esp_slow.lib  timing model, slow corner ``write_timing_model`` in the slow session
havre_esp_fast.lib  timing model, fast corner ``write_timing_model`` in the fast session
havre_esp_slow.spef parasitics                OpenRCX in the slow session
havre_esp_fast.spef parasitics                OpenRCX in the fast session
havre_esp.sdc       functional constraints    ``write_sdc`` in the slow session
havre_esp_pins.txt  as-built pin order        the slow session
=================== ========================= ==========================================

The netlist leaves out the fill cells and antenna diodes. The LEF
obstructs Metal1 to TopMetal1 from the block's origin to the upper right
corner of the core, so the pins lie inside the obstruction. TopMetal2 is
left free.

Each session reads the final database with the libraries of one corner
only. With both corners loaded, every model would get the slow arcs.

====== ================================ ==============================
Corner Standard cells                   SRAMs
====== ================================ ==============================
slow   sg13g2_stdcell_slow_1p08V_125C   slow_1p08V_125C views
fast   sg13g2_stdcell_fast_1p32V_m40C   fast_1p32V_m55C views
====== ================================ ==============================

The kit has fast SRAM views at -55 C only, so the fast corner pairs them
with the standard cells at -40 C.

Parasitics are extracted by OpenRCX with the rules file that
OpenROAD-flow-scripts provides for the kit. That file holds a single typical
process corner, so the two SPEF files are equal and neither they nor the
models contain the spread of wire resistance and capacitance between
corners.

The models are timed in functional mode on the extracted parasitics,
with the clock tree propagated. The clock port carries the insertion
delay as ``min_clock_tree_path`` and ``max_clock_tree_path``, and the
clock-to-output arcs include it. Time the block with a propagated clock
at the chip. With an ideal clock, OpenSTA takes the insertion delay off
every arc, and in a session with both corners loaded it takes the slow
insertion delay off the fast arcs as well.

The models include the block's 5% on-chip variation derate, so you can
leave the block's instance out of the chip's derate. ``scan_mode`` and
``scan_en`` are held low by case analysis, so they have no arcs, and the
scan shift mode has no model. The session reads a copy of the functional
SDC without the ``set_driving_cell`` of the port constraints, because
``write_timing_model`` would otherwise add the driver's delay to every
arc, and your own drivers add theirs at the chip. The copy is made at run
time under ``build/flow/handoff/``.

``havre_esp.sdc`` is the functional SDC as OpenROAD read it, with the
driving cells put back, written as one flat file that sources nothing.
The port delays refer to the clock pin of the register nearest the mean
clock arrival (``-reference_pin``). The constraints choose that register
when they are read, so the written file names the one chosen for this
layout.

``havre_esp_pins.txt`` gives every signal port with its direction, edge,
layer and pin centre in um. The rows are sorted by edge (south, east,
north, west) and then along the edge, from west to east or from south to
north. The supply pins are the TopMetal1 straps given under Power above,
and they are also in the LEF.

The target stops when any signal net of the database has no wires. For
early views of a database that is placed but not routed, run ``make
handoff HANDOFF_UNROUTED=1``. The SPEF files and models are then written
from placement estimates (``estimate_parasitics -placement``) in place of
extraction, and every figure taken from them is an estimate.
