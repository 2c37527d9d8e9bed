Havre-ESP interface
===================

Havre-ESP receives echoes and configuration packets from the receiver
interface block on a 32-bit AXI4-Stream input and sends readout packets and
configuration replies to the science data formatter on a 64-bit AXI4-Stream
output. Every figure in this document is given for ``FFT_POINTS`` = N, which
is 128 in the built design, so an echo carries 128 samples and arrives at
most once every 136 cycles. A cycle is one period of ``clk_core``.

Ports
-----

============== ========= ===== ===========================================
Port           Direction Width Function
============== ========= ===== ===========================================
clk_core       in        1     functional clock, 137.5 MHz; scan clock in shift mode
rst_n          in        1     reset, active low; timing under Reset
scan_mode      in        1     scan test mode; bypasses the reset synchronizer
scan_en        in        1     scan shift enable; opens every clock gate
scan_in        in        8     scan chain inputs
scan_out       out       8     scan chain outputs
s_axis_tdata   in        32    input beat
s_axis_tvalid  in        1     input beat valid
s_axis_tlast   in        1     last beat of an input packet
s_axis_tready  out       1     input ready; high in every cycle after the post-reset clear
m_axis_tdata   out       64    output beat
m_axis_tvalid  out       1     output beat valid
m_axis_tlast   out       1     last beat of an output packet
m_axis_tready  in        1     output ready from the formatter
============== ========= ===== ===========================================

Every input is sampled and every output is driven by a register at the
block edge, except ``m_axis_tready``. It acts in the cycle in which it is
sampled, so a beat is transferred in every cycle in which ``m_axis_tvalid``
and ``m_axis_tready`` are both high. ``s_axis_tready``, ``m_axis_tvalid``
and ``m_axis_tlast`` also pass through one gate with ``rst_n``, as described
under Reset. In functional mode ``scan_mode`` and ``scan_en`` must be low.

Both streams follow AXI4-Stream. The input never applies backpressure after
the post-reset clear. The output holds ``m_axis_tdata``, ``m_axis_tlast``
and ``m_axis_tvalid`` while ``m_axis_tvalid`` is high and ``m_axis_tready``
is low.

Input packets
-------------

Every packet ends with ``s_axis_tlast``. The packet type is in bits [31:28]
of the first beat.

==== ====================== ==========================================
Type Packet                 Length in beats
==== ====================== ==========================================
0x0  no-operation           any; ignored up to its tlast, not counted
0x1  echo                   2 header beats and N sample beats
0x2  configuration write    3
0x3  configuration read     1
==== ====================== ==========================================

A packet of any other type is dropped up to its ``tlast`` and counted in
``PACKET_DROPS``. Reserved fields are ignored.

Echo
~~~~

==== ======= =========================================================
Beat Bits    Field
==== ======= =========================================================
0    31:28   type, 0x1
0    25      discard flag
0    24      beam (0 or 1)
1    15:0    antenna azimuth, unsigned, a full turn is 65,536
2..  11:0    I sample, 12-bit two's complement
2..  27:16   Q sample, 12-bit two's complement
==== ======= =========================================================

The azimuth selects the table entries and the accumulator cell of the
pulse:

=========================== ================ ==========================
Use                         Azimuth bits     Steps
=========================== ================ ==========================
reference table entry       15:9             128
slice table entry           15:10            64
accumulator cell            15:11            32
=========================== ================ ==========================

The receiver sends the first header beats of two echoes at least N + 8
cycles apart, which leaves the spare cycles that the look count and the
readout use. It can leave idle cycles inside an echo, as AXI4-Stream
allows. An echo with exactly N samples is a complete echo. The outcomes of
the other lengths are:

============================= ============================================
Echo                          Outcome
============================= ============================================
header only (tlast on beat 0  dropped; the open cells are unchanged;
or 1)                         ``PACKET_DROPS`` + 1
m samples, 1 <= m < N         flagged as an error and not accumulated; its
                              cell close is carried out; the FFT is fed
                              N - m zero samples; ``ECHO_ERRORS`` + 1
more than N samples           samples after the Nth are ignored; flagged
                              as an error and not accumulated; its cell
                              close is carried out; ``ECHO_ERRORS`` + 1
============================= ============================================

After a short echo whose last beat is accepted in cycle t, the zero samples
are fed in cycles t+1 to t+N-m. The receiver must send the next header no
earlier than cycle t+N-m+1, as well as N + 8 cycles after the first header
beat of the short echo. With k idle cycles inside the short echo, cycle
t+N-m+1 is N + 2 + k cycles after that beat. An echo whose first header
beat is accepted in the fill is dropped whole and counted in
``ECHO_DROPS``. For example, with N = 128, a short echo of 64 samples whose
first header beat is accepted in cycle h and which pauses for 7 cycles
before its 33rd sample ends in cycle h+72 and is filled up to cycle h+136.
A complete echo that starts in cycle h+136 keeps the N + 8 cycles but is
dropped. While the receiver keeps both rules, the FFT receives whole frames
of N samples and a malformed echo spoils only its own results.

An echo is also dropped whole, and counted in ``ECHO_DROPS``, when its first
header beat is accepted while the memory test is active or while the
accumulator is being cleared after the memory test. A dropped echo reads no
table, closes no cell, is not seen by the accumulator and is counted only in
``ECHO_DROPS``, whatever its length. An echo that is dropped whole or has no
samples is not an accepted echo.

Configuration write and read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==== ======= ===================================================
Beat Bits    Field
==== ======= ===================================================
0    31:28   type, 0x2 (write) or 0x3 (read)
0    27:24   target
0    7:0     address
1    31:0    write data, bits 31:0 (write only)
2    31:0    write data, bits 63:32 (write only)
==== ======= ===================================================

A write with other than 3 beats, or a read with other than 1 beat, is
dropped and counted in ``PACKET_DROPS``. The upper data word of a write is
used only by the slice table, which has 64-bit words.

====== ============================ ===== ===== ==========================
Target Store                        Words Bits  Access
====== ============================ ===== ===== ==========================
0      registers                    16    32    always
1      reference table              256   32    always
2      slice table                  256   64    always
3      FFT delay line N/2           256   32    memory test only
4      FFT delay line N/4           256   32    memory test only
5..8   accumulator bank 0 to 3      256   32    memory test only
9..15  none                                     refused
====== ============================ ===== ===== ==========================

A refused write is dropped and counted in ``PACKET_DROPS``. A refused read
is answered by a reply with the refused flag set and zero data. Configuration packets take effect in stream order. A write takes effect
before the next packet is decoded, so an echo header that follows a table
write in the stream reads the new word, and a read returns the word as it
was before any write that follows the read in the stream.

Every read that is not dropped produces exactly one reply. Replies leave in
the order of their reads. The reply queue holds 4 replies, counting the one
being sent. A read that arrives while all 4 places are taken, by replies
waiting or by reads whose data are not yet back, is dropped and counted in
``REPLY_DROPS``. A read of the wrong length takes no reply place, so it is
counted in ``PACKET_DROPS`` alone. A place is freed when the last beat of
its reply is accepted by the formatter. A read accepted in that same cycle
still finds the place taken.

Output packets
--------------

The output carries three kinds of packet, each ending with ``m_axis_tlast``.
The type is in bits [63:56] of the first beat.

==== ============= ======= ================================================
Type Packet        Beats   Use
==== ============= ======= ================================================
0x00 no-operation  10      sent once after every reset, before any other
0x01 readout       9       the sums of one closed cell
0x02 reply         2       the answer to one configuration read
==== ============= ======= ================================================

The formatter must drop the no-operation packet and every packet whose
length is not 2 or 9 beats. A packet cut by a reset of this block alone
then joins the no-operation packet into one packet of at least 11 beats,
which is dropped. All beats of the no-operation packet are zero.

Readout packet
~~~~~~~~~~~~~~

==== ======= ========================================================
Beat Bits    Field
==== ======= ========================================================
0    63:56   type, 0x01
0    48      beam
0    36:32   cell
1..8 31:0    sum of slot 2(i-1), for beat i
1..8 63:32   sum of slot 2(i-1)+1, for beat i
==== ======= ========================================================

Slots 0 to 14 hold the slices. Slot 15 holds the look count, the number of
echoes accumulated in the cell. All other header bits are zero.

Reply packet
~~~~~~~~~~~~

==== ======= ========================================================
Beat Bits    Field
==== ======= ========================================================
0    63:56   type, 0x02
0    55      refused
0    35:32   target of the read
0    7:0     address of the read
1    63:0    read data; a 32-bit store returns its word in bits 31:0
==== ======= ========================================================

All other bits of beat 0 are zero, and a 32-bit store returns zero in bits
63:32 of beat 1.

Replies and readout packets are never interleaved within a packet. When
both kinds wait, the output alternates between them. The order between a
reply and a readout packet is otherwise free, and a checker must compare
each kind in its own order.

Registers
---------

Register addresses not listed read as zero and ignore writes, and so do
register bits that the table does not list. Writes to read-only registers
are ignored.

======= ============ ====== =======================================================
Address Name         Access Contents
======= ============ ====== =======================================================
0       ID           RO     0x4553_01LL, where LL is log2 N (0x45530107 for N = 128)
1       CONTROL      RW     bit 0 MEMTEST: request the memory test
2       STATUS       RO     bit 0 MEMTEST_ACTIVE, bit 1 MEMTEST_WAIT,
                            bit 2 CLEARING, bit 3 READOUT_BUSY
3       CHIRP_RATE   RW     bits 23:0, the frequency step per sample
4       PACKET_DROPS RO     bits 15:0, packets dropped by the parser
5       ECHO_ERRORS  RO     bits 15:0, echoes with other than N samples
6       ECHO_DROPS   RO     bits 15:0, echoes dropped whole
7       OVERRUNS     RO     bits 15:0, echoes dropped at the accumulator
8       REPLY_DROPS  RO     bits 15:0, reads dropped with the reply queue full
======= ============ ====== =======================================================

``READOUT_BUSY`` is set while a closed cell waits, the packer holds a
packet or a readout packet is being sent. Replies do not set it. It
follows these one cycle late, so it is still set in the cycle after the
last beat of a readout packet. The counters saturate at 65,535 and are
cleared only by reset. All registers reset to zero. ``PACKET_DROPS`` counts unknown types, wrong
configuration lengths, refused writes, header-only echoes and the packet
that is dropped after every reset.

Tables
------

The reference table entry for beam b and step s is at address
{b, azimuth[15:9]}. Bits 23:0 of the word give the start frequency F0 and
bits 31:24 the start phase P0.

The slice table entry for beam b and step s is two 64-bit words at
addresses {b, azimuth[15:10], 0} and {b, azimuth[15:10], 1}. Boundary j
(0 to 15) is byte j mod 8 of word j div 8, bits 8(j mod 8)+7 to 8(j mod 8).
A boundary value B stands for bin floor(B N / 256), except that 255 stands
for N, so that a slice can end at the top of the spectrum.

A reset can damage a table word that is being read or written when
``rst_n`` falls, so the contents of both tables are undefined after every
reset. You must rewrite every entry that echoes will use before the first
echo after a reset.

Processing
----------

All arithmetic is on two's complement integers. Rounding is round half up,
floor(v / 2^k + 1/2), computed exactly before the result is cut to its
width, and every rounded result saturates at its width.

Reference
~~~~~~~~~

For the pulse's samples n = 0 to N-1, with R the value of ``CHIRP_RATE``
when the echo header is decoded and all sums modulo 2^24::

    phase(0) = P0 * 2^16      freq(0) = F0
    phase(n+1) = phase(n) + freq(n)
    freq(n+1) = freq(n) + R
    index(n) = floor((phase(n) + 2^14) / 2^15) mod 512

The quarter-wave table holds, for i = 0 to 127,
SINE[i] = round(8191 sin(2 pi (i + 1/2) / 512)). With q = index div 128 and
i = index mod 128, S(index) is SINE[i], SINE[127-i], -SINE[i] and
-SINE[127-i] for q = 0, 1, 2 and 3. The reference of sample n is
cos = S((index(n) + 128) mod 512) and sin = S(index(n)), both 14-bit.

Mixer
~~~~~

The sample is multiplied by the conjugate of the reference and rounded to
16 bits::

    re = round((I cos + Q sin) / 2^10)
    im = round((Q cos - I sin) / 2^10)

FFT
~~~

The FFT is the radix-2^2 decimation-in-frequency transform of the N mixed
samples x(0) to x(N-1), in log2 N butterfly stages. Stage s (0 to
log2 N - 1) works on blocks of L = N / 2^s words. Its outputs are rounded
and saturated to 16 bits after halving, y = round((a +- b) / 2), for the
real and imaginary parts alike.

- Even stage s, in each block of L words: word i and word i + L/2 (i below
  L/2) become y = round((a + b)/2) at i and round((a - b)/2) at i + L/2.
- Odd stage s, in each block of L words, which is the first or second half
  of a block of 2L words of the stage before: the same butterfly with a
  span of L/2, except that in a second half the word i + L/2 is multiplied
  by -j, (re, im) becoming (im, -re) without rounding, before the sum and
  difference.
- After each odd stage whose block of the stage before, L' = 2L, is larger
  than 4 words, word p of each block of L' words, written as
  p = (L'/2) k1 + (L'/4) k2 + n3, is multiplied by W = exp(-j 2 pi m / L')
  with m = n3 (k1 + 2 k2). The twiddle table index is t = m N / L'. The
  coefficients are c = round(8192 cos(2 pi t / N)) and
  d = round(-8192 sin(2 pi t / N)), and the product is
  re = round((a c - b d) / 2^13), im = round((a d + b c) / 2^13). A word
  with t = 0 passes unchanged.
- With log2 N odd, the last stage is an even stage alone.

The word at position p of the result is bin k = bit-reverse(p), and the
FFT emits the bins in position order.

Power and slices
~~~~~~~~~~~~~~~~

The power of a bin is ``round((re^2 + im^2) / 2^12)``, 20 bits unsigned.
Bin k of a pulse goes to slice c - 1, where c is the number of the pulse's
16 boundaries at or below k. A bin with c = 0 or c = 16 is dropped. For
ascending boundaries this is the interval rule, and it is defined for any
table contents.

Accumulator
~~~~~~~~~~~

The block keeps 1,024 sums, one for each beam, cell and slot. Each beam has
at most one open cell, and none after reset. The accumulator handles the
pulses that reach it in their order:

#. A discard echo closes every open cell, beam 0 first, leaves no cell
   open, and is not accumulated.
#. Otherwise, if the beam has an open cell other than the pulse's cell,
   that cell is closed. The pulse's cell becomes the open cell.
#. A pulse flagged as an error is not accumulated.
#. A pulse whose cell waits for readout is not accumulated and is counted
   in ``OVERRUNS``.
#. Otherwise the power of every bin that is not dropped is added to the sum
   of its slice, and the look count (slot 15) is increased by one. Sums
   saturate at 2^32 - 1.

Closing a cell marks it as waiting and adds it to the readout queue, unless
it is already waiting, in which case nothing is added. The readout takes
cells from the queue in order. It reads the cell's 16 words and clears
them to zero in its bank, and the cell stops waiting once its sixteenth
word has been cleared. The packer holds one packet, and a cell is read into
the packer once the packer is free, which happens when the last beat of the
previous packet is accepted. A cell can therefore wait for as long as the
formatter holds ``m_axis_tready`` low.

Updates of one sum are made in the order of the bins, at any distance
between them, and each sees the result of the one before. This holds for
updates 1, 2 and 3 cycles apart, inside one echo and across the boundary
between echoes.

Memory test
-----------

Setting ``MEMTEST`` requests the memory test and sets ``MEMTEST_WAIT``. The
request is granted, clearing ``MEMTEST_WAIT`` and setting
``MEMTEST_ACTIVE``, once no pulse is in flight and the readout is idle:
the last echo accepted is a discard echo whose cell closes have been
carried out, or no echo has been accepted since the reset or the last
memory test, and the readout queue and the packer are empty and no readout
packet is being sent. Echoes keep being processed while the request waits,
so you must send a discard echo to let the request complete. Replies and
the no-operation packet do not delay the grant, but every cell that waits
for readout does, and up to 64 can wait behind a stalled formatter.

The request completes within 200 cycles, plus 32 cycles for each readout
packet sent in between, of the latest of these events:

- the ``MEMTEST`` write;
- the last beat of the discard echo, or the last zero of its fill if it is
  short;
- the end of the last output stall, which is the last cycle with
  ``m_axis_tvalid`` high and ``m_axis_tready`` low;
- the end of the clear, for a request made while ``CLEARING`` is set.

Clearing ``MEMTEST`` while ``MEMTEST_WAIT`` is set withdraws the request
without a clear. A request made while ``CLEARING`` is set is granted after
the clear.

While ``MEMTEST_ACTIVE`` is set, every word of all eight SRAMs can be
written and read through configuration packets, and echoes are dropped
whole. At entry every accumulator word is zero, because every cell has been
read out and cleared. The FFT delay lines hold undefined words until they
are written.

Clearing ``MEMTEST`` ends the test and starts the accumulator clear, which
sets ``CLEARING``, writes zero to all 1,024 sums and takes 256 cycles. It
ends no later than 264 cycles after the last beat of the ``MEMTEST`` write.
The words that the memory test left in the FFT belong to no accumulated
pulse and are never added.

Reset
-----

``rst_n`` must be held low for at least 2 cycles of ``clk_core``. While
``clk_core`` runs, it must fall between a ``clk_core`` edge and 1.5 ns after
it, as it does when a ``clk_core`` register of the chip drives it. The time
is counted from the mean clock arrival at the block's registers, as the
port budgets are (Havre-ESP integration notes, Port budgets). While
``clk_core`` is stopped, ``rst_n`` can fall at any time. Its release can
come at any time, because it reaches the logic through a two-stage
synchronizer.

The fall clears every control register at once and lowers
``s_axis_tready``, ``m_axis_tvalid`` and ``m_axis_tlast`` within their
output budgets. The receiver and the formatter therefore see them low at
the first ``clk_core`` edge after the fall, and no transfer is taken at
that edge. A transfer at the edge before the fall is complete for the
neighbor, and its beat is lost with the reset like the rest of its packet.

After the release the block:

#. holds ``s_axis_tready`` low and clears all 1,024 sums in 256 cycles;
#. raises ``s_axis_tready`` no later than 260 cycles after the release and
   keeps it high;
#. drops the first input packet, up to and including its ``tlast``, and
   counts it in ``PACKET_DROPS``. A packet cut by the reset is therefore
   never decoded, and the receiver opens with a one-beat no-operation
   packet;
#. sends the 10-beat no-operation packet before any other output.

Everything in flight is lost: pulses in the pipeline, waiting cells,
queued replies and the packet being sent. The tables are undefined, as
stated under Tables.

Latencies
---------

The testbench and the reference model rely on these bounds, which the
design keeps.

========================================== =====================================
Event                                      Bound
========================================== =====================================
pulse reaches the accumulator              0 to 100 cycles after its last sample
readout of a closed cell, output free      within 32 cycles on a bank with no
                                           accumulation, otherwise within
                                           3(N + 8) + 64 cycles
reply leaves                               its last beat by the 15th ready cycle
                                           counted from the later of the read's
                                           last beat + 11 and the previous
                                           reply's bound + 1, counting that
                                           cycle as the first
register read                              returns the value that the register
                                           holds 5 cycles after the read's last
                                           beat, but a write that follows the
                                           read in the stream is not seen
========================================== =====================================

The last sample of a pulse is the last zero of a short echo's fill, or the
Nth sample of a complete or long echo. A one-sample echo therefore reaches
the accumulator only after its N - 1 zeros, and a long one before its
``tlast``. A cell lies in bank cell mod 4, and a pulse's bins are added to
it while the next echo's samples arrive. An overrun is counted when its
pulse reaches the accumulator. An echo with other than N samples is
counted in ``ECHO_ERRORS`` once its length is known, at its last beat, or
at its Nth sample when that beat has no ``tlast``.

Where requests meet
-------------------

======================================== =======================================================
Requests                                 Outcome
======================================== =======================================================
updates of one sum 1, 2 or 3 cycles      each update adds to the result of the one before
apart
readout and accumulation on one bank     the readout uses only cycles in which the bank's
                                         accumulation leaves the port free; both complete
                                         and neither sees the other's words
closing a cell that waits for readout    no second queue entry; the cell is read out once
reopening a cell that waits for readout  the echo is dropped and counted in OVERRUNS
reply and readout packet ready together  they alternate, whole packets; the order is free
configuration write and a pulse's table  stream order decides; a header after the write
read                                     reads the new word
read with the reply queue full           dropped, counted in REPLY_DROPS
memory test requested in traffic         granted after a discard echo has flushed the
                                         pipeline and the readout is idle
memory test access outside the test      refused
echo during the memory test or its clear dropped whole, counted in ECHO_DROPS
echo during a zero fill                  dropped whole, counted in ECHO_DROPS
reset in mid-packet on the input         the rest of the packet is dropped up to its tlast
reset in mid-packet on the output        the packet is cut; the formatter drops it together
                                         with the no-operation packet that follows
======================================== =======================================================
