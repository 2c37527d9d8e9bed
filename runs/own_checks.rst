Own checks: first runs and faulty inputs
========================================

The project's own checks were five scripts in ``scripts/`` at first, and
``make own-checks`` (from ``scripts/checks.mk``) runs them all and fails if
any of them fails. They were run on the RTL at commit de4c3cf, on the
placed database that the flow had written at that time (61,744 placed
cells, 6,402 scan flip-flops, 8 macros), and on small layouts. Each was
then run on inputs with a deliberate fault. The faulty inputs are not
committed, and the table below says how each was made.

The clock report needs a built clock tree, which the flow did not yet
have. A trial tree was therefore built on a copy of the placed database in
a session of its own (``clock_tree_synthesis`` with sg13g2_buf_2, _4 and _8,
a root of sg13g2_buf_16, clusters of 8 and 100 um between buffers). That
trial tree is not part of the flow. It serves only to run the report and
the scan simulation behind a real tree.

Results
-------

================ ========================================= ===============================================================
Check            Input                                     Result
================ ========================================= ===============================================================
scan-sim         placed database                           passed: 8 chains of 800 and 801 flip-flops, 1,057 bits each
                                                           out unchanged after exactly the chain length, 105 s
scan-sim         placed database with the trial tree       passed, as above, 106 s
four-state       RTL                                       passed: no control output unknown in 1,537 cycles, with one
                                                           no-operation packet, 3 replies and a readout sent
clock-report     placed database                           failed: no clock tree
clock-report     trial tree, slow corner                   failed: register skew 0.364 ns, and the SRAMs are clocked
                                                           0.003 to 0.210 ns after the register mean, not before it
clock-report     trial tree, fast corner                   failed: the SRAMs are clocked 0.009 to 0.100 ns late
tm2              the placed DEF with its grid, streamed    passed: no TopMetal2 shape
                 through the kit's layer map
utilization      floorplan and placed databases            passed: 52.01% at the floorplan and 56.92% placed
================ ========================================= ===============================================================

.. code-block:: text

   clock_report: slow  registers insertion min 1.603 mean 1.874 max 1.966 ns, skew 0.364 ns
   clock_report: slow  SRAMs     insertion min 1.877 mean 1.985 max 2.084 ns, lead on the register mean -0.210 to -0.003 ns
   clock_report: fast  registers insertion min 0.698 mean 0.816 max 0.858 ns, skew 0.160 ns
   clock_report: fast  SRAMs     insertion min 0.824 mean 0.871 max 0.915 ns, lead on the register mean -0.100 to -0.009 ns

A later placed database (61,736 placed cells) passed scan-sim,
four-state and utilization (56.91%) under ``make own-checks`` with every
default, while clock-report and tm2 failed because the flow had written no
``build/flow/6_cts.odb`` and no ``build/flow/6_final.gds``.

The trial tree fails as expected, because nothing in a stock tree clocks
the SRAMs early. With a scratch limits file that allows a lag, the same
report passed, which shows its passing branch.

Faulty inputs
-------------

Every faulty input below ended with exit status 1.

============ ========================================================= ==========================================================
Check        Fault                                                     What the check printed
============ ========================================================= ==========================================================
scan-sim     netlist with the SCD of chain 3's 401st flip-flop on a    ``chain 3 stops after 400 flip-flops`` and
             tie-low net                                               ``400 scan flip-flops are on no chain``
scan-sim     netlist with the SCD nets of chain 1's 201st and chain    ``chain 1 ends at scan_out[5] after 400 flip-flops`` and
             5's 601st flip-flop exchanged                             ``chain 5 ends at scan_out[1] after 1201 flip-flops``
scan-sim     netlist with the SCE of chain 6's 301st flip-flop on a    ``FAIL chain 6, 800 flip-flops: 1057 of 1057 bits wrong
             tie-low net                                               after 800 cycles (1057 unknown)``
scan-sim     netlist with the names of chain 0's last flip-flop and    ``chain 0 ends on the reset synchronizer's first stage
             u_reset_sync/meta exchanged                               u_reset_sync/meta$_DFF_PN0_``
four-state   RTL copy without the reset of m_axis_tvalid               ``FAIL cycle 1 (mid-cycle): ... m_axis_tvalid=x``, unknown
                                                                       at 9 checks
four-state   RTL copy without the reset of the readout's ``sending``   ``packets out: 0 no-operation, 0 replies, 0 readouts``
four-state   RTL copy with an unpacked array parameter in              ``Icarus rejects .../esp_reset_sync.sv: line 9: sorry:
             esp_reset_sync.sv                                         unpacked array parameters are not supported yet.``
clock-report placed database, ideal clocks                             ``no clock tree ... clk_core reaches 6416 pins through no
                                                                       buffer``
tm2          two TopMetal2 lines 6 um wide and 100 um long, 3 um       ``FAIL 2 TopMetal2 shapes`` and ``FAIL TM2.bR: 1 place``,
             apart                                                     ``space 3.000 um``
tm2          one TopMetal2 shape                                       ``FAIL 1 TopMetal2 shape``, TM2.bR ok
utilization  floorplan copy with a core 10% narrower                   ``floorplan utilization 57.78% outside 51.0% to 53.0%``
                                                                       and ``the placed core differs from the floorplan's``
============ ========================================================= ==========================================================

TM2.bR was also tried at its limits. Lines exactly 5 um wide, a parallel
run of exactly 50 um and lines 6 um apart passed it, while a run of
50.5 um and a U-shaped line with 3 um between its arms failed it. A missing
database or GDS fails each check with its name.

Causes and fixes
----------------

The kit's flip-flop models have no delay, so in Icarus a flip-flop behind a
deeper branch of the tree can take its neighbour's new value. On the trial
tree, chains 2 to 5 came out 11 to 49 cycles short, and every bit matched
at the shorter length. The script now wraps each scan flip-flop so that its
outputs change 0.1 ns after the edge, and all chains then shift at their
full length.

With four clocked cycles before the reset, the RTL copy without the reset
of m_axis_tvalid passed. RTL ``if`` and ``case`` treat an unknown condition
as false, so the register had settled to 0 before the reset came. The bench
now asserts the reset 1 ns after the start, before any clock edge, and the
copy fails.

Icarus 13 reports every concatenation as unknown under ``$isunknown``, so
the first run of the good RTL failed at every check. The bench now tests
each output alone.

KLayout's separation check shields by default, and the wide parts, which
lie inside the metal they are measured against, hid every pair. The check
now measures without shielding.

============================================== ========================== ==========================
Case                                           Before                     After
============================================== ========================== ==========================
scan-sim on the trial tree, chains 2 to 5      11 to 49 cycles short      exact length, passed
four-state, reset of m_axis_tvalid removed     passed                     failed, unknown at 9 checks
four-state, good RTL                           failed at every check      passed
tm2, 6 um lines 3 um apart                     TM2.bR ok                  TM2.bR failed, 1 place
============================================== ========================== ==========================

Not checked
-----------

The clock report has not run on a tree that the flow built, since the
flow has no clock tree stage yet. Its skew and insertion limits in
``scripts/check_limits.tcl`` are not yet stated in the plan, which gives
only the SRAM lead of a few hundred picoseconds. The spread of the port
registers' clock arrivals is not reported, because the sign-off clock
check judges it.

The TopMetal2 check has not run on a GDS of the block, which does not
exist yet. The streamed DEF holds the grid, pins and cell outlines, not the
cells' own layout.

The four-state simulation runs on RTL only. A lost reset whose unknown
value an RTL ``if`` or ``case`` absorbs can pass its unknown check, as the
copy without the reset of ``sending`` showed. That copy was caught only
because it stopped all output.

The scan simulation has no delays, so it shows the chains' connections
and the shift function but not shift timing, and capture is not simulated.
It has not run on a routed netlist.

Runs on the routed layout
-------------------------

Run ``r09`` gave the first routed layout and GDS, and every own check ran
on them (``make own-checks`` with the final database and GDS of ``r09``).
The scan simulation flushed a pattern through all 8 chains of the routed
netlist in 103 s. The four-state run passed. TopMetal2 spacing passed on
the GDS, which has no TopMetal2 shape. Utilization was 52.06% at the
floorplan and 59.96% routed, fill left out. The clock report failed:

.. code-block:: text

   clock_report: slow  registers insertion min 1.263 mean 1.590 max 1.759 ns, skew 0.495 ns
   clock_report: FAIL register skew 0.495 ns over 0.300 ns
   clock_report: fast  registers insertion min 0.547 mean 0.692 max 0.768 ns, skew 0.220 ns
   clock_report: FAIL register skew 0.220 ns over 0.200 ns

The clock report reads parasitics estimated from placement, not the
extracted wires.

Checks added since
------------------

============================= ================================================= ========================================
Check                         Faulty input                                      Result
============================= ================================================= ========================================
floorplan check, macro rows   bank 1 turned from MX to R0 on a copy of the      failed: bank 0 and bank 1 not back to
and islands                   placed database                                   back, and no keep-out round bank 1
SRAM port assertion           the address compare left out of the assertion     failed in the flush and queue runs
(esp_sram_2p256x32)
slice table assertion         the header terms replaced by a constant 1         failed in every run
(esp_slicer)
overflow check of global      global routing on an unplaced database            failed: no congestion summary in the
routing (route_globally)                                                        router's output (GRT-0010)
SDC read check of every       a copy of the functional SDC that reads an        failed: can't read "no_such_variable"
stage (open.tcl)              undefined variable                                (the check passed it before)
macro spacing at the          bank 0 moved up 3.78 um onto bank 1 in a copy     stopped: bank 1 ``stands less than
floorplan (check_macros.tcl)  of the placed database of run r32                 3.78 um from`` bank 0
floorplan check, macro        the same copy                                     failed: bank 0 and bank 1 less than
spacing                                                                         3.78 um apart, not back to back
                                                                                3.78 um apart, and no keep-out round
                                                                                bank 0
============================= ================================================= ========================================

Macro-edge DRC
--------------

Sign-off's DRC takes the kit's SRAMs as black boxes and does not check
inside them, so it cannot see a macro's own shapes against those of a
neighbouring macro. ``make macro-drc`` (``scripts/check_macro_drc.py``)
stands in for that part. It reads the final GDS, finds every instance of
a kit SRAM and its outline, and cuts bands 15 um either side of each
outline edge out of the layout. It cuts the same bands around one copy of
each master in each orientation that the block uses, each alone. It runs
the kit's DRC runner on both cuts, flat, with the main and the extra
rules and without density, which means nothing on a cut. A marker fails
the check unless it lies within 2 um of the cut line, where the cut
itself breaks rules, or the lone macro makes the same marker in the same
place. The check fails if the runner leaves a part unfinished or no
merged marker database, and on a missing GDS or runner.

It ran on the final GDS of run r32 and on a copy of it with each island's
lower bank moved up 3.78 um onto the upper one, which is how the banks
stood up to run r31. The runs took 27 and 33 minutes, side by side, on a
machine that was also routing.

.. code-block:: text

   final GDS of run r32
   check_macro_drc: cut 32 bands of 30 um, 0.344 mm2
   check_macro_drc: the kit's runner finished 38 parts of its main and extra rules in build/checks/macro_drc/run: 70602 markers
   check_macro_drc: the kit's runner finished 38 parts of its main and extra rules in build/checks/macro_drc/run_alone: 22642 markers
   check_macro_drc: note 72 metal1_pin_Offgrid markers that the kit's macro makes alone, not judged
   check_macro_drc: ok   no marker of the kit's main and extra rules along 8 macro outlines
   check_macro_drc: PASSED

   the same GDS with the lower banks abutting the upper ones (exit status 1)
   check_macro_drc: note 72 metal1_pin_Offgrid markers that the kit's macro makes alone, not judged
   check_macro_drc: FAIL M2.b: 2068 markers, at (2178.545, 567.890); (2165.285, 567.890); (2160.865, 567.890) and more
   check_macro_drc: FAIL M2.d: 129 markers, at (1137.840, 426.922); (752.315, 426.922); (768.620, 426.922) and more
   check_macro_drc: FAIL NW.b: 8 markers, at (980.500, 567.890); (694.950, 567.890); (2179.880, 567.890) and more
   check_macro_drc: FAILED: 2205 markers of 3 rules along the macro edges

On the abutting copy the check finds NW.b and M2.b along the seam at
y = 567.89 um, where run r31's layout broke them. M2.d lies at
y = 426.92 um, just below the pins' old places: the copy moves the banks
but not the routed wires that end on their pins. The other 70,530 markers on r32 lie within 2 um of
the cut line (66 rules, from Act.a to pSD.i), and are listed by rule and
not judged. The 72 metal1_pin_Offgrid markers are Metal1 pin shapes of
the kit's single-port SRAMs that lie 1 nm off the 5 nm grid in the kit's
own GDS. A missing GDS or runner fails the check with its name.

A run of the kit's runner in its default deep mode on two banks 3.78 um apart gave
4 M2.c1 markers in the row decoder that neither bank gives alone and that
the flat run does not give, so the check runs flat.

What the check does not see: anything outside the bands; a rule that
reaches further than 2 um across the cut line, or further than the band;
density. The macros' insides are checked only within the bands.

Reset fall at the stream handshake
----------------------------------

``make reset-ports`` (``scripts/reset_ports.tcl``, one session for each
corner) times the fall of ``rst_n`` to ``s_axis_tready``, ``m_axis_tvalid``
and ``m_axis_tlast`` in functional mode, and fails unless each path ends
on the port's output delay and meets setup and hold. ``make check`` runs
it on the placed database with ideal clocks, and ``make own-checks`` on
the final database with the sign-off run's parasitics.

It was first run on a placed database of the mended RTL (commit ec69e70)
with ideal clocks, once with the new functional SDC and once with the
SDC of commit 7c18211, which bounds ``rst_n`` only by its one-period
``set_max_delay``:

.. code-block:: text

   reset_ports: s_axis_tready  max  arrival   2.980 ns  required   4.150 ns  slack   1.170 ns
   reset_ports: m_axis_tvalid  max  arrival   3.243 ns  required   3.450 ns  slack   0.207 ns
   reset_ports: m_axis_tlast   max  arrival   3.243 ns  required   3.450 ns  slack   0.207 ns
   reset_ports: PASSED

   reset_ports: FAIL s_axis_tready max: the path from the fall of rst_n is not judged against the port's output delay
   reset_ports: FAIL m_axis_tvalid max: the path from the fall of rst_n is not judged against the port's output delay
   reset_ports: FAIL m_axis_tlast max: the path from the fall of rst_n is not judged against the port's output delay
   reset_ports: FAILED, 3 problems

On the RTL of commit 7c18211, where the outputs fall through the port
registers' clear-to-Q arcs, which OpenSTA does not time, the check finds
no path at all, so it fails there too. The figures of the final database
are in the run record of r31.
