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

Views
-----

To read the block in you need its LEF, GDS, gate netlist, slow and fast
Liberty models and SDC, and the pin order above. The flow in this
repository runs, so far, from synthesis to detailed placement
(``make synth``, ``floorplan``, ``pdn``, ``scan`` and ``place``, with
``make check-floorplan`` for the floorplan's rules). It writes the placed
database and the synthesized netlist under ``build/flow/``, but not yet the
routed views, so the LEF, GDS and Liberty models are still to come.
