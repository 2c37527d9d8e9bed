Bench, coverage and mutants
===========================

In the bench run of commit 1d4da25, the sign-off command ran the bench,
coverage and mutant checks on the RTL with the reply pipeline one stage
longer (``signoff run signoff/havre_esp.toml --only bench``, then ``--only
coverage`` and ``--only mutants``), with FFT_POINTS = 128.

.. code-block:: text

   PASS  bench        11 of 11 items passed, 18 s
   PASS  coverage     3 of 3 items passed, 20 s
   PASS  mutants      2 of 2 items passed, 260 s
           note: survivor 110 (control): rtl/esp_fft_butterfly.sv:69: u_fft.stage[2].u_butterfly.out_valid is never reset
   figures: bench_stall_cycles=0 bench_echo_cycles=136 bench_pulse_start_cycles=9

========================= ========
Figure                    Value
========================= ========
bench runs                8
lines covered             99.5%
branches covered          99.2%
mutants caught, all       30 of 30
mutants caught, control   19 of 20
echo period (workload)    136 cycles
input stalls (workload)   0
pulse start, all runs     9 to 10 cycles
RTL simulation, all runs  1.06 s
========================= ========

Pulse start and reply bound
---------------------------

Every run now prints ``FIGURE pulse_start_cycles``, the largest pulse
start of its echoes, and the sign-off command takes the largest over the
runs as ``bench_max_pulse_start_cycles`` (10 cycles, against the limit of
12). The bench cannot see inside the design, so it measures at the input
port the cycles from the header's last beat to the first sample beat and
adds the mixer's fixed 8-cycle path from that beat to the output register.
A probe build outside the repository compared this with the mixer's own
start flag on the workload, reset, errors and backpressure runs: every
pulse that the mixer flagged matched, and the two backpressure pulses whose
first sample came 2 cycles after the header matched the first rise of the
mixer's output valid at 10 cycles. The 8-cycle path itself is therefore
taken from the design and is not measured by the bench. Echoes that the
design drops whole are counted as well (two in the errors run), because
the bench does not track the drops. The assertion in the mixer still
checks every pulse whose first sample follows its header directly.

The replies now carry a bound each. The model writes, beside the expected
replies, the stimulus line by which each reply's last beat must be out
(the 15th ready cycle after the read's last beat + 11), and the bench fails
a reply that comes later. On this RTL every reply met its bound with 4
cycles to spare at the least (queue and memtest runs) and 15 with the
output free. The RTL before the change passes the same cases with 16
cycles to spare, since the bound is an upper one, so the bench does not
fail on the earlier reply timing.

Each new check was seen to fail once on a bad input:

* A copy of the limits with ``bench_echo_cycles`` at most 135 and
  ``bench_max_pulse_start_cycles`` at most 9 (``--only bench,goals``)
  failed both goals: ``fail bench_echo_cycles: 136 (at most 135)`` and
  ``fail bench_max_pulse_start_cycles: 10 (at most 9)``.
* The workload case with every reply bound moved 16 cycles earlier made
  the bench stop with ``reply 0 (output packet 19) out 1 cycles after its
  bound`` and ``BENCH FAIL``.
* The model's unit tests of the reply bound fail with the earlier reply
  latency of 10.

With the unchanged limits, ``--only bench,goals`` passed the three bench
goals and stopped on ``die_area_um2``, which needs a layout and was not
run here.

How the bench got here
----------------------

The first integrated bench failed every run from a start state of zeros.
A register behind a closed clock gate sees no edge during a reset that is
already low at power-up when the reset synchronizer also starts at zero,
so the FFT's position counters kept their start values. The FFT's clock
gates now open while reset is low, and the bench lets the synchronizer
leave its power-up state before the case's first reset. Every run now
passes from zero, random and all-ones starts.

The reset run then showed a read of CHIRP_RATE returning the value of a
write that followed it in the stream. The parser now stores register
writes one cycle later, and the specification states that configuration
packets take effect in stream order.

The first mutant draw left seven survivors, five in the accumulator's
64-place readout queue, one on a CHIRP_RATE bit and one on an FFT valid
flag. The ``queue`` run fills the queue to all 64 places with the output
stalled, drains it while new closes meet pops in one cycle, refills it
with the complement cells, and covers every CHIRP_RATE bit. It catches the
first six.

Survivors that no legal input reaches
-------------------------------------

Mutant 110 removes the reset of ``out_valid`` in FFT stage 2. That
register loads the previous stage's valid flag, which its own reset holds
at zero, at every clock edge, and the internal reset spans at least one
rising edge for any reset of the 2-cycle minimum length. From that edge on
the state equals the original's, so only a reset pulse shorter than the
specification allows, in scan mode, could show it.

A draw with ``--seed 2`` left five survivors. Three are missing resets of
the same kind (``u_power.pwr_valid``, ``u_parser.register_store``,
``u_accum.overrun``), each loaded from a source held at zero during reset.
One inverts bit 11 of the sine table's flat index, which Verilator cuts to
11 bits and so reads the right word; a four-state simulator would show an
unknown. One delays the memory-test grant by up to 16 cycles, which stays
inside the specification's 200-cycle bound. These are listed, not caught.

Not covered
-----------

The saturation of the 32-bit sums and of the 16-bit counters other than
REPLY_DROPS is not reached from the ports in a run of this length (a sum
needs over 30,000 echoes), so only the model's unit tests cover those
rules.

Memory-test end and lone reset
------------------------------

Run ``memtest_end`` joined the bench runs of CI and sign-off at commit
680eb4e, with the reads right behind the write that ends the memory test
at three distances (commit 9e870df), and the reset run lets ``rst_n`` fall
1.5 ns after a rising edge with traffic on both streams. The bench was
built with Verilator, as ``make review-cases`` builds it, on a copy of the
tree with the parser of commit 7c18211 and on the mended tree, at both
FFT lengths (the 512-point build with the bench's instance parameter
edited in the copy):

========================================== ======================= ===============
Check                                      parser of 7c18211       mended parser
========================================== ======================= ===============
read right behind the ending write (c+3)   fails (refused flag     passes
                                           clear, assertion)
reads 1 and 2 cycles later                 passes                  passes
write right behind the ending write        passes                  passes
reset run with traffic on both streams     passes                  passes
========================================== ======================= ===============

A top without the ``rst_n`` gate passes the reset run as well, because
zero-delay simulation clears the port registers at once, so only the
timing checks see the gate. Each new bench check was seen to fail on a
faulty copy: the top with the reset of ``m_axis_tvalid`` removed, a probe
that holds ``m_axis_tvalid`` high at the first edge after the fall, and
the 512-point reset case with its old, shorter stall, which leaves no
readout packet part-sent at a reset.

``signoff run --only lock,design,bench,coverage,mutants`` on the mended
tree: 9 bench runs pass, lines 99.47% (1,126 of 1,132), branches 99.25%
(528 of 532), 30 of 30 mutants caught, and control mutant 110 survives as
before.
