Design review
=============

The plan was reviewed against the Havre-ESP requirements before the RTL was
written, and again when the specification was settled. Each row gives a
case that fails on the unfixed plan, its severity, the fix that the
specification now holds, and the bench run, assertion or flow run that
covers it. Bench runs are selected with ``+test=NAME``.

======= ======================================== ======== ============================================ ==============================
Finding Failing case                             Severity Fix                                          Covered by
======= ======================================== ======== ============================================ ==============================
R1      Two beams alternating at N+8 cycles:     serious  Each pulse carries a tag, and its slice      run ``workload``: beams
        header k+1 reads its slice entry before           entry waits in a queue until the pulse's     alternate, tables differ by
        pulse k's first bin leaves the FFT, so            first bin makes it active.                   beam and azimuth step
        every pulse is sliced with the next
        pulse's boundaries.
R2      The FFT advances only on valid samples,  serious  Each FFT stage advances on its own valid     run ``flush``: a burst ends
        so the last echo of a burst and the               word, so the pipeline registers drain        with one discard echo and every
        discard echo's close never leave it and           without input, and the discard echo's        cell is read out
        the burst's last cells are never read             samples push out the previous echo. This
        out.                                              replaces the plan's zero feeding.
R3      A registered ``m_axis_tready`` loses a   serious  ``m_axis_tready`` drives the load enables    run ``backpressure``: random
        beat when the formatter stalls for one            of the output registers through one gate     and single-cycle stalls
        cycle, or sends one twice.                        level; the next beat waits in a register.
R4      The memory test is entered with an echo  serious  The request waits until a discard echo has   run ``memtest``: entered and
        in the FFT, and the rings' test patterns          flushed the pipeline and the readout is      left in mid-traffic with a
        are later added as science data.                  idle; after exit, echoes are dropped until   readout pending
                                                          the clear ends; words left in the FFT
                                                          belong to no accumulated pulse.
R5      The formatter stalls for 2,000 cycles    serious  A reply queue of 4 places; a read that       run ``backpressure``: a long
        while reads keep arriving; read Q+1               finds it full is dropped and counted in      stall with more reads than
        vanishes without trace.                           ``REPLY_DROPS``.                             places
R6      A header-only packet or an overrun pulse serious  A header without samples is dropped and      run ``errors``: header-only
        carries the previous cell's close and is          leaves the open cells alone; a pulse whose   echo and an overrun
        dropped, so two rotations merge.                  bins are dropped still carries out its
                                                          close.
R7      A reset of this block alone at sample    serious  After a reset the first packet is dropped    run ``reset``: resets in
        100 leaves the receiver sending sample            up to its ``tlast``; the receiver opens      mid-packet, then a read in
        101, which the parser takes for a                 with a one-beat no-operation packet.         the first cycle after the clear
        header.
R8      Counted to the multiplier input, three   serious  Counted to the mixer's output register       assertion in ``esp_mixer`` on
        transport registers put the first mixed           (cycle 10), leaving two transport            every pulse, in every run
        sample in cycle 13, past the limit of             registers at most.
        12.
R9      With N = 256 every 8-bit boundary is at  minor    The boundary value 255 stands for N.         run ``hazard``: a slice ends
        most 255, so bin 255 is always dropped.                                                        at the top of the spectrum
R10     The SRAM address hold of 0.87 to 0.94 ns minor    About one delay cell on each used SRAM       sign-off of run ``r12``: hold
        at the slow corner exceeds what a                 input, placed in the channels.               +0.101 ns at slow, and at fast
        register gives, and fails at the fast                                                          one miss (-0.031 ns) on a
        corner as well.                                                                                readout scan path, none at an
                                                                                                       SRAM input
R11     Tie cells, the clock tree and hold cells minor    These are counted apart from the function    cell count table in the runs
        add about 3,000 to 4,000 cells, which             when N is set.                               record of the first synthesis
        would push N down for no functional                                                            and placement
        reason.
S1      Echo A complete, B cut after 4 samples,  serious  After a short echo the FFT is fed zeros up   run ``errors``: A, short B,
        C complete: the tag queue must hold A, B          to N samples, and an echo whose header       C dropped during the fill,
        and C, and a stage counter restarted by           arrives during the fill is dropped and       D accumulated
        C gives A's last bins wrong twiddles.             counted; samples beyond N are ignored.
S2      ``rst_n`` falls during a slice table     serious  The specification leaves both tables         run ``reset``: the model fills
        write or a header's table read; the word          undefined after every reset, and they must   both tables with random words
        is damaged and later echoes use it.               be rewritten before the first echo.          at every reset
S3      With the output stalled, beam 0 in cells serious  One waiting flag per cell; closing a         run ``errors``: cells 5, 6, 5,
        5, 6, 5, 6 queues cell 5 twice and reads          waiting cell adds no queue entry.            6, 5 with ``m_axis_tready``
        it out again while it is open.                                                                 held low
S4      A reset of this block alone in the       serious  After the post-reset clear the block sends   run ``reset``: a reset in the
        middle of a readout packet joins the cut          a 10-beat no-operation packet first; the     middle of an output packet,
        packet to the next packet header.                 formatter drops it and every packet of       with a monitor that is not
                                                          invalid length.                              reset with the block
S5      Echoes back to back: header k+2 arrives  serious  The slicer keeps an active tag and two       runs ``workload`` and
        a few cycles after pulse k+1's last               pending tags, not two entries in all.        ``hazard``: echoes at N+8
        sample, while pulse k is still active,                                                         cycles
        so a queue of two entries in all
        overflows.
S6      A long echo's ``tlast`` arrives after    minor    A long echo is flagged at its Nth sample     run ``errors``: a long echo
        its first bin has left the FFT, so its            when ``tlast`` is low there.
        error flag comes too late.
======= ======================================== ======== ============================================ ==============================

Rows S1 to S4 come from a second reading of the plan. Rows S5 and S6 were
found while the specification was written.

Floorplan review
----------------

The floorplan of run ``r09`` (a north SRAM row and two bank islands) changed
the plan, so it was reviewed again against the requirements, the design
plan and the floorplan document alone.

======= ======================================== ======== ============================================ ==============================
Finding Failing case                             Severity Fix                                          Covered by
======= ======================================== ======== ============================================ ==============================
F1      Two updates of one sum three cycles      minor    None needed in the RTL, which issues no      assertion in
        apart: port A reads the word that port            port A read when an update matches one of    esp_sram_2p256x32, checked in
        B writes on the same edge, and the                the three in flight. The plan's accumulate   every bench run, the hazard
        datasheet promises no conflict                    loop text said otherwise and is corrected.   run among them; seen to fail
        handling.                                                                                      when the address compare is
                                                                                                       left out
F2      A one-beat configuration read of the     minor    None needed in the RTL: the slicer and the   assertions in esp_refgen and
        slice table right after a two-beat                reference generator never take a header      esp_slicer, checked in every
        header, or a configuration access to              read and a configuration access in one       bench run. No run was shown
        the reference table right before a                cycle.                                       to hold the exact back-to-back
        header, lands on the single-port table                                                         cases.
        in the header's read cycle.
F3      The input pins are centred at x 781 um,  minor    The text now says where the pins are. The    floorplan check (pins on the
        under bank 0, not next to the reference           parser sits over them.                       south edge, input in the west
        table as the documents said.                                                                   half)
F4      The documents put the later FFT stages   minor    The floorplan document now gives one order:  document only
        in the west half in one place and east            first stages west, later stages east below
        under the delay lines in another.                 the north row and round the islands.
F5      The floorplan document's reason for the  minor    Open. The drop is measured by sign-off on    ``signoff`` power and ir
        strap pitch (resistive Metal1 rails)              the routed layout at the workload's          checks on the routed run
        is too small by hand to explain 7.3%              activity.
        against 1.66%, so the margin is not
        derived.
F6      52% starting utilization holds only      minor    The floorplan document names the basis       floorplan stage (stops if the
        with the ABC buffers left out (53.4%              (cells after the ABC buffers are removed)    outline is off 52% by more
        with them).                                       and the netlist that the check reads.        than one point)
F7      Smaller figures: the open core round     minor    Corrected.                                   document only
        the islands, the north row gaps and the
        2P macro area were misstated.
======= ======================================== ======== ============================================ ==============================


Closure review
--------------

The changes made to close timing after run ``r09`` (the reply register,
the twiddle's shared-product register, the shift-mode reset constraints
and the clock budgets) were reviewed against the requirements, the design
plan, the interface document and the floorplan document alone. Rows L10
and L11 are faults of the signed-off layout of run ``r23`` and its views,
found against the requirements and the interface document, mended in
run ``r27`` and signed off in run ``r28``.

======= ======================================== ======== ============================================ ==============================
Finding Failing case                             Severity Fix                                          Covered by
======= ======================================== ======== ============================================ ==============================
L1      Reply register: reads back to back, a    none     None needed.                                 runs ``queue``, ``memtest``,
        read before a write of the same                                                                ``reset``; parser assertions
        register, a refused read and a reset in
        mid-reply all keep the stated order and
        values.
L2      A CONTROL write that ends the memory     minor    The parser refuses a memory-test access      run ``memtest_end``: reads of
        test, followed at once by a one-beat              decoded in the cycle in which the write      targets 3 to 8 in the first,
        read of an FFT or bank word, is decoded           that clears ``MEMTEST`` is stored, so the    second and third cycle after
        before ``memtest_active`` falls and               read is answered with the refused flag set   the ending write's last beat,
        leaves with the refused flag clear and            and zero data.                               and a write right behind it;
        zero data; the parser assertion fires.                                                         the first read fails on the
                                                                                                       unmended parser
L3      Three replies queued behind a readout    minor    The interface document now gives the bound   bench reply bounds from the
        packet under backpressure leave the last          as the model applies it, counted from the    model, every run
        one 2 cycles after the document's bound,          later of the read + 11 and the previous
        which ignored the replies ahead of it.            reply's bound + 1.
L4      Twiddle with the shared product          none     None needed.                                 every bench run (bit-exact
        registered: 38,400 coefficient and                                                             against the model)
        sample pairs, extremes included, equal
        the old sum modulo 2^32 and the rounded,
        saturated result; latency unchanged.
L5      The twiddle register raises the starting minor    The utilization check keeps 52% and fails;   ``make own-checks``
        utilization of the frozen outline from            the miss is listed in signoff/pending. The   (utilization)
        52.06% to 53.4%.                                  floorplan stage's drift guard follows the
                                                          current netlist so that the flow runs.
L6      The functional mode keeps a removal      minor    Kept, because the flow repairs hold in       sign-off slack, removal in
        check on ``rst_n`` that the synchronizer          functional mode only and the same pin        shift mode
        makes needless.                                   reaches the synchronizer's flip-flops in
                                                          shift mode. The SDC and the integration
                                                          notes state the reason and the budget.
L7      The integration notes gave no budget for minor    Row added.                                   document only
        ``rst_n`` in shift mode.
L8      The fast-corner skew budget of 0.20 ns   minor    Budget set to 0.17 ns and the plan derives   clock report, fast corner
        exceeds what a scan flip-flop's                   both budgets from clock-to-output and hold.
        clock-to-output less its hold allows
        (0.17 to 0.19 ns), so neighbouring
        chain flip-flops 0.20 ns apart miss hold
        by 0.03 ns.
L9      The SRAM lead window leaves out the      minor    The plan now counts the input hold times,    sign-off hold at both corners
        SRAM input hold times (0.70 to 1.02 ns            which no lead in the window covers, so the
        at slow): with a 0.10 ns lead a data pin          flow's hold repair delays every used SRAM
        misses hold by 0.63 ns.                           input (row R10).
L10     A lone reset drops ``s_axis_tready``,    serious  The three outputs are gated with ``rst_n``,  sign-off slack in functional
        ``m_axis_tvalid`` and ``m_axis_tlast``            which must fall at most 1.5 ns after a       mode; ``make reset-ports``
        through the port registers' clears at no          ``clk_core`` edge while the clock runs, and  (own check, both corners);
        fixed point of the cycle, so the receiver         the functional constraints time its fall to  run ``reset``: the handshake
        and the formatter can capture them inside         the outputs against their output budgets.    is low at the first edge after
        their setup and hold windows.                                                                  the fall
L11     The hand-off models write each output's  serious  Each delay arc has an early twin from the    ``make handoff-check``: early
        earliest clock-to-output from the latest          earliest path, and each corner's SPEF and    and hold figures judged within
        path with the late derate, 114 to 346 ps          model come from that corner's sign-off       10 ps of flat timing
        later than flat timing, so the chip               extraction.
        credits hold margin that the layout does
        not have.
======= ======================================== ======== ============================================ ==============================
