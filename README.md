# Havre-ESP

Havre-ESP is the echo slice processor of a spaceborne Ku-band
scatterometer. It takes radar echoes and configuration packets on a 32-bit
AXI4-Stream input, dechirps each echo, transforms it with a 128-point FFT,
adds the power of every bin into one of 1,024 saturating sums chosen by
beam, azimuth cell and slice, and sends each closed azimuth cell to the
science data formatter on a 64-bit AXI4-Stream output. It is hardened as
one flat block, `havre_esp`, on IHP SG13G2 at 137.5 MHz with eight SRAM
macros.

![Routed layout, run r09](doc/images/havre_esp_routed.png)

The picture shows the routed block of run r09, drawn from its GDS by
`scripts/picture.py` (`make picture`): the two FFT delay lines and the
slice table in a row along the north edge, the reference table in the
south-west corner, and the four accumulator banks back to back in two
islands east of the centre, each with a corridor on its east side. The
input stream pins are on the south edge west of the middle and the output
stream pins east of it. Metal5 (light blue) carries most of the long
east-west wiring.

The block is **not signed off**. It is routed with no router or antenna
violation, and a whole sign-off run passes 23 checks, DRC and LVS among
them, but setup, hold, slew, capacitance, clock slew and the RTL
comparison fail (run r09). The open items are listed below the table, and
each failure stands in `signoff/pending`.

## Targets and results

Figures name the run that made them. Sign-off figures are extracted from
the routed layout, at the slow corner (1.08 V, 125 C) for setup and the
fast corner for hold, with 5% derates and the specified uncertainty.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| clock | clk_core 137.5 MHz (7.27 ns), setup at slow with OCV | worst setup slack -6.73 ns, 522 endpoints (stage 5 twiddle multiplier) | r09 sign-off |
| hold | met at the fast corner | worst hold slack -0.38 ns, 67 endpoints | r09 sign-off |
| SRAM clock | SRAMs clocked a few hundred ps early | 0.10 to 0.53 ns ahead of the mean register arrival at slow (placement parasitics) | r09 clock report |
| input stream | 2.9 ns outside the block | constrained; no miss among the failing paths | r09 sign-off |
| output stream | 3.6 ns outside the block | constrained; no miss among the failing paths | r09 sign-off |
| modes | functional, and scan shift at 25 MHz | both timed; shift misses setup by 0.38 ns (rst_n into an FFT clock gate) and recovery by 0.15 ns | r09 sign-off |
| scan | full scan, 8 balanced chains | 8 chains of 800 and 801 flip-flops; a pattern flushes through each chain of the routed netlist | r09 own checks |
| outline | 52% starting utilization, fixed at RTL freeze | die 2270.40 x 1277.64 um, 52.06% at the floorplan, 59.96% routed | r09 |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | as required; no TopMetal2 shape | r09 |
| static IR drop | 3% per rail | 0.11% (1.35 mV) at the workload's 79.7 mW | r09 sign-off |
| throughput | one echo of N samples every N + 8 cycles, no backpressure | one 128-sample echo every 136 cycles, 0 stall cycles | r09 sign-off (bench) |
| pulse start | first sample mixed within 12 cycles of the header | 9 cycles, asserted on every pulse | record "Bench, coverage and mutants" |
| bit-exact results | all runs against the model, on RTL and netlists | 8 runs pass on the RTL, the synthesized and the routed netlist | r09 sign-off (bench, gatesim) |
| coverage and mutants | 90% lines and branches | 99.5% lines, 99.2% branches; one surviving mutant | r09 sign-off |
| size | about 34,000 cells | 67,074 placed cells with FFT_POINTS = 128 | r09 |
| DRC and LVS | kit decks, no waiver | both pass (SRAMs as the kit's black boxes; density not checked) | r09 sign-off |
| sign-off | SIGNOFF PASS at every corner and mode | not reached | r09 |

## Open items

- Setup misses by up to 6.73 ns at slow, mostly in the stage 5 twiddle
  multiplier, whose nets cross the east island's row and are routed round
  it. Slew (262 pins), capacitance (90 pins) and clock slew (58 pins) miss
  on the same nets. Hold misses by 0.38 ns at fast. Global routing now
  routes every net again after its repairs, which brought the estimate at
  that stage from -4.35 ns to -0.99 ns on a rebuild (record r09); that
  database has not yet been routed in detail or signed off.
- Four roots of gated clock subtrees drive 16 to 32 buffers, over the
  fanout limit of 8, and the register clock arrivals spread 0.495 ns at
  slow (the clock report allows 0.30 ns).
- The rtl check of `signoff` pairs registers by name, and the arrays that
  synthesis maps to flip-flops come out under other bit names; the bench
  passes on the same netlist.
- The placed cell count is twice the planned 34,000. The three twiddle
  multipliers and the mixer take about 22,000 cells at any FFT length.
- One mutant of the default draw and five of a second draw survive; no
  input within the specification reaches them (record "Bench, coverage and mutants").

## RTL freeze

The RTL is frozen after run r09, with the outline that 52% starting
utilization gives: a die of 2270.40 x 1277.64 um around a core of
2250.24 x 1254.96 um, set in `flow/settings/floorplan.tcl`. The floorplan
stage stops if a netlist no longer gives 52% within one point in that
outline. A later RTL change needs a reason from a report, a review or a
failing test, and its run record names it. The routed run r09 was built
from commit f971b40; the RTL since then adds only simulation assertions.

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
| `make eco` | a repair round on the routed database, with extracted parasitics and a new route; not part of the final views (run r10) |
| `make handoff` | the hand-off views (GDS, LEF, Liberty and SPEF for each corner, netlist, SDC and pin table) under build/havre_esp/views |
| `make own-checks` | the project's own checks: scan shift simulation, four-state run, clock report, TopMetal2 spacing, utilization |
| `make signoff` | every stage from a clean checkout to GDS, then the full sign-off and the own checks |
| `python3 tests/gen_cases.py` | regenerates the bench cases from the reference model |

`make signoff` has not yet run from end to end. From a clean checkout of
commit d1290fc on this 15-core machine, with other runs sharing it, the
flow took 11 minutes from synthesis through the clock tree and 28 minutes
for global routing with its repairs, and then stopped in detailed routing
(DRT-0352, congested guides after the incremental reroute); commit 8f6a2a7
routes every net again after the repairs to remove that cause. Detailed
routing with two antenna rounds took 48 minutes in run r09, and the sign-
off run of r09 took 58 minutes, nearly all of it DRC. The figures in the
table come from run r09, built from commit f971b40.

Build products go to `build/`, which you can make a link to a folder with
room, such as one under /var/cache.
