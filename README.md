# Havre-ESP

Havre-ESP is the echo slice processor of a spaceborne Ku-band
scatterometer. It takes radar echoes and configuration packets on a 32-bit
AXI4-Stream input, dechirps each echo, transforms it with a 128-point FFT,
adds the power of every bin into one of 1,024 saturating sums chosen by
beam, azimuth cell and slice, and sends each closed azimuth cell to the
science data formatter on a 64-bit AXI4-Stream output. It is hardened as
one flat block, `havre_esp`, on IHP SG13G2 at 137.5 MHz with eight SRAM
macros.

![Placed cells by unit, run r27](doc/images/havre_esp_units.png)

The picture shows the routed block of run r27 with its
cells coloured by unit, drawn from the final DEF by
`scripts/unit_picture.py` (`make unit-picture`): the two FFT delay lines
and the slice table in a row along the north edge, the reference table
in the south-west corner, and the four accumulator banks back to back in
two islands east of the centre, each bank's datapath in the band on its
own pin edge. The FFT (teal) fills most of the core; the readout (pink)
and the accumulator's shared logic (purple) sit between the islands and
the stream pins, and the mixer under the first delay line. The global
routing congestion map of run r27 is doc/images/havre_esp_congestion.png
(mean 72.5%, no cell over 100%), and the records are runs/r25.rst (runs
r25 to r26) and runs/r27.rst.

The block is **not signed off** at the present RTL. In run r27,
`make signoff` rebuilt every stage from synthesis to GDS from a clean
checkout of commit 35a7686, the two ECO rounds included, with the three
repairs of the memory-test refusal, the `rst_n` gates on the stream
handshake and the hand-off models' early arcs. Its sign-off run ended in
SIGNOFF FAIL with 28 checks passed and one failed: setup at slow misses by
0.029 ns at 2 of 13,778 endpoints, both in the power squarer (slack).
Hold (+0.052 ns at fast), electrical, clocks, rtl, DRC with no marker and
LVS pass. The slack miss is listed in `signoff/pending`, but that row was
added while the run went on, after it had read the list, so the verdict
is FAIL rather than OPEN. The own scan shift, four-state, reset-ports and
TopMetal2 checks pass, and the hand-off views pass their read-in check,
early and hold figures included. The clock report and utilization still
fail. The placement of the mended netlist needed three fixes first (runs
r25 to r26). The layout of run r23 (commit 7c18211) was signed off
(SIGNOFF PASS, repeated byte for byte by run r24), but it lacks the three
repairs. Release 1.0 is commit db5d927, built by run r16 (section
Release 1.0), which missed setup by 1.00 ns and also failed electrical
and clocks.

## Targets and results

Figures name the run that made them. Sign-off figures are extracted from
the routed layout, at the slow corner (1.08 V, 125 C) for setup and the
fast corner for hold, with 5% derates and the specified uncertainty.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| clock | clk_core 137.5 MHz (7.27 ns), setup at slow with OCV | missed by 0.029 ns at 2 of 13,778 endpoints (TNS -0.046 ns), both in the power squarer | r27 sign-off |
| hold | met at the fast corner | met in both modes at both corners; worst +0.052 ns at fast | r27 sign-off |
| SRAM clock | SRAMs clocked a few hundred ps early | 0.097 to 0.386 ns ahead of the mean register arrival at slow and 0.038 to 0.172 ns at fast, on the extracted layout; bank 1 is under the own minimums of 0.10 and 0.05 ns | r27 clock report |
| input stream | 2.9 ns outside the block | met; no input register among the misses | r27 sign-off |
| output stream | 3.6 ns outside the block | met; port registers within sign-off's 0.5 ns of the mean clock arrival | r27 sign-off (clocks) |
| lone reset | no port accepts a transfer while the logic behind it is in reset | the fall of `rst_n`, at most 1.5 ns after a clk_core edge, reaches the three handshake outputs within their output budgets: worst slack 0.766 ns at slow (m_axis_tvalid) and hold 0.300 ns at fast | r27 own checks (reset-ports) and sign-off |
| modes | functional, and scan shift at 25 MHz | both timed; shift mode passes every check | r27 sign-off |
| scan | full scan, 8 balanced chains | 8 chains of 837 and 838 flip-flops; a pattern flushes through each chain of the routed netlist | r27 own checks |
| outline | 52% starting utilization, fixed at RTL freeze | die 2270.40 x 1277.64 um; 52.06% at the freeze, 53.37% after the two later RTL changes | r27 |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | as required; no TopMetal2 shape | r27 |
| static IR drop | 3% per rail | 0.08% (0.98 mV) on VSS, 0.07% (0.89 mV) on VDD, at the workload's 80.46 mW | r27 sign-off |
| throughput | one echo of N samples every N + 8 cycles, no backpressure | one 128-sample echo every 136 cycles, 0 stall cycles | r27 sign-off (bench) |
| pulse start | first sample mixed within 12 cycles of the header | 9 cycles, 10 under backpressure | r27 sign-off (bench) |
| bit-exact results | all runs against the model, on RTL and netlists | 9 runs pass on the RTL, the synthesized and the routed netlist | r27 sign-off (bench, gatesim) |
| RTL against layout | final netlist matches the RTL | proved but for 16 of 22,528 points, which pass 20,000 random cycles | r27 sign-off (rtl) |
| coverage and mutants | 90% lines and branches | 99.47% lines, 99.25% branches; 30 of 30 and 19 of 20 mutants caught | r27 sign-off |
| size | about 34,000 cells | 69,616 placed cells with FFT_POINTS = 128 | r27 |
| electrical | Liberty limits | slew, capacitance and fanout met | r27 sign-off |
| clock slew | 150 ps at register clock pins, typical corner | met | r27 sign-off (clocks) |
| antennas | kit rule | no net over the ratio | r27 sign-off |
| DRC and LVS | kit decks, no waiver | both pass; DRC with no marker in 67 minutes (SRAMs as the kit's black boxes, density not checked by sign-off) | r27 sign-off |
| hand-off views | read in at chip level without edits | `make handoff-check` passes all 14 checks; the models agree with flat timing within 0.9 ps on every setup, hold, latest and earliest figure at both corners (tolerances 20 ps and 10 ps) | r27 |
| sign-off | SIGNOFF PASS at every corner and mode | SIGNOFF FAIL: 28 checks pass, and slack fails on setup at slow (-0.029 ns), which `signoff/pending` lists | r27 |

## Open items

Each item is a figure of run r27 unless it names another run.

- Setup at slow misses by 0.029 ns (TNS -0.046 ns) at
  `u_power/im_high_low[15]` and `[14]`, at the end of a 24-gate path of
  the power squarer from the stage 6 butterfly output. No stage on it is
  a weak driver on a long net, and its capture clock arrives 0.142 ns
  before its launch clock, so the ECO's repair stopped at -0.028 ns
  (RSZ-0062). Useful skew on that register or a third ECO round was not
  tried.
- Bank 1's SRAM clock pins lead the mean register arrival by 0.097 ns at
  slow and 0.038 ns at fast, under the own minimums of 0.10 and 0.05 ns.
- The clock report finds the register arrivals spread over 0.692 ns at
  slow (own budget 0.30 ns) and 0.397 ns at fast (0.17 ns), and an
  insertion delay of 2.191 ns (2.0 ns). On run r22's layout, which had
  the same tree, the late tail was the 626 registers below 16 free-tree
  clock nets that the router takes round the bank SRAMs, at 1.6 to 2.9
  times their placement estimate. A trial tree that moves those buffers
  beyond the SRAMs (branch clock-tree-srams, run r23e) gave 0.442 ns and
  2.092 ns at global routing, but moved bank 0's SRAM lead under its
  minimum and raised TNS; it is not merged. Sign-off's own clock checks
  pass.
- The ECO's estimate after repair reads better than its extraction,
  because every round routes about 1,500 untouched nets again (those
  with off-grid pin access) and estimates the changed nets from
  placement. In r27 the second round's estimate read -0.028 ns and its
  extraction -0.029 ns.
- The starting utilization of the frozen outline is 53.38% after the two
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
the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make check` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, the floorplan check, `signoff run --early` on the placed database and the `rst_n` handshake timing on it with ideal clocks |
| `make synth`, `make floorplan`, `make pdn`, `make scan`, `make place`, `make cts`, `make groute`, `make route`, `make final` | the flow stage by stage; each saves a database under build/flow |
| `make eco`, `make eco2`, `make eco3` | three repair rounds on the routed database, each from its own extraction. In the first two, weak drivers of long nets on near-critical paths get a buffer, then setup and hold repair run. The third only delays the capture clock of each register still short of the setup margin, by a buffer of its own on its clock pin, where the register's launched paths keep the setup margin and its hold checks the hold margin (flow/scripts/eco_skew.tcl). The changed nets are routed again, with antenna rounds in a session of their own. Each round keeps its changes only if no slack or limit figure gets worse and the routing is clean, and `make final` reads the third round's output (runs r14, r23, r28) |
| `make handoff HANDOFF_SPEF_DIR=DIR` | the hand-off views (GDS, LEF, Liberty and SPEF for each corner, netlist, one SDC for each mode and the pin table) under build/havre_esp/views, each corner from the sign-off run's SPEF of that corner in DIR (`make signoff-checks` passes it) |
| `make handoff-check` | reads every view in fresh sessions as the chip would and compares the Liberty models with flat timing: setup and latest outputs within 20 ps, hold and earliest outputs within 10 ps |
| `make unit-picture`, `make congestion-picture` | the placed cells by unit and the global routing congestion map, as in doc/images |
| `make calibrate-rc CALIBRATE_RUN=NAME` | fits the flow's wire estimate (flow/settings/rc.tcl) to a routed run's DEF and its sign-off SPEF (run r14) |
| `make own-checks` | the project's own checks: scan shift simulation, four-state run, clock report, the fall of `rst_n` at the stream handshake (`make reset-ports`), TopMetal2 spacing, utilization |
| `make signoff` | every stage from a clean checkout to GDS, then `make signoff-checks`: the full sign-off (recorded in runs/signoff.csv), the own checks, the hand-off views and their read-in check |
| `make signoff-checks SIGNOFF_FLAGS=--release` | the same steps on the built database with the release bars (an item open in signoff/pending fails), in a run of its own, since signoff refuses `--release` with `--record` |
| `make review-cases` | builds the testbench with Verilator and runs the cases that the RTL still fails, after checking that each matches the model's output; it exits non-zero while one fails. No case is open, so it says so and runs nothing |
| `python3 tests/gen_cases.py` | regenerates the bench cases from the reference model |

In run r27, `make signoff` rebuilt every stage from a clean checkout on
12 threads: synthesis to placement took 17 minutes, the clock tree 4,
global routing with its repairs 5, detailed routing with its antenna
rounds 52 (a CI run shared the machine for part of it), the two ECO
rounds 17 and 23, and the final views and GDS 1. The sign-off run then
took 70 minutes, with DRC ending last, and the own checks and the views
with their read-in check about 20 more.

Build products go to `build/`, which you can make a link to a folder with
room, such as one under /var/cache.
