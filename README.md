# Havre-ESP

Havre-ESP is the echo slice processor of a spaceborne Ku-band
scatterometer. It takes radar echoes and configuration packets on a 32-bit
AXI4-Stream input, dechirps each echo, transforms it with a 128-point FFT,
adds the power of every bin into one of 1,024 saturating sums chosen by
beam, azimuth cell and slice, and sends each closed azimuth cell to the
science data formatter on a 64-bit AXI4-Stream output. It is hardened as
one flat block, `havre_esp`, on IHP SG13G2 at 137.5 MHz with eight SRAM
macros.

![Placed cells by unit, run r32](doc/images/havre_esp_units.png)

The picture shows the routed block of run r32 with its
cells coloured by unit, drawn from the final DEF by
`scripts/unit_picture.py` (`make unit-picture`): the two FFT delay lines
and the slice table in a row along the north edge, the reference table
in the south-west corner, and the four accumulator banks back to back,
one row apart, in two islands east of the centre, each bank's datapath in
the band on its own pin edge. The FFT (teal) fills most of the core; the readout (pink)
and the accumulator's shared logic (purple) sit between the islands and
the stream pins, and the mixer under the first delay line. The global
routing congestion map of run r32 is doc/images/havre_esp_congestion.png
(mean 72.6%, no cell over 100%), and the records are runs/r25.rst (runs
r25 to r26), runs/r27.rst to runs/r32.rst.

![Routed layout, run r32](doc/images/havre_esp_routed.png)

The routed layout of run r32, drawn by KLayout from the GDS by
`scripts/picture.py` (`make picture`), each layer from Metal1 to
TopMetal1 in a colour of its own (Metal2 red, Metal3 green, Metal4
orange, Metal5 light blue, TopMetal1 grey).

The block is **signed off** at the present RTL. Run r32 rebuilt every
stage from synthesis to GDS from a clean checkout of commit 4b2a902 in
one `make signoff` (runs/r32.rst). Its sign-off run, with the kit's main
and extra DRC rules, ended in SIGNOFF PASS: 28 checks passed, none failed
or open, and lock, frozen, rebuilt, levels, faults and record had nothing
to judge (the clone had no specification lock beside it). The same
sign-off in the working checkout, on databases with the same md5 sums,
passed 30 checks, the lock and the record among them. Setup at slow reads +0.080 ns and hold at fast +0.077 ns. The two
banks of each island stand one row (3.78 um) apart: abutting, the kit's
SRAMs broke the kit's rules NW.b and M2.b along the seam, which sign-off's
DRC does not see, since it takes the kit's SRAMs as black boxes. The own
macro-edge DRC runs the kit's main and extra rules along every macro edge
and stands in for that part (Open items). The clock tree stage gives the
loads of each clock-gated branch copies of the branch's root buffer beside
its gate instead of a buffer level of their own, so the register arrivals
spread over 0.556 ns at slow and 0.299 ns at fast with an insertion delay
of 2.027 ns, and every SRAM's clock leads the register mean by 0.102 to
0.343 ns at slow and 0.060 to 0.163 ns at fast. The third ECO round
delays the capture clocks of two accumulator bank registers by one buffer
each. The own scan shift, four-state, reset-ports and TopMetal2 checks
pass, and the hand-off views pass their read-in check. The macro-edge DRC
passes on r32's GDS in its present form (commit 6f40812), which ran after
the `make signoff`; the form of commit 4b2a902 that `make signoff` ran
failed on 72 off-grid Metal1 pin shapes inside the kit's single-port
SRAMs, which the present form lists as the kit's own. The own clock report fails on the own skew and insertion budgets,
and utilization fails (Open items). The release bars were not applied.
Release 1.0 is commit db5d927, built by run r16 (section Release 1.0),
which missed setup by 1.00 ns and also failed electrical and clocks.

## Targets and results

Figures name the run that made them. Sign-off figures are extracted from
the routed layout, at the slow corner (1.08 V, 125 C) for setup and the
fast corner for hold, with 5% derates and the specified uncertainty.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| clock | clk_core 137.5 MHz (7.27 ns), setup at slow with OCV | met: worst +0.080 ns at slow, in functional mode | r32 sign-off |
| hold | met at the fast corner | met in both modes at both corners; worst +0.077 ns at fast | r32 sign-off |
| SRAM clock | SRAMs clocked a few hundred ps early | 0.102 to 0.343 ns ahead of the mean register arrival at slow and 0.060 to 0.163 ns at fast, on the extracted layout; every SRAM within the own minimums of 0.10 and 0.05 ns | r32 clock report |
| input stream | 2.9 ns outside the block | met at both corners | r32 sign-off |
| output stream | 3.6 ns outside the block | met; port registers within sign-off's 0.5 ns of the mean clock arrival | r32 sign-off (clocks) |
| lone reset | no port accepts a transfer while the logic behind it is in reset | the fall of `rst_n`, at most 1.5 ns after a clk_core edge, reaches the three handshake outputs within their output budgets: worst slack 0.577 ns at slow (m_axis_tvalid) and hold 0.319 ns at fast (s_axis_tready) | r32 own checks (reset-ports) and sign-off |
| modes | functional, and scan shift at 25 MHz | both timed; shift mode passes every check | r32 sign-off |
| scan | full scan, 8 balanced chains | 8 chains of 837 and 838 flip-flops; a pattern flushes through each chain of the routed netlist | r32 own checks |
| outline | 52% starting utilization, fixed at RTL freeze | die 2270.40 x 1277.64 um; 52.06% at the freeze, 53.37% after the two later RTL changes | r32 |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | as required; no TopMetal2 shape | r32 |
| static IR drop | 3% per rail | 0.064% (0.77 mV) on VSS and on VDD, at the workload's 80.36 mW | r32 sign-off |
| throughput | one echo of N samples every N + 8 cycles, no backpressure | one 128-sample echo every 136 cycles, 0 stall cycles | r32 sign-off (bench) |
| pulse start | first sample mixed within 12 cycles of the header | 9 cycles, 10 under backpressure | r32 sign-off (bench) |
| bit-exact results | all runs against the model, on RTL and netlists | 9 runs pass on the RTL, the synthesized and the routed netlist | r32 sign-off (bench, gatesim) |
| RTL against layout | final netlist matches the RTL | proved but for 16 of 22,528 points, which pass 64 random runs of 20,000 cycles | r32 sign-off (rtl) |
| coverage and mutants | 90% lines and branches | 99.47% lines, 99.25% branches; 30 of 30 and 19 of 20 mutants caught | r32 sign-off |
| size | about 34,000 cells | 69,818 placed cells with FFT_POINTS = 128 | r32 |
| electrical | Liberty limits | slew, capacitance and fanout met | r32 sign-off |
| clock slew | 150 ps at register clock pins, typical corner | met | r32 sign-off (clocks) |
| antennas | kit rule | no net over the ratio | r32 sign-off |
| DRC and LVS | kit decks, no waiver | both pass; DRC with the kit's main and extra rules and no marker in 37 minutes (the kit's SRAMs as black boxes, density not checked by sign-off); the own macro-edge DRC, the kit's main and extra rules on bands along every macro edge, finds no marker of the layout | r32 sign-off and own checks |
| hand-off views | read in at chip level without edits | `make handoff-check` passes all 14 checks; the models agree with flat timing within 1.1 ps on every setup, hold, latest and earliest figure at both corners (tolerances 20 ps and 10 ps) | r32 |
| sign-off | SIGNOFF PASS at every corner and mode | SIGNOFF PASS: 28 checks pass, none open (30 with the lock and the record in the working checkout) | r32 |

## Open items

Each item is a figure of run r32 unless it names another run.

- Sign-off's DRC takes the kit's SRAMs as black boxes and does not check
  inside them (its own note), so it cannot see a macro's shapes against a
  neighbouring macro's: it passed run r31, whose abutting banks broke the
  kit's rules NW.b and M2.b along their seam. `signoff/pending` holds a
  'tool:' row for it, and the own macro-edge DRC (`make macro-drc`,
  scripts/check_macro_drc.py) stands in: it cuts bands 15 um either side
  of every macro edge out of the GDS, runs the kit's main and extra rules
  on them, and fails on any marker that is neither within 2 um of the cut
  line nor one that the same macro makes alone in the same orientation.
  On r32 it finds none. Its limits: it sees only those bands, and it
  cannot judge a rule near the cut line or one that reaches further than
  the band.
- The clock report finds the register arrivals spread over 0.556 ns at
  slow (own budget 0.30 ns) and 0.299 ns at fast (0.17 ns), and an
  insertion delay of 2.027 ns (2.0 ns), inside run r23's 0.629 ns,
  0.338 ns and 2.134 ns, but over run r31's 0.468 ns and 0.273 ns, whose
  lower banks stood one row higher. The arrivals of r32 were not probed
  further. Sign-off's own clock checks pass.
- Setup holds by 0.080 ns at slow with the third ECO round, which delays
  the capture clocks of `u_accum/g_bank[2].u_bank/select0[1]` and
  `u_accum/g_bank[3].u_bank/bypass1[30]` by one `sg13g2_buf_1` each
  (about 0.10 ns at slow). Without the round the layout misses setup by
  0.023 ns (the second round's extraction). The hold checks into the
  delayed registers keep at least 0.130 ns at fast on the round's
  estimate.
- Every ECO round routes about 1,540 untouched nets again (those with
  off-grid pin access) and estimates the changed nets from placement. In
  r32 the third round's estimate read +0.076 ns and its extraction
  +0.080 ns.
- The starting utilization of the frozen outline is 53.37% after the two
  RTL changes since the freeze, against 52%.
- The gate of `rst_n` on the three handshake outputs cannot be seen in
  zero-delay simulation, because the registers behind it are cleared at
  once: the previous top without the gate passes the reset run. The gate
  is covered by the functional-mode timing and `make reset-ports` only.
- The placed cell count is twice the planned 34,000. The three twiddle
  multipliers and the mixer take about 22,000 cells at any FFT length.
- One mutant of the default draw and five of a second draw survive; no
  input within the specification reaches them (record "Bench, coverage and mutants").

## Release 1.0

- Commit: db5d927. Its RTL is the frozen RTL of commit 6ee200e.
- Run: r16 (record runs/r16.rst). `make signoff` ran from a clean clone
  of 5a94672, with build/ a link to an empty folder under /var/cache, and
  rebuilt every stage from synthesis to GDS, the ECO stage included, in
  2 hours 33 minutes on 12 threads. Its sign-off step stopped at once,
  because that commit gave signoff `--release` beside `--record`, which
  it refuses. Commit db5d927 fixes the recipe and changes nothing that a
  stage reads; with it checked out in the same clone, `make
  signoff-checks` ran the rest of `make signoff` on the built databases:
  the sign-off run with `--record` (written to runs/signoff.csv), the
  own checks, the views and their read-in check.
- Verdict: SIGNOFF OPEN, not signed off. 26 checks pass (DRC with no
  marker, LVS, hold, rtl, equiv, gatesim, IR drop, power, bench,
  coverage and mutants among them); slack, clocks and electrical are open
  on the rows of `signoff/pending`. The own checks pass scan shift,
  four-state and TopMetal2, and fail the clock report and utilization.
- Views: `make handoff` writes them under build/havre_esp/views from the
  final database: GDS, LEF abstract, routed netlist, SPEF at slow and
  fast, a Liberty model at slow and at fast (each in a session with only
  its corner loaded, from an SDC without driving cells), one SDC for each
  mode (func, shift), written by the tool, and the pin table.
  `make handoff-check` reads each of them in fresh sessions as the chip
  would. All 14 of its checks pass, and the Liberty models agree with
  flat timing of the routed netlist and its SPEF within 1.2 ps on every
  judged figure (table in the hand-off record, section "Views of r15",
  which r16 repeats line for line).
- Exit-criteria runs: the workload run sends one 128-sample echo every
  136 cycles with no stall (sign-off's bench); the hazard run, with
  same-sum updates one, two and three cycles apart, matches the model
  bit-exact on the RTL (bench) and on the routed netlist (gatesim).
- Open, each with its figure: setup -1.00 ns at slow (62 endpoints, TNS
  -16.85 ns); 6 pins over the capacitance limit (338 fF against 300);
  register clock slew 161 ps at one pin (150 ps); the clock report's
  skew 0.797 ns at slow (0.30 ns), insertion 2.583 ns (2.0 ns) and bank
  2's SRAM lead 0.023 ns (from 0.10 ns); starting utilization 53.38%
  (52% within one point); review row L2 with no bench case; the ECO stage
  rejects its own changes. The release bars (`--release`) were not
  applied: with these items open the run would fail them.

## RTL freeze

The RTL was frozen after run r09, with the outline that 52% starting
utilization gave: a die of 2270.40 x 1277.64 um around a core of
2250.24 x 1254.96 um, set in `flow/settings/floorplan.tcl`. Two changes
were made since, each with its reason in the run record r12: the
register-read answer gets a register of its own (commit 1d4da25) and the
twiddle's shared product is registered (commit 6ee200e). The frozen RTL
is that of commit 6ee200e, and the floorplan stage stops if a netlist no
longer gives 53% within one point in the outline.

## Documents

| Document | Contents |
|---|---|
| Havre-ESP design plan | units, unit interfaces, pipeline, memories, clocks and sizes |
| Havre-ESP floorplan | outline, macros, channels, pins and power grid, derived from the synthesized area |
| Havre-ESP interface | ports, packets, registers, arithmetic and the outcome wherever requests meet |
| Havre-ESP integration notes | pin order, views and what the chip needs to read the block in |
| Design review | the review findings, their fixes and the runs that cover them |
| run records | the runs table and a record of each run that decided something, under runs/ |

The documents are in doc/ as reStructuredText.

## Tools

The project needs these installed tools: `signoff` (the sign-off command,
1.6 or later), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and
Yosys, Verilator 5, Icarus Verilog, KLayout, Python 3.11 with pytest, and
the IHP SG13G2 kit in `$PDK_ROOT`, whose KLayout DRC runner the macro-edge
DRC calls with the Python in `$PYTHON_EXE` (which has the klayout module).

## Use

| Command | What it does |
|---|---|
| `make check` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, the floorplan check, `signoff run --early` on the placed database and the `rst_n` handshake timing on it with ideal clocks |
| `make synth`, `make floorplan`, `make pdn`, `make scan`, `make place`, `make cts`, `make groute`, `make route`, `make final` | the flow stage by stage; each saves a database under build/flow |
| `make eco`, `make eco2`, `make eco3` | three repair rounds on the routed database, each from its own extraction. In the first two, weak drivers of long nets on near-critical paths get a buffer, then setup and hold repair run. The third only delays the capture clock of each register still short of the setup margin, by up to three buffers in a chain on its clock pin, each kept only where the endpoint gains, the register's launched paths keep the setup margin and its hold checks keep 0.06 ns at both corners (flow/scripts/eco_skew.tcl). The changed nets are routed again, with antenna rounds in a session of their own. Each round times the extracted wires with the SDC read after the extraction, as sign-off does, and keeps its changes only if no slack or limit figure gets worse and the routing is clean, and `make final` reads the third round's output (runs r14, r23, r28, r29, r30) |
| `make handoff HANDOFF_SPEF_DIR=DIR` | the hand-off views (GDS, LEF, Liberty and SPEF for each corner, netlist, one SDC for each mode and the pin table) under build/havre_esp/views, each corner from the sign-off run's SPEF of that corner in DIR (`make signoff-checks` passes it) |
| `make handoff-check` | reads every view in fresh sessions as the chip would and compares the Liberty models with flat timing: setup and latest outputs within 20 ps, hold and earliest outputs within 10 ps |
| `make unit-picture`, `make congestion-picture`, `make picture` | the placed cells by unit, the global routing congestion map and the routed layout from the GDS, as in doc/images |
| `make calibrate-rc CALIBRATE_RUN=NAME` | fits the flow's wire estimate (flow/settings/rc.tcl) to a routed run's DEF and its sign-off SPEF (run r14) |
| `make own-checks` | the project's own checks: scan shift simulation, four-state run, clock report, the fall of `rst_n` at the stream handshake (`make reset-ports`), TopMetal2 spacing, the macro-edge DRC (`make macro-drc`: the kit's main and extra rules on bands along every SRAM edge of the GDS, which sign-off's DRC does not check inside), utilization |
| `make signoff` | every stage from a clean checkout to GDS, then `make signoff-checks`: the full sign-off (recorded in runs/signoff.csv), the own checks, the hand-off views and their read-in check. It exits non-zero if any of them fails, and so does while the own clock report and utilization fail |
| `make signoff-checks SIGNOFF_FLAGS=--release` | the same steps on the built database with the release bars (an item open in signoff/pending fails), in a run of its own, since signoff refuses `--release` with `--record` |
| `make review-cases` | builds the testbench with Verilator and runs the cases that the RTL still fails, after checking that each matches the model's output; it exits non-zero while one fails. No case is open, so it says so and runs nothing |
| `python3 tests/gen_cases.py` | regenerates the bench cases from the reference model |

In run r32, on 12 threads, synthesis to placement took 14 minutes, the
clock tree 3, global routing with its repairs 4, detailed routing with
its antenna rounds 35, the three ECO rounds 12, 6 and 6, and the final
views and GDS under 1. The sign-off run then took 37 minutes, with DRC
(main and extra rules) ending last after 37, and the own checks and the
views with their read-in check 28 more, 25 of them the macro-edge DRC:
2 hours 26 minutes in all. The machine was running a second build and a
CI run beside it; run r31, alone on the machine and with the main DRC
rules only, took 1 hour 40 minutes.

Build products go to `build/`, which you can make a link to a folder with
room, such as one under /var/cache.
