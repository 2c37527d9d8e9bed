Run r15: the full chain with the fitted estimate, from a clean checkout
=======================================================================

This run rebuilds the block with ``make signoff`` from a clean checkout of
commit 0bdda9a, with build/ a link to a folder under /var/cache, 12
threads, on this 15-core machine. The RTL is the frozen RTL of commit
6ee200e. Against r12 (RTL 6ee200e, flow ad74dd2) the flow differs in:

- the wire estimate fitted to sign-off's extraction (record r14);
- a clock tree buffer every 300 um in place of 100 (record r14);
- global routing keeps less capacity from Metal2 and Metal3 (0.5 and 0.3
  in place of 0.65 and 0.5), and after repair routes only the changed
  nets (record r14);
- scan_en held low in the stages' timing but free in every
  repair_design, every port buffered, and a stop on any signal net over
  32 loads (commits ce58635 and 0bdda9a);
- antenna repair by diodes only, up to three rounds after detailed
  routing;
- the ECO stage in the chain, with its antenna rounds and its judgement
  in sessions of their own, keeping its changes only if no figure gets
  worse.

A first start of r15 from commit 9a3a63e was stopped in placement when
the scan_en net of r14 was found; it decided nothing.

Stages
------

Synthesis to placement took 15 minutes, the clock tree 3, global routing
8 and detailed routing 119 with two antenna rounds, on 12 threads, with
other runs on the machine part of the time. Figures of each stage, all
from the fitted estimate:

.. code-block:: text

   place: before setup repair           worst slack max -0.01  tns max -0.02
   place: after repair                  worst slack max -0.09  tns max -0.10
   stage: 0 signal nets over 32 loads
   cts: 6698 register clock pins, mean arrival 2.091 ns, range 1.854 to 2.412 ns
   cts: after repair and legalization   worst slack max 0.05   worst slack min 0.10
   route: after global routing          worst slack max -3.58  worst slack min -0.06  tns max -303.48
   route: incremental global route ended without congestion   (twice)
   route: after repair at global routing
                                        worst slack max -0.41  worst slack min 0.10   tns max -3.21
   route: antenna round 1, 27 nets
   route: antenna round 2, 2 nets
   [INFO DRT-0199]   Number of violations = 0.
   route: after detailed routing, global routing parasitics
                                        worst slack max -0.51  worst slack min -0.10  tns max -0.87

Repair at global routing inserted 83 buffers for slew and capacitance,
then 105 buffers and 93 resized cells for setup and 131 hold buffers; the
global router's antenna repair inserted 426 diodes and left none. The SRAM
clock pins lead the mean register arrival by 0.10 to 0.34 ns at the clock
tree stage. Global routing had no overflow (31.2% of the kept capacity
used); detailed routing ended with 3.91 m of wire against r12's 4.39 m,
and took 16 iterations and stubborn-tile rounds where r12 took 9, since
Metal2 and Metal3 carry more of the wire.

Sign-off
--------

``make signoff`` went on into the ECO stage (below). So that the sign-off
figures could be read within the session, the detailed routing database
was taken through ``make final`` in a build folder of its own, as the
stage does with a rejected ECO (``7_route.odb`` copied as
``7_2_eco.odb``, ``make -o``), and sign-off ran on it in two parts at the
same time, each with its own ``--out``: ``--only drc`` and ``--only``
every other check. A run with ``--only`` is no sign-off and records
nothing, so these figures are in this record and not in
runs/signoff.csv.

.. code-block:: text

   OPEN  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -1.0031 ns (at least 0),
              u_fft/stage[5].rotation.u_twiddle/real_coefficient[8]$_DFF_P_/Q to
              u_fft/stage[5].rotation.u_twiddle/real_part[0][12]$_DFF_P_/D; 62 of 13779 endpoints miss, by 16.85 ns in all
   OPEN  electrical   15 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 6 pins over; worst u_accum/place12285/X 338.1 fF (at most 300)
         fail capacitance/func/typ_1p20V_25C: 1 pins over; worst u_accum/place12285/X 305.3 fF (at most 300)
         (the same two in shift)
   OPEN  clocks       8 of 10 items passed
         fail slew/func/typ_1p20V_25C: 161.08 ps (at most 150),
              u_fft/stage[5].rotation.u_twiddle/shared_part[1][13]$_DFF_P_/CLK; 1 of 6698 pins over
         (the same in shift)
   FAIL  antenna      1 of 2 items passed
         fail pending/*: nothing fails under the pending row havre_esp:antenna: remove the row
   SIGNOFF FAIL havre_esp (not signed off): 24 passed; failed: antenna; open: slack, clocks, electrical;
         not applicable: frozen, rebuilt, levels, faults; not run: drc, record

   (the DRC part)
   PASS  drc          3 of 3 items passed, 4265 s
         note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist,
               RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
         note: density was not checked

Hold passes at both corners in both modes (worst +0.070 ns at fast), as
do slew, fanout, port buffers, port skew (0.255 ns at slow against 0.5),
recovery and removal. No net breaks an antenna rule, so antenna failed
only on its stale pending row, which is now removed. rtl (15 of 22,528
points on 20,000 random cycles), equiv, gatesim, LVS, DRC (the kit's
decks, no marker, 71 minutes), IR drop (0.055% on
VSS, 0.050% on VDD), power (83.8 mW on the workload), bench (one echo
every 136 cycles, pulse start 9 cycles), coverage, mutants and the rest
passed.

The failing setup endpoints by unit:

===================================== =========
Unit                                  Endpoints
===================================== =========
u_fft/stage[5].rotation.u_twiddle     47
u_parser/answer_hold                  6
u_accum bank 1 and bank 3 datapaths   6
u_fft/stage[1].rotation.u_twiddle     3
===================================== =========

Against r12 (the same RTL): setup -4.16 to -1.00 ns and 388 to 62
endpoints (TNS -407.9 to -16.85 ns), hold -0.031 ns to +0.070 ns, slew
pins 243 to 0, capacitance pins 91 to 6, port buffers 78 to 0, clock slew
611 ps at 13 pins to 161 ps at one, port skew 0.513 to 0.255 ns, antenna
nets 1 to 0. The worst paths now lie inside the stage 5 twiddle: its
real multiplier sits north of the east island and half of its product
registers south of it, as in r12 and r14 (placement of r15 read the same
cell counts by band as r14's).

Own checks and hand-off on this database
----------------------------------------

.. code-block:: text

   scan_shift_sim: PASSED: 8 chains of 837 to 838 flip-flops shift unchanged (223 s)
   four_state_sim: PASSED: no control output unknown after the reset (3 s)
   clock_report: slow  registers insertion min 1.785 mean 2.085 max 2.583 ns, skew 0.797 ns
   clock_report: slow  SRAMs     insertion min 1.714 mean 1.845 max 2.062 ns, lead on the register mean 0.023 to 0.372 ns
   clock_report: fast  registers insertion min 0.780 mean 0.913 max 1.157 ns, skew 0.377 ns
   clock_report: fast  SRAMs     insertion min 0.754 mean 0.810 max 0.913 ns, lead on the register mean -0.000 to 0.158 ns
   check_tm2: PASSED
   utilization: FAIL floorplan utilization 53.38% outside 51.0% to 53.0%
   utilization: ok   placed utilization 59.03%, within 52.0% to 65.0%
   handoff_check: PASSED (14 of 14)

The clock report fails on skew (0.797 ns at slow against 0.30; r12 read
1.416 ns), on insertion (2.583 ns against 2.0) and on bank 2's SRAM
clock pins, which lead the register mean by 0.02 ns at slow where the
window starts at 0.10 ns. The utilization check fails at the floorplan
as in r12.

Congestion
----------

.. image:: ../doc/images/havre_esp_congestion.png
   :width: 100%

The global router's congestion heatmap of run r15 after repair, drawn by
scripts/congestion_picture.py from the CSV that the global routing stage
writes (55,755 grid cells, mean 73.6% of the kept capacity, none over
100%). The corridor between the two bank islands and the bank
datapaths' rows along the islands' pin edges are the fullest.

ECO stage
---------

The ECO stage of ``make signoff`` ran on r15's routed database and
rejected its own changes:

.. code-block:: text

   figure                                   before      after
   setup worst slack, slow (ns)             -1.003     -3.460
   setup TNS, slow (ns)                      -16.8      -67.9
   hold worst slack, fast (ns)               0.070      0.054
   pins over the slew limit                      0          0
   pins over the capacitance limit               6          6
   pins over the fanout limit                   30          0
   cells added                                            100
   cells resized                                           65
   nets changed                                           412
   nets rerouted                                         1951
   antenna diodes added                                    22
   routing violations                                       0
   nets over the antenna ratio                   0          0
   ECO rejected: setup worst slack, slow (ns), setup TNS, slow (ns)

Its extraction read the same -1.003 ns as sign-off. The repair and both
detailed routes (the changed nets, then two antenna rounds of 14 and 1
nets in their own session) ran clean, but the rerouted nets came out
longer, as on r12's database, and setup fell to -3.46 ns. The stage
therefore wrote its input unchanged: ``7_2_eco.odb`` equals
``7_route.odb``, and ``make final`` then wrote an ``8_final.odb`` equal,
byte for byte, to the one that the sign-off above read. Sign-off reads no
fanout miss where the ECO's own report reads 30 before; sign-off counts
antenna diodes as capacitance and not as fanout, which is the likely
difference, but this was not checked. The next ECO must route its changed nets
without the detours, or change only cell sizes.

``make signoff`` then went on to its sign-off run. Every check but DRC
finished there with the same result as above (the same passes, the same
three open classes and the stale antenna row), and the run was stopped
during its DRC. It recorded nothing, and
its own checks, hand-off and read-in check did not run in it; they ran
on the same database as described above.
