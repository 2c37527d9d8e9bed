Run r16: release 1.0, make signoff from a clean checkout
=======================================================

This run is the release run of Havre-ESP 1.0. ``make signoff`` started
from a clean clone of commit 5a94672, with build/ a link to an empty
folder under /var/cache, 12 threads, on this 15-core machine with the
placement and global-routing trials of run r17 (3 threads) and one CI
run at low priority beside it. The RTL is the
frozen RTL of commit 6ee200e, and the flow is that of run r15 (commit
0bdda9a): the commits between them change documents, the ECO stage's
reports and the ``make signoff`` recipe, and nothing that a stage reads.

What ran
--------

``make signoff`` rebuilt every stage from synthesis to GDS, the ECO stage
included, in 2 hours 33 minutes:

.. code-block:: text

   stage                     ended     figures (flow estimate)
   synthesis                 15:47     61,852 cells
   floorplan, grid, scan     15:48
   placement                 15:57     after detailed placement -0.09 / -0.10 ns
   clock tree                16:00     register arrivals 1.854 to 2.412 ns at slow; after repair +0.05 / hold +0.10 ns
   global routing            16:08     first route -3.58 / -303.48 ns, after repair -0.41 / -3.21 ns, hold +0.10 ns, no overflow
   detailed routing          17:45     0 violations after two antenna rounds, 3.91 m of wire; -0.51 ns on global routing parasitics
   ECO                       18:17     rejected: -1.003 -> -3.460 ns on its own extraction; input passed on
   final, GDS                18:18

(worst setup slack / TNS at slow unless named; the chain started at 15:45)

Every database up to ``7_route.odb`` is byte for byte run r15's, and the
ECO's table equals r15's line for line, so ``8_final.odb`` is r15's
final database too.

The chain's sign-off step then stopped at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Commit 5a94672 had given the sign-off run ``--release`` beside
``--record``, which signoff refuses. The own checks that followed ran
(scan shift, four-state, TopMetal2 pass; clock report and utilization
fail as below), and the hand-off step then started the ECO stage again:
a rejected ECO wrote its input with the input's date, older than the
stage's sum file, so make took it for stale. That second ECO was
stopped. Commit db5d927 fixes both: the sign-off run records again, the
release bars need a run of their own, a stage's output is touched when
it is written, and the steps after the final database are
``make signoff-checks``. Nothing that a stage reads changed, so the
built databases stand for db5d927 too. In the same clone, with db5d927
checked out and the ECO's output touched as the fixed recipe would have
done, ``make signoff-checks`` ran the rest of ``make signoff``: the
sign-off run with ``--record``, the own checks, the hand-off views and
their read-in check.

Sign-off
--------

``signoff run signoff/havre_esp.toml --record`` on the final database
took 74 minutes (18:45 to 19:59); DRC took 73 of them (4,378 s),
beside the other checks, and ended last. Its summary, with the pending rows' text left out:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock, design, bench, size, placement, structure, antenna, grid, crossings, parasitics,
         corners, equiv, coverage, macros, mutants, exceptions, constrained, sdc, gatesim, power,
         ir, routing, rtl, lvs, drc (4378 s), goals
   OPEN  electrical   15 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 6 pins over; worst u_accum/place12285/X 338.1 fF (at most 300),
              u_accum/place9238/X 336.3 fF (at most 300)
         fail capacitance/func/typ_1p20V_25C: 1 pins over; worst u_accum/place12285/X 305.3 fF (at most 300)
         (the same two in shift)
   OPEN  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -1.0031 ns (at least 0),
              u_fft/stage[5].rotation.u_twiddle/real_coefficient[8]$_DFF_P_/Q to
              u_fft/stage[5].rotation.u_twiddle/real_part[0][12]$_DFF_P_/D; 62 of 13779 endpoints miss, by 16.85 ns in all
   OPEN  clocks       8 of 10 items passed
         fail slew/func/typ_1p20V_25C: 161.08 ps (at most 150),
              u_fft/stage[5].rotation.u_twiddle/shared_part[1][13]$_DFF_P_/CLK; 1 of 6698 pins over
         (the same in shift)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_stall_cycles=0 bench_echo_cycles=136 bench_pulse_start_cycles=9 synth_cells=61852
            die_area_um2=2.9008e+06 core_area_um2=2.824e+06 cell_area_um2=1.015e+06 wire_length_um=3.9097e+06
            power_mw=83.828 period_ns=7.27 setup_slack_ns=-1.0031 hold_slack_ns=0.069806 timed_endpoints=28715
   SIGNOFF OPEN havre_esp (not signed off): 26 passed; open: slack, clocks, electrical;
         not applicable: frozen, rebuilt, levels, faults, record

Every figure equals run r15's, which signed off the same final database
in two ``--only`` parts: the failing endpoints by unit (47 in the stage
5 twiddle, 6 into ``u_parser/answer_hold``, 6 in the bank 1 and bank 3
datapaths, 3 in the stage 1 twiddle), hold (+0.070 ns at fast), port
skew (0.255 ns), IR drop (0.055% on VSS), power (83.8 mW), the bench
(one echo every 136 cycles with no stall, pulse start 9 cycles), rtl (15
of 22,528 points on 20,000 random cycles) and DRC with no marker. The
record r15 gives the causes. runs/signoff.csv now holds this run's
figures in place of r12's.

The three open checks are the rows of signoff/pending, each now naming
r16. The release bars were not applied: ``--release`` fails every open
item, and signoff takes it only in a run without ``--record``.

Own checks
----------

``make own-checks``, run by ``make signoff-checks`` on the final database
and the sign-off run's parasitics:

.. code-block:: text

   scan_shift_sim: PASSED: 8 chains of 837 to 838 flip-flops shift unchanged (180 s)
   four_state_sim: PASSED: no control output unknown after the reset (2 s)
   clock_report: slow  registers insertion min 1.785 mean 2.085 max 2.583 ns, skew 0.797 ns
   clock_report: slow  SRAMs     insertion min 1.714 mean 1.845 max 2.062 ns, lead on the register mean 0.023 to 0.372 ns
   clock_report: fast  registers insertion min 0.780 mean 0.913 max 1.157 ns, skew 0.377 ns
   clock_report: fast  SRAMs     insertion min 0.754 mean 0.810 max 0.913 ns, lead on the register mean -0.000 to 0.158 ns
   clock_report: FAILED (skew and SRAM lead at both corners, insertion at slow)
   check_tm2: PASSED
   utilization: FAIL floorplan utilization 53.38% outside 51.0% to 53.0%
   utilization: ok   placed utilization 59.03%, within 52.0% to 65.0%
   own-checks: FAILED: clock-report utilization

These equal run r15's. The chain's own first pass of the own checks,
before the second ECO was stopped, gave the same for scan shift,
four-state, TopMetal2 and utilization; its clock report stopped with an
error, since the refused sign-off run had written no parasitics.

Views and read-in check
-----------------------

``make handoff`` wrote the views under build/havre_esp/views (each
Liberty model and each corner's SPEF in a session with only its corner
loaded), and ``make handoff-check`` read them in fresh sessions. All 14
checks passed:

.. code-block:: text

   handoff_check: ok   views: 10 of 10 present
   handoff_check: ok   sdc func alone: 385 lines
   handoff_check: ok   sdc shift alone: 382 lines
   handoff_check: ok   lef read: macro havre_esp BLOCK, 124 pins
   handoff_check: ok   pins: 122 pins, south order against doc/integration.rst
   handoff_check: ok   gds: top cell havre_esp, box (0.000, 0.000) to (2270.400, 1277.640) um, 0 TopMetal2 shapes,
                       LEF size 2270.400 x 1277.640 um
   handoff_check: ok   liberty slow: model cell havre_esp_slow/havre_esp, 128 pins
   handoff_check: ok   liberty fast: model cell havre_esp_fast/havre_esp, 128 pins
   handoff_check: ok   netlist slow func: linked 70121 instances, every loaded net annotated (522 floating outputs without a wire)
   (the same for slow shift, fast func and fast shift)
   handoff_check: ok   model slow against flat: 204 figures, setup and latest output judged within 20 ps
   handoff_check: ok   model fast against flat: 204 figures, setup and latest output judged within 20 ps
   handoff_check: PASSED

The Liberty-against-flat table equals r15's to the last digit (hand-off
record, section "Views of r15" and "Views of r16"): setup at the stream
inputs and the latest clock-to-output at the stream outputs agree within
1.2 ps at both corners; the earliest clock-to-output, which is not
judged, is 114 to 330 ps later in the models than in flat timing.

``make signoff-checks`` ended with status 2 (84 minutes), since the
sign-off run is open and the own checks fail.
