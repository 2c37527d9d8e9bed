# Havre-ESP

Havre-ESP is the echo slice processor of a spaceborne Ku-band
scatterometer. It takes radar echoes and configuration packets on a 32-bit
AXI4-Stream input, dechirps each echo, transforms it with a 128-point FFT,
adds the power of every bin into one of 1,024 saturating sums chosen by
beam, azimuth cell and slice, and sends each closed azimuth cell to the
science data formatter on a 64-bit AXI4-Stream output. It is hardened as
one flat block, `havre_esp`, on IHP SG13G2 at 137.5 MHz with eight SRAM
macros.

![Placed cells by unit, run r12](doc/images/havre_esp_units.png)

The picture shows the routed block of run r12 with its cells coloured by
unit, drawn from the final DEF by `scripts/unit_picture.py`
(`make unit-picture`): the two FFT delay lines and the slice table in a
row along the north edge, the reference table in the south-west corner,
and the four accumulator banks back to back in two islands east of the
centre, each bank's datapath on its own pin edge. The FFT (teal) fills
most of the core; the readout packer sits at the output stream pins and
the mixer under the first delay line. The global routing congestion map
of the same run is in the run record r12.

The block is **not signed off**. Run r12 is routed with no router
violation and passes 24 sign-off checks, DRC and LVS among them, but
setup at the slow corner, one hold path, slew, capacitance, port buffers,
clock slew, port clock skew and one antenna net fail. The open items are listed below
the table, and each failure stands in `signoff/pending`.

## Targets and results

Figures name the run that made them. Sign-off figures are extracted from
the routed layout, at the slow corner (1.08 V, 125 C) for setup and the
fast corner for hold, with 5% derates and the specified uncertainty.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| clock | clk_core 137.5 MHz (7.27 ns), setup at slow with OCV | worst setup slack -4.16 ns, 388 endpoints (register-read answer from bank 3, stage 5 twiddle, bank 3 datapath) | r12 sign-off |
| hold | met at the fast corner | worst hold slack -0.031 ns, 1 endpoint (a scan path in the readout) | r12 sign-off |
| SRAM clock | SRAMs clocked a few hundred ps early | 0.10 to 0.44 ns ahead of the mean register arrival at slow at the clock tree stage; -0.038 to 0.499 ns on the extracted layout (bank 2 behind) | r12 clock report |
| input stream | 2.9 ns outside the block | constrained; no miss among the failing paths | r12 sign-off |
| output stream | 3.6 ns outside the block | constrained; 5 of 141 port registers clocked over 0.5 ns from the mean (0.513 ns) | r12 sign-off |
| modes | functional, and scan shift at 25 MHz | both timed; shift mode misses only the hold path above | r12 sign-off |
| scan | full scan, 8 balanced chains | 8 chains of 837 and 838 flip-flops; a pattern flushes through each chain of the routed netlist | r12 own checks |
| outline | 52% starting utilization, fixed at RTL freeze | die 2270.40 x 1277.64 um; 52.06% at the freeze, 53.38% after the twiddle register | r12 |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | as required; no TopMetal2 shape | r12 |
| static IR drop | 3% per rail | 0.11% (1.29 mV) on VSS, 0.07% on VDD, at the workload's 84.3 mW | r12 sign-off |
| throughput | one echo of N samples every N + 8 cycles, no backpressure | one 128-sample echo every 136 cycles, 0 stall cycles | r12 sign-off (bench) |
| pulse start | first sample mixed within 12 cycles of the header | 9 cycles, 10 under backpressure | r12 sign-off (bench) |
| bit-exact results | all runs against the model, on RTL and netlists | 8 runs pass on the RTL, the synthesized and the routed netlist | r12 sign-off (bench, gatesim) |
| RTL against layout | final netlist matches the RTL | proved but for 16 of 22,528 points, which pass 20,000 random cycles | r12 sign-off (rtl) |
| coverage and mutants | 90% lines and branches | 99.5% lines, 99.2% branches; one surviving mutant | r12 sign-off |
| size | about 34,000 cells | 69,884 placed cells with FFT_POINTS = 128 | r12 |
| DRC and LVS | kit decks, no waiver | both pass, 862 DRC rules with no marker (SRAMs as the kit's black boxes for LVS) | r12 sign-off |
| hand-off views | read in at chip level without edits | `make handoff-check` passes all 14 checks; the models agree with flat timing within 7 ps | r12 |
| sign-off | SIGNOFF PASS at every corner and mode | not reached | r12 |

## Open items

- Setup misses by up to 4.16 ns at slow. The register-read answer of the
  banks still crosses the die in one cycle into the parser's new
  register, because the placer puts that register beside the parser;
  registering each unit's answer at the unit is the next change. The
  stage 5 twiddle's coefficient registers drive their multiplier across
  the east island, and bank 3's datapath is late with its clock.
- Slew (243 pins) and capacitance (91 pins) miss on the same long nets,
  and 78 ports had no buffer (the flow buffers them since commit
  ce58635, run r13).
- Register clock slew reaches 611 ps at 13 pins at the typical corner:
  one leaf net of the stage 5 twiddle's input gate spans the island row.
  The clock report finds the register clock arrivals spread over its
  budget, and five output port registers lie 0.513 ns from the mean.
- One net (u_parser/_0723_) breaks the antenna ratio on Metal3 after two
  antenna rounds.
- The ECO stage repairs on the routed database's own extraction (from
  -4.16 to -0.78 ns on its estimate for r12), but its antenna rounds left
  congested guides and its fallback routed every net again, which took
  the slack to -15.0 ns. It stays out of the final chain.
- The starting utilization of the frozen outline is 53.38% after the
  twiddle register, against 52%.
- A configuration read that follows at once the write that ends the
  memory test leaves with its refused flag clear (review row L2); no
  bench case sends it yet.
- The placed cell count is twice the planned 34,000. The three twiddle
  multipliers and the mixer take about 22,000 cells at any FFT length.
- One mutant of the default draw and five of a second draw survive; no
  input within the specification reaches them (record "Bench, coverage and mutants").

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
| `make eco` | a repair round on the routed database, from its own extraction, with the changed nets routed again and antenna rounds in a session of their own; it keeps its changes only if no slack or limit figure gets worse and the routing is clean, and `make final` reads its output (run r14) |
| `make handoff` | the hand-off views (GDS, LEF, Liberty and SPEF for each corner, netlist, one SDC for each mode and the pin table) under build/havre_esp/views |
| `make handoff-check` | reads every view in fresh sessions as the chip would and compares the Liberty models with flat timing |
| `make unit-picture`, `make congestion-picture` | the placed cells by unit and the global routing congestion map, as in doc/images |
| `make calibrate-rc CALIBRATE_RUN=NAME` | fits the flow's wire estimate (flow/settings/rc.tcl) to a routed run's DEF and its sign-off SPEF (run r14) |
| `make own-checks` | the project's own checks: scan shift simulation, four-state run, clock report, TopMetal2 spacing, utilization |
| `make signoff` | every stage from a clean checkout to GDS, then the full sign-off (recorded in runs/signoff.csv), the own checks, the hand-off views and their read-in check |
| `python3 tests/gen_cases.py` | regenerates the bench cases from the reference model |

`make signoff` has not yet run from end to end in one command. Run r12
ran the same stages one by one from an empty build folder, with the
scripts of commit ad74dd2 and the RTL of 6ee200e, on this 15-core machine
shared with other runs: synthesis to placement about 20 minutes, the clock
tree 4, global routing with its repairs 17, detailed routing with two antenna
rounds 65, the final views and GDS 2, and the sign-off run about 60, most
of it DRC. The figures in the table come from run r12.

Build products go to `build/`, which you can make a link to a folder with
room, such as one under /var/cache.
