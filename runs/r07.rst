Run r07: east column congestion, three placements
=================================================

This run took the netlist and floorplan of ``r04`` and tried three
placements against the overflow in the east column. Each was judged by
global routing with ten rounds of rip-up, on routing tracks moved to the
cells' grid (0.48 um in x and 0.42 um in y on Metal1 to Metal5). The
platform's own tracks put Metal2 and Metal4 at 0.42 um, which the router
cannot use, so the corrected tracks show 12.5% less vertical capacity and
the figures below are not directly comparable with ``r04``.

Cause
-----

In ``r04``, and again in every try below, nearly all of the overflow lay
on global-routing cells with no vertical capacity, that is over the banks,
where Metal2 and Metal4 are blocked and Metal5 runs horizontally. The nets
on those cells in ``r04`` and P2, traced back to their pins, were mostly
of three kinds:

- buffer trees that placement repair builds for high-fanout nets
  (``scan_en``, the resets and the shared enables). The repair clusters
  loads by distance alone, so one buffer drives flip-flops both above and
  below a bank. For example, ``fanout4953`` at y = 1226 um, in the slice
  table channel, drives ``select0[3]`` of bank 3 at y = 962 um, in the
  channel under bank 3;
- shared tie cells. The flow groups the loads of a tie by 20 um columns,
  so one group can hold SRAM pins on the bottom edges of two stacked banks;
- bank datapath cells that global placement puts in a neighbouring
  channel, and the accumulator's shared nets (``bank_old_value``,
  ``bank_write_data``) that reach every bank.

A net of the first two kinds needs no crossing at all. The router can
reach the far side of a bank only round its west end, since the column
stands against the core's east edge.

Placements
----------

=== ================================================================ ========= =========== ===================
Try Change on the ``r04`` scripts                                    Overflow  On cells    Worst slack placed
                                                                               without     (ideal clocks)
                                                                               capacity
=== ================================================================ ========= =========== ===================
P1  inclusive fence per bank channel: the bank's datapath is pulled  5,091     4,098       +0.02 ns
    into the channel under its pins, other cells may stay
P2  P1, ties cut wherever a column of loads jumps 40 um, and a       9,418     7,547       -0.49 ns
    40.32 um corridor between each column and its core edge
P3  P2, with one buffer per macro channel on every net of 16 or      11,663    8,742       -1.31 ns
    more loads that reaches several channels, placed before repair
=== ================================================================ ========= =========== ===================

The fence of P1 moved 562, 166, 66 and 413 cells of banks 0 to 3 into
their channels, and the legalizer placed them without failure. P2 put
logic into the corridor as well (``u_parser/cfg_wdata[41]`` landed at
x = 1992 um), and the corridor itself overflowed on Metal4. P3 gave 408
channel buffers on 253 nets, but it had to drop the trial buffers of
timing-driven placement (``-keep_resize_below_overflow 0``) so that the
nets were whole, and its slack before setup repair fell to -8.45 ns
(TNS -4,080 ns). Its tie cut also had a fault: the loads of a column were
ordered by x, not by y, so a jump back across a bank was not seen.

.. code-block:: text

   place: 408 channel buffers on 253 nets whose loads lie in several channels
   Total          1505353        631302           41.94%            18 / 17 / 11663

Decision
--------

P1 is kept in ``flow/scripts/place.tcl`` and went on to the clock tree and
routing in ``r08``. P2 and P3 are not in the flow. The corridor setting
(``column_gap``) stands in the floorplan settings of the working tree, but
no routed database was made with it. The overflow was not brought to zero,
so routing starts from a congested global route (see ``r08``).

Not checked
-----------

No try was routed with more than ten rounds of rip-up. A 50-round global
route of P1 ran 24 rounds in 14 minutes without a result and was stopped.
The per-channel buffering was not tried without the fault in the tie cut
or with the placer's trial buffers kept.
