Run r17: the stage 5 twiddle kept on one side of the island row
================================================================

This run tries the placement of the stage 5 twiddle on its own. It
starts from run r15's scan database (``4_scan.odb``, byte for byte the
release run r16's) and runs the placement, clock tree and
global routing stages of commit 5a94672 with two changes, on 3 threads
beside the release run. It was judged at global routing; it has not been
routed in detail or signed off.

- r17a: placement gathers the stage 5 twiddle on one side of the bank
  island row (``gathered_units`` in ``flow/settings/place.tcl``).
- r17b: r17a's clock tree database, routed globally with a capacitance
  margin of 30% in place of 10% at repair (``groute_cap_margin`` in
  ``flow/settings/route.tcl``).

Cause
-----

Run r15's sign-off failed setup by 1.00 ns, and 47 of its 62 failing
endpoints were inside the stage 5 twiddle. A census of r15's placed
database by unit, each cell counted south of the island row
(y < 431 um), between its edges, or north of it (y > 705 um):

.. code-block:: text

   unit (r15 placement)                         cells   south  north
   u_fft/stage[5].rotation.u_twiddle/u_real      2146      55   2091
   u_fft/stage[5].rotation.u_twiddle/u_imag      2129    2118     11
   u_fft/stage[5].rotation.u_twiddle/u_shared    2181    2181      0
   u_fft/stage[5].rotation.u_twiddle (rest)      1943    1584    359
   u_fft/stage[5].u_butterfly (feeds it)          881     881      0
   u_fft/stage[6].u_butterfly (it feeds)          700     700      0

The real multiplier, with its coefficient register, stood north of the
east island while the unit that feeds it, the unit that it feeds and
its other two multipliers stood south; 30 of its 64 ``real_part``
product registers were north and 34 south. No other unit of depth two
was split so: the stage 3 twiddle spans the west edge of the core, west
of both islands, where no island stands between its parts.

The global placer's regions could not hold the unit instead. A region
for its 8,018 cells made the placer count the whole core's macro area
into the region (target density -0.32) and diverge (GPL-0307); run r12p
had met the same with fences.

Change
------

After global placement, ``gather_unit`` (``flow/scripts/fences.tcl``)
counts, for each listed unit, the cells outside it that share a net of
at most 33 pins with it (so the clock, reset and enable nets do not
count), south and north of the island row. It mirrors the unit's cells
that stand on the other side about the row, so that the group keeps its
shape, and global placement runs again from there
(``-skip_initial_place``; the incremental mode does nothing once every
cell is placed, GPL-0156). A first try with incremental placement, whose
moved cells were then only legalized, read -0.91 ns after placement and
was stopped.

.. code-block:: text

   place: u_fft/stage\[5\].rotation.u_twiddle/ has 211 neighbour cells south of the island row
          and 19 north; 2464 of its 8415 cells moved south
   [INFO GPL-1001] Global placement finished at iteration 360

Placement after the change:

.. code-block:: text

   unit (r17 placement)                         cells   south  north
   u_fft/stage[5].rotation.u_twiddle/u_real      2113    2113      0
   u_fft/stage[5].rotation.u_twiddle/u_imag      2103    2103      0
   u_fft/stage[5].rotation.u_twiddle/u_shared    2183    2183      0
   u_fft/stage[5].rotation.u_twiddle (rest)      1911    1911      0

Figures
-------

All from the flow's fitted estimate; r15's from its own stage logs.

.. code-block:: text

   stage                                   r15                 r17a                r17b
   place: before setup repair              -0.01 / -0.02       -2.10 / -47.65      (r17a)
   place: after detailed placement         -0.09 / -0.10       -0.05 / -0.10       (r17a)
   cts: register arrival range, slow       1.854 to 2.412 ns   1.843 to 2.445 ns   (r17a)
   cts: after repair, setup / hold         +0.05 / +0.10       -0.20 / +0.10       (r17a)
   first global route, setup WNS / TNS     -3.58 / -303.48     -4.67 / -101.92     -4.67 / -101.92
   global route wire length                5.09 m              4.89 m              4.89 m
   global route usage, no overflow         31.2%               29.7%               29.7%
   repair_design buffers at global route   83                  91                  197
   after repair at global route, WNS / TNS -0.41 / -3.21       -0.67 / -2.45       -0.67 / -2.61
   hold after repair at global route       +0.10               +0.10               +0.10

(slack in ns; WNS / TNS)

The first global route's worst endpoints were the bank answer nets into
``u_parser/answer_hold`` and the bank 1 datapath (r15 and r17 alike).
After repair, a second full global route of r17a's database read
-0.71 ns with 43 endpoints over; the worst ran from the ``m_axis_tready``
port, whose budget leaves 1.2 ns inside the block, through a nand3 at
x = 1077 um to the readout's reply counters at x = 482 um, which the
second placement had moved 200 um further west than in r15. No endpoint
of the stage 5 twiddle was over; the stage 1 twiddle had 14, each by
0.04 ns or less.

Judgement
---------

The unit now stands on one side of the row, and the first global
route's total negative slack fell from -303 to -102 ns with 4% less
wire. The worst slack at global routing is 0.26 ns worse, on a
different class of path (the output ready port into the readout). In
r15 the twiddle's paths lost 0.6 ns between global routing and
extraction through detours round the island; whether r17 keeps that
0.6 ns is known only after detailed routing and extraction, which did
not run. Both changes were first committed as 6108a01, taken out again
for release 1.0 (commit db5d927), and put back on main after it.

Run r18 then routed this placement in detail and signed it off
(record r18): setup -0.43 ns against r16's -1.00, with no endpoint of
the stage 5 twiddle failing.
