# Havre-ESP

Havre-ESP is the echo slice processor of a spaceborne Ku-band
scatterometer. It takes radar echoes and configuration packets on a 32-bit
AXI4-Stream input, dechirps each echo, transforms it with a 128-point FFT,
adds the power of every bin into one of 1,024 saturating sums chosen by
beam, azimuth cell and slice, and sends each closed azimuth cell to the
science data formatter on a 64-bit AXI4-Stream output. It is hardened as
one flat block, `havre_esp`, on IHP SG13G2 at 137.5 MHz with eight SRAM
macros.

![Placed layout, run r04](doc/images/havre_esp_placed.png)

The picture shows the placed block of run r04: the reference table and the
two FFT delay lines in the west column, the slice table and the four
accumulator banks in the east column, each above its own channel, the
input stream pins at the south-west and the output stream pins at the
south-east.

The block is **not signed off**: it is placed, and the clock tree, routing,
GDS and the full sign-off run are still open. The open items are listed
below the table.

## Targets and results

Figures name the commit and the run that made them. Placement figures are
at the slow corner (1.08 V, 125 C) with ideal clocks, 5% derates and
0.22 ns of setup uncertainty, before the clock tree and routing.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| clock | clk_core 137.5 MHz (7.27 ns), setup at slow with OCV | worst slack +0.132 ns after placement (r04); +0.02 ns with the bank fences now committed (r07, try P1); -0.13 ns after the clock tree and repair, placement parasitics (r08); -1.69 ns at global routing, unrepaired (r08) | r04, r07, r08 |
| hold | met at the fast corner | +0.08 ns after the clock tree and hold repair, placement parasitics; not yet extracted | r08 |
| SRAM clock | SRAMs clocked a few hundred ps early | 0.20 to 0.26 ns ahead of the mean register arrival at slow | r08 |
| input stream | 2.9 ns outside the block | worst slack +2.945 ns after placement | r04 |
| output stream | 3.6 ns outside the block | worst slack +2.588 ns; `m_axis_tready` into the load enables +0.697 ns | r04 |
| accumulate loop | one cycle | worst slack +1.325 ns after placement | r04 |
| modes | functional, and scan shift at 25 MHz | both constrained; early sign-off run passes lock, constrained, exceptions, sdc | commit e1b714b |
| scan | full scan, 8 balanced chains | 8 chains of 800 and 801 flip-flops; a pattern flushes through each | record "Own checks: first runs and faulty inputs" |
| utilization | 52% at the start | 52.01% at the floorplan, 56.9% placed | r04 |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | as required; no TopMetal2 shape | r04 |
| static IR drop | 3% per rail | 1.66% VDD, 0.98% VSS (OpenROAD default activity, an estimate) | r04 |
| throughput | one echo of N samples every N + 8 cycles, no backpressure | one 128-sample echo every 136 cycles, 0 stall cycles | record "Bench, coverage and mutants", commit de4c3cf |
| pulse start | first sample mixed within 12 cycles of the header | 9 cycles, asserted on every pulse | record "Bench, coverage and mutants" |
| bit-exact results | all runs against the model, hazard run on RTL and routed netlist | 8 runs pass on the RTL; routed netlist not yet built | record "Bench, coverage and mutants" |
| coverage and mutants | 90% lines and branches | 99.5% lines, 99.2% branches; mutants 30 of 30 and 19 of 20 | record "Bench, coverage and mutants" |
| size | about 34,000 cells | 61,736 placed cells with FFT_POINTS = 128 | record "Sizing: FFT_POINTS from the first synthesis", r04 |
| sign-off | SIGNOFF PASS at every corner and mode | not run yet | |

## Open items

- Global routing overflows in the east column, where nets between the
  bank channels must cross the banks (4,141 at r04; 10,876 with three
  rip-up rounds at r08). Run r07 traces the cause to placement repair's
  fanout trees and shared tie cells that serve loads on both sides of a
  bank. The committed placement fences each bank's datapath into its own
  channel; the fix of the crossing nets is still open.
- Detailed routing of r08 was stopped after its first round with 42,240
  violations, so there is no routed database, GDS, routed picture or
  sign-off run of a routed layout yet; `signoff/pending` lists routing,
  antenna, slack and the register clock spread (0.578 ns against 0.30 ns).
- A sign-off run on the clock-tree database passed lock, design, size,
  structure, grid, placement, macros, bench, crossings, coverage, equiv
  and gatesim (synthesized and clock-tree netlists); its timing, routing,
  antenna, LVS, power and drop checks need wires. RTL freeze is not
  declared yet.
- The placed cell count is 1.8 times the planned 34,000. The three twiddle
  multipliers and the mixer take about 22,000 cells at any FFT length.
- One mutant of the default draw and five of a second draw survive; no
  input within the specification reaches them (record "Bench, coverage and mutants").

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
| `make check` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, the floorplan check and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make pdn`, `make scan`, `make place` | the flow stage by stage; each saves a database under build/flow |
| `make signoff` | every stage from a clean checkout to GDS, then the full sign-off |
| `python3 tests/gen_cases.py` | regenerates the bench cases from the reference model |

Build products go to `build/`, which you can make a link to a folder with
room, such as one under /var/cache.
