# Havre-ESP

Havre-ESP is the echo slice processor of a spaceborne Ku-band
scatterometer. It takes radar echoes and configuration packets on a 32-bit
AXI4-Stream input, dechirps each echo, transforms it with a 128-point FFT,
adds the power of every bin into one of 1,024 saturating sums chosen by
beam, azimuth cell and slice, and sends each closed azimuth cell to the
science data formatter on a 64-bit AXI4-Stream output. It is hardened as
one flat block, `havre_esp`, on IHP SG13G2 at 137.5 MHz with eight SRAM
macros.

![Placed cells by unit, run r23](doc/images/havre_esp_units.png)

The picture shows the routed block of run r23 with its
cells coloured by unit, drawn from the final DEF by
`scripts/unit_picture.py` (`make unit-picture`): the two FFT delay lines
and the slice table in a row along the north edge, the reference table
in the south-west corner, and the four accumulator banks back to back in
two islands east of the centre, each bank's datapath on its own pin
edge. The FFT (teal) fills most of the core; the readout (pink) sits
between the islands and the output stream pins, and the mixer under the
first delay line. The global routing congestion map of run r23 is
doc/images/havre_esp_congestion.png (mean 72.8%, no cell over 100%),
and the record is runs/r23.rst.

The block is **signed off**. In run r23, `make signoff` rebuilt every
stage from synthesis to GDS from a clean checkout, the two ECO rounds
included. Its sign-off step found setup met and failed the slack check
only because the pending row for setup slack no longer had anything
under it, so that step was stopped. With the row removed (commit
4209028), the sign-off run on the same databases ended in SIGNOFF PASS:
29 checks passed, among them setup and hold at both corners in
both modes (setup +0.078 ns at slow, hold +0.098 ns at fast), electrical,
clocks, rtl, DRC with no marker and LVS. The own scan shift, four-state
and TopMetal2 checks pass, and the hand-off views pass their read-in
check. A second `make signoff` from a clean checkout of commit d844135
(run r24) rebuilt the same databases byte for byte (the GDS but for its
time stamps) and ended in SIGNOFF
PASS in one command. Two own checks still fail: the clock report (register skew
0.629 ns at slow against 0.30 ns, insertion 2.134 ns against 2.0 ns) and
utilization (53.38% against 52%). They are listed below the table and in
`signoff/pending`, with review row L2. Release 1.0 is commit db5d927,
built by run r16 (section Release 1.0), which missed setup by 1.00 ns
and also failed electrical and clocks.

## Targets and results

Figures name the run that made them. Sign-off figures are extracted from
the routed layout, at the slow corner (1.08 V, 125 C) for setup and the
fast corner for hold, with 5% derates and the specified uncertainty.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| clock | clk_core 137.5 MHz (7.27 ns), setup at slow with OCV | met; worst setup slack +0.078 ns | r23 sign-off |
| hold | met at the fast corner | met in both modes at both corners; worst +0.098 ns at fast | r23 sign-off |
| SRAM clock | SRAMs clocked a few hundred ps early | 0.156 to 0.383 ns ahead of the mean register arrival at slow and 0.051 to 0.178 ns at fast, on the extracted layout | r23 clock report |
| input stream | 2.9 ns outside the block | met; setup at the input registers not among the misses | r18 sign-off |
| output stream | 3.6 ns outside the block | met; port registers within 0.457 ns of the mean clock arrival at slow (limit 0.5) | r18 sign-off |
| modes | functional, and scan shift at 25 MHz | both timed; shift mode passes every check | r18 sign-off |
| scan | full scan, 8 balanced chains | 8 chains of 837 and 838 flip-flops; a pattern flushes through each chain of the routed netlist | r23 own checks |
| outline | 52% starting utilization, fixed at RTL freeze | die 2270.40 x 1277.64 um; 52.06% at the freeze, 53.38% after the two later RTL changes | r18 |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | as required; no TopMetal2 shape | r18 |
| static IR drop | 3% per rail | 0.059% (0.71 mV) on VSS, 0.056% on VDD, at the workload's 81.7 mW | r18 sign-off |
| throughput | one echo of N samples every N + 8 cycles, no backpressure | one 128-sample echo every 136 cycles, 0 stall cycles | r18 sign-off (bench) |
| pulse start | first sample mixed within 12 cycles of the header | 9 cycles, 10 under backpressure | r18 sign-off (bench) |
| bit-exact results | all runs against the model, on RTL and netlists | 8 runs pass on the RTL, the synthesized and the routed netlist | r18 sign-off (bench, gatesim) |
| RTL against layout | final netlist matches the RTL | proved but for 16 of 22,528 points, which pass 20,000 random cycles | r18 sign-off (rtl) |
| coverage and mutants | 90% lines and branches | 99.5% lines, 99.2% branches; 30 of 30 and 19 of 20 mutants caught | r18 sign-off |
| size | about 34,000 cells | 69,468 placed cells with FFT_POINTS = 128 | r18 |
| electrical | Liberty limits | slew, capacitance and fanout met | r23 sign-off |
| clock slew | 150 ps at register clock pins, typical corner | met | r23 sign-off (clocks) |
| antennas | kit rule | no net over the ratio | r18 sign-off |
| DRC and LVS | kit decks, no waiver | both pass; DRC with no marker in 45 minutes (SRAMs as the kit's black boxes, density not checked by sign-off) | r23 sign-off |
| hand-off views | read in at chip level without edits | `make handoff-check` passes all 14 checks; the models agree with flat timing within 1.0 ps on every judged figure | r23 |
| sign-off | SIGNOFF PASS at every corner and mode | SIGNOFF PASS, 29 checks; 28 in the one-command repeat, where the lock is not beside the clone (runs/r23.rst) | r23, r24 |

## Open items

Each item is a figure of run r23 unless it names another run.

- The clock report finds the register arrivals spread over 0.629 ns at
  slow (own budget 0.30 ns) and 0.338 ns at fast (0.17 ns), and an
  insertion delay of 2.134 ns (2.0 ns). Every register has the same
  number of buffers above it (8 cell levels), and the spread was
  0.27 ns at the tree stage. On run r22's layout, which has the same
  tree, the late tail is the 626 registers below 16 free-tree clock nets that the router takes round the bank SRAMs,
  at 1.6 to 2.9 times their placement estimate. A trial tree that moves
  those buffers beyond the SRAMs (branch clock-tree-srams, run r23e)
  gave 0.442 ns and 2.092 ns at global routing, but moved bank 0's SRAM
  lead under its minimum and raised TNS; it is not merged. Sign-off's
  own clock checks pass.
- The ECO's estimate after repair read +0.011 ns in its first round and
  -0.092 ns once extracted, because every round routes about 1,500
  untouched nets again (those with off-grid pin access) and estimates
  the changed nets from placement. The second round closed the gap in
  this run; a layout that needs more than two rounds would not be
  closed.
- The starting utilization of the frozen outline is 53.38% after the two
  RTL changes since the freeze, against 52%.
- A one-beat read of an FFT or bank word in the cycle after the write
  that ends the memory test leaves with its refused flag clear, and the
  parser assertion fires (review row L2). Run `memtest_end` sends this
  sequence and fails on the RTL. `make review-cases` runs it, outside CI
  and the sign-off bench.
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
| `make check` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, the floorplan check and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make pdn`, `make scan`, `make place`, `make cts`, `make groute`, `make route`, `make final` | the flow stage by stage; each saves a database under build/flow |
| `make eco`, `make eco2` | two repair rounds on the routed database, each from its own extraction: weak drivers of long nets on near-critical paths get a buffer, then setup and hold repair, with the changed nets routed again and antenna rounds in a session of their own. Each round keeps its changes only if no slack or limit figure gets worse and the routing is clean, and `make final` reads the second round's output (runs r14, r23) |
| `make handoff` | the hand-off views (GDS, LEF, Liberty and SPEF for each corner, netlist, one SDC for each mode and the pin table) under build/havre_esp/views |
| `make handoff-check` | reads every view in fresh sessions as the chip would and compares the Liberty models with flat timing |
| `make unit-picture`, `make congestion-picture` | the placed cells by unit and the global routing congestion map, as in doc/images |
| `make calibrate-rc CALIBRATE_RUN=NAME` | fits the flow's wire estimate (flow/settings/rc.tcl) to a routed run's DEF and its sign-off SPEF (run r14) |
| `make own-checks` | the project's own checks: scan shift simulation, four-state run, clock report, TopMetal2 spacing, utilization |
| `make signoff` | every stage from a clean checkout to GDS, then `make signoff-checks`: the full sign-off (recorded in runs/signoff.csv), the own checks, the hand-off views and their read-in check |
| `make signoff-checks SIGNOFF_FLAGS=--release` | the same steps on the built database with the release bars (an item open in signoff/pending fails), in a run of its own, since signoff refuses `--release` with `--record` |
| `make review-cases` | builds the testbench with Verilator and runs the cases that the RTL still fails (run `memtest_end`, review row L2), after checking that each matches the model's output; it exits non-zero while one fails |
| `python3 tests/gen_cases.py` | regenerates the bench cases from the reference model |

In run r23, `make signoff` rebuilt every stage from a clean checkout on
12 threads: synthesis to placement took 11 minutes, the clock tree 4,
global routing with its repairs 5, detailed routing with its antenna
rounds 38, the two ECO rounds 15 and 10, and the final views and GDS 1.
The sign-off run then took 46 minutes, with DRC ending last, and the own
checks and the views with their read-in check about 10 more.

Build products go to `build/`, which you can make a link to a folder with
room, such as one under /var/cache.
