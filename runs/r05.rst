Run r05: lower placement density
================================

This run repeated ``r04`` with the global placement density at 0.50 in
place of 0.60, to see whether spreading the cells relieves the east column.
Nothing else changed.

The overflow in ``r04`` had been studied first. Of its 4,141, 3,253 lay
in global-routing tiles wholly inside the four accumulator banks, where
Metal2 and Metal4 have no vertical capacity. They belong to nets that join
cells in two channels of the east column and were routed straight across
the bank between them instead of round its west end.

========================================= ============ ============
Figure                                    r04 (0.60)   r05 (0.50)
========================================= ============ ============
worst slack after placement               0.132 ns     0.403 ns
overflow at global routing                4,141        5,487
overflow on Metal4                        3,114        4,546
worst slack at global routing             -1.033 ns    -0.956 ns
accumulate loop at global routing         0.544 ns     -0.394 ns
static drop on VDD, default activity      1.66%        2.79%
========================================= ============ ============

Spreading made the overflow worse and cost the accumulate loop 0.94 ns
once routed, so the density stays at 0.60. The better placement slack
comes from shorter estimated wires in a sparser placement and does not
survive global routing.
