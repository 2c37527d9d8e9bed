Havre-ESP design plan
=====================

Havre-ESP is the echo slice processor of a Ku-band scatterometer. It turns
each radar echo into a power spectrum, adds every bin of the spectrum into
one of 1,024 saturating sums chosen by beam, azimuth cell and slice, and
sends each closed azimuth cell to the science data formatter. The block is
hardened as one flat level, ``havre_esp``, on IHP SG13G2 with eight SRAM
macros, and runs on one clock, ``clk_core``, at 137.5 MHz (7.27 ns). The FFT
length ``FFT_POINTS`` is 128, set from the cell count of the first
synthesis as described under Size. What is
seen at the ports is specified in the Havre-ESP interface document, which
this plan does not repeat.

Units
-----

========================= =========== =========================================== =============================
Unit                      Module      Work                                        Memory
========================= =========== =========================================== =============================
parser and configuration  esp_parser  splits packets, owns the registers and      none
                                      counters, drives the configuration bus
reference generator       esp_refgen  reads the pulse's start values, runs the    reference table, 1P 256x32
                                      phase and frequency accumulators, looks up
                                      cos and sin
dechirp mixer             esp_mixer   delays samples to meet their reference,     none
                                      complex multiply, rounds to 16 bits
FFT                       esp_fft     radix-2^2 single-path delay feedback        delay lines N/2 and N/4,
                                                                                  2 x 2P 256x32
power detector            esp_power   re^2 + im^2, rounded to 20 bits             none
slice mapper              esp_slicer  pulse tag and slice entry queues, maps      slice table, 1P 256x64
                                      each bin to its slice
accumulator               esp_accum   read-modify-write of the sums with bypass,  4 banks, 2P 256x32
                                      closes, clears, memory-test access
readout packer            esp_readout reads and clears closed cells, packs 64-bit none
                                      beats, merges replies, drives m_axis
========================= =========== =========================================== =============================

The SRAMs, the clock gates and the reset synchronizer sit behind the
wrappers esp_sram_1p256x32, esp_sram_1p256x64, esp_sram_2p256x32,
esp_clock_gate and esp_reset_sync. The wrappers tie the BIST ports
inactive, the bit masks to ones and A_DLY and B_DLY to one.

Unit interfaces
---------------

All units run on ``clk_core`` and take the synchronized reset ``rst_n``,
active low, which clears their control registers asynchronously. Datapath
registers and SRAM contents have no reset. Signals named ``*_valid`` or
``*_push`` are single-cycle strobes. Every signal that leaves a unit comes
from a register, except the accumulator's configuration answer (its four
capture registers through an AND-OR), and ``queue_pop``, ``read_valid``
and ``read_ready`` between the accumulator and the readout, which are one
or two gates from registers.

Configuration bus
~~~~~~~~~~~~~~~~~

The parser issues one access per strobe on ``cfg_valid``, two cycles after
the last beat of the configuration packet is accepted. A header's table
reads happen one and two cycles after its last beat, so the two never meet
on a single-port table.

=========== ===== ==================================================================
Signal      Width Meaning
=========== ===== ==================================================================
cfg_valid   1     access strobe
cfg_write   1     1 for a write, 0 for a read
cfg_target  4     target as in the interface document
cfg_addr    8     word address
cfg_wdata   64    write data
=========== ===== ==================================================================

A unit answers a read of its own targets with ``cfg_rvalid`` and
``cfg_rdata`` (64 bits, zero above a 32-bit word) exactly three cycles
after ``cfg_valid``: its SRAM address register loads at the end of the
strobe cycle, the SRAM samples it one cycle later, and the capture register
at the macro's pins holds the word in the third cycle. A write is made on
the same schedule. The FFT delay lines and the accumulator banks accept
accesses only while ``memtest_active`` is high, and the parser refuses the
others itself.

The FFT delay lines, the slice table and the accumulator banks lie far
from the parser, so the wire that carries their answers gets a cycle of
its own. The parser registers the OR of the answers (``answer_hold``) with
no other logic in that cycle, holds the register value that the read
sampled beside it (``register_hold``), and selects ``rep_data`` one cycle
later.

Front end to back end
~~~~~~~~~~~~~~~~~~~~~

================ ===== =============== ===============================================
Signal           Width From, to        Meaning
================ ===== =============== ===============================================
mix_valid        1     mixer, FFT      mixed sample strobe
mix_re, mix_im   16    mixer, FFT      mixed sample
hdr_valid        1     parser, slicer  echo header decoded, two cycles after its last beat
hdr_beam         1     parser, slicer  beam
hdr_cell         5     parser, slicer  azimuth[15:11]
hdr_step         6     parser, slicer  azimuth[15:10], slice table entry
hdr_discard      1     parser, slicer  discard flag
end_valid        1     parser, slicer  the echo's sample count is known (at its last
                                       beat, or at its Nth sample without tlast)
end_error        1     parser, slicer  the echo has other than N samples
memtest_active   1     parser, units   memory test granted
clear_start      1     parser, accum   start the clear at the end of the memory test
clearing         1     accum, parser   clear running; resets to 1
pipe_idle        1     back, parser    no pulse in flight and the readout idle
overrun          1     accum, parser   one echo dropped as an overrun
rep_reserve      1     parser, readout a read has taken a reply place
rep_push         1     parser, readout reply data ready, five cycles after the access
rep_refused      1     parser, readout the read was refused
rep_target       4     parser, readout target of the read
rep_addr         8     parser, readout address of the read
rep_data         64    parser, readout read data
rep_full         1     readout, parser all 4 reply places taken or reserved
rep_release      1     readout, parser a reply's last beat was accepted
readout_busy     1     readout, parser readout queue, packer or output not empty
================ ===== =============== ===============================================

FFT output
~~~~~~~~~~

========== ====== =======================================================
Signal     Width  Meaning
========== ====== =======================================================
fft_valid  1      bin strobe
fft_pos    log2 N position of the bin in its frame; the bin is bit-reverse(pos)
fft_re,    16     bin value
fft_im
========== ====== =======================================================

A bin with ``fft_pos`` = 0 is the first bin of a frame and makes the next
pulse tag active. The FFT advances each stage only when a valid word
reaches it, and the stage's clock gate opens on that strobe. The pipeline
registers between stages therefore drain without new input, while the
delay lines keep the rest of a frame until the next frame's samples push
it out. A pulse's first bin thus reaches the power detector a fixed number
of cycles after its last sample, and its other bins follow as the next
frame is fed.

Pipeline and latencies
----------------------

Cycle 0 is the cycle in which the last header beat of an echo is accepted.

===== ======================================================================
Cycle Step
===== ======================================================================
1     the parser decodes the header; the reference table address is
      registered
2     the reference table samples its address; ``hdr_valid`` reaches the
      slicer, which reads its two words in cycles 3 and 4
3     the reference word is captured at the macro's pins
4     the start values move to the generator's shadow register
5     the phase and frequency accumulators load
6-7   sine table lookup
8     the first sample meets its reference at the multiplier input
9     the rounded product is loaded into the mixer's output register
===== ======================================================================

The first sample of a pulse can arrive in cycle 1 at the earliest. It
passes a fixed delay line of matching length, so that it is mixed by the
end of cycle 9, three cycles inside the limit of 12 in the requirements.
An assertion in esp_mixer checks this on every pulse whose first sample
follows its header directly.
Samples that arrive later keep their place in the delay line, and the
phase and frequency accumulators advance once per sample.

Accumulate loop
~~~~~~~~~~~~~~~

A bin reaches a bank's datapath in cycle d. Port A reads its sum (the SRAM
samples the address at the end of d+2), the read register at the macro's
pins captures it at the end of d+3, and in d+4 the select, a 32-bit prefix
adder and the saturation produce the new sum, which is loaded into bypass
register 1 and into the port B write register. Port B writes it at the end
of d+5. An update of the same sum 1, 2 or 3 cycles later takes bypass
register 1, 2 or 3 and issues no read of port A, so no edge reads the word
that port B writes. From distance 4 the SRAM holds the sum. The loop
from the read register and the bypass registers through select, add and
saturation back to bypass register 1 is the one that sets the clock.

A cell stops waiting no later than 3 cycles after its sixteenth word has
been cleared. A readout packet starts only once all 16 words are in the
packer, so it never pauses for the banks in mid-packet.

Pulse tags
~~~~~~~~~~

The slicer keeps an active tag and a queue of two pending tags, each with
its slice entry. A tag is pushed at the header and becomes active at the
pulse's first bin. Two pending tags are needed, not one: with echoes back
to back, header k+2 arrives a few cycles after pulse k+1's last sample,
before pulse k+1's first bin has left the FFT, while pulse k is still
active.

Memories
--------

============================= ===================== ====== ============================================
Store                         Macro                 Unit   Address
============================= ===================== ====== ============================================
reference table               1P 256x32             refgen {beam, azimuth[15:9]}
slice table                   1P 256x64             slicer {beam, azimuth[15:10], word}
FFT delay line N/2            2P 256x32             fft    ring pointer; word {re, im}
FFT delay line N/4            2P 256x32             fft    ring pointer; word {re, im}
accumulator banks 0 to 3      2P 256x32 each        accum  bank cell[1:0], word {beam, cell[4:2], slot}
============================= ===================== ====== ============================================

Each macro's outputs are captured in a register at its pins before any
logic uses them, and its inputs come from registers loaded one cycle before
the macro samples them. No edge of a two-port macro reads and writes one
address: the rings read the word that will be written next, the
accumulator takes the bypass registers for updates one and two cycles
apart, and the readout clears a word one cycle or more after it has read
it.

Floorplan
---------

The floorplan follows the data flow. The reference table sits in the
south-west corner beside the input stream pins, the parser, the reference
generator and the mixer. The two FFT delay lines and the slice table stand
in a row along the north edge, with the FFT stages, the power detector and
the slice mapper in the open core below them. The four accumulator banks
stand back to back in two islands east of the centre, each bank's datapath
on its own pin edge, above the readout packer at the output stream pins.
Every macro turns its pin edge to open core. The outline, the macro
places, the corridors, the pins and the power grid are derived in the
Havre-ESP floorplan document.

RTL freeze
----------

The RTL is frozen after run ``r09``. The outline is a die of
2270.40 x 1277.64 um around a core of 2250.24 x 1254.96 um, which gives
52.06% starting utilization for the synthesized netlist with its ABC
buffers removed, and it is fixed in the floorplan settings. A later change
to the RTL needs a reason from a report, a review or a failing test.

Two such changes followed, each with its reason in run record ``r12``: the
parser registers the configuration answers for a cycle of their own, and
the twiddle registers its shared product. The second one brings the
starting utilization of the frozen outline to 53.38%, one point over the
target, which is listed as a miss. The frozen RTL is now that of run
``r12``.

Clocks, reset and scan
----------------------

``clk_core`` is the only functional clock. The eight SRAMs are clocked a
few hundred picoseconds ahead of the registers, because their access time
at the slow corner (about 5.3 ns of the 7.27 ns period) leaves little for
the path into the capture registers. The FFT stages and the four
accumulator bank datapaths have clock gates (sg13g2_slgcp_1 behind
esp_clock_gate), enabled by their valid strobes, with the test enable on
``scan_en``.

The clock tree is held to two budgets of the project's own, which the
clock report checks on the final layout at each corner. The register skew,
the spread of the register clock arrivals, must stay within 0.30 ns at the
slow corner and 0.17 ns at the fast one. A scan path between neighbouring
flip-flops needs no hold cell while the skew stays below the flip-flop's
minimum clock-to-output less its hold time and the 0.05 ns hold
uncertainty: 0.46 to 0.48 ns at the slow corner and 0.17 to 0.19 ns at the
fast one for sg13g2_sdfrbpq_1 with a short wire. The slow budget keeps
0.16 ns of that for the routed wires and the clock-path derate.

The SRAM clock pins must lead the mean register arrival by 0.10 to
0.50 ns at the slow corner (0.05 to 0.50 ns at the fast one). The read
path has 7.27 ns less the access time (5.66 ns with the 5% derate), the
capture register's setup (0.34 ns) and the 0.22 ns uncertainty, which
leaves 1.05 ns for the wire to the capture register and the spread
between the SRAM's tap and that register's, and the lead adds to it. A
lead of 0.50 ns leaves the capture registers over 1.3 ns of hold at the
fast corner and the SRAM inputs over 5.7 ns of setup. The SRAM input hold
times (0.70 to 1.02 ns at the slow corner, up to 0.38 ns at the fast one)
exceed what a register and any lead in this window give, so every used
SRAM input gets hold delay from the flow's hold repair, as review row R10
expects.

``rst_n`` is asserted asynchronously and released through esp_reset_sync,
two flip-flops with asynchronous clear. ``scan_mode`` bypasses the
synchronizer so that the scan chains see the pin. The minimum reset length
of two cycles clears every control register at once; the datapath has no
reset and needs none, because every bin that the pipeline holds at reset
belongs to no pulse tag and is dropped.

Every flip-flop is a scan flip-flop in one of eight chains, balanced to
within one flip-flop and stitched by placement. Scan shift runs at 25 MHz
(the ``shift`` mode, clock ``clk_shift`` on port ``clk_core``) with
``scan_en`` and ``scan_mode`` high.

Size
----

The requirements plan about 34,000 cells at N = 256 and accept N from 128
to 512 after trial synthesis, with N set to bring the placed cells nearest
34,000. The first synthesis of the full RTL, mapped for the slow corner,
gave these counts (buffers and tie cells apart, as they do not scale with
the function):

================ ========= =========
Unit             N = 256   N = 128
================ ========= =========
esp_fft          31,717    29,322
esp_mixer        7,186     7,186
esp_accum        6,985     6,985
esp_readout      3,570     3,570
esp_slicer       2,582     2,465
esp_power        2,294     2,292
esp_refgen       1,813     1,813
esp_parser       1,518     1,492
top and reset    587       587
buffers and ties 3,368     3,285
total            61,620    58,974
================ ========= =========

Both lengths lie far above the estimate, so N = 128, the nearer one, was
set. The three twiddle multipliers and the mixer, which the specified
arithmetic needs at any N, take most of the cells, so the count falls by
only 4%. The run record of the sizing gives the details. The cells and the
die are larger than planned, and the die is sized from this synthesis at
52% starting utilization.
