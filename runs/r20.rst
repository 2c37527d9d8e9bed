Run r20: the ECO with every new net routed
==========================================

This run repeats run r19's ECO with the fix of commit b9ff138, which
makes again each changed net that the global router left without a
guide, and counts the nets without a wire. In run r19's clone, with its
databases up to detailed routing, commit b9ff138 was checked out and
``make final`` and ``make signoff-checks`` were run on 12 threads. The
stage sums found only the ECO stage's inputs changed, so the ECO, the
final stage and the GDS ran again, and the sign-off, the own checks and
the views followed. Every database up to detailed routing is run r19's.

ECO stage
---------

.. code-block:: text

   eco: 19 changed nets without a guide, made again
   eco: 0 routing violations after the ECO's detailed route

   figure                                   before      after
   setup worst slack, slow (ns)             -0.425     -0.308
   setup TNS, slow (ns)                       -4.4       -2.9
   hold worst slack, fast (ns)               0.039      0.055
   pins over the slew limit                      0          0
   pins over the capacitance limit               0          0
   pins over the fanout limit                   28         28
   nets without a wire                           0          0
   cells added                                              52
   cells resized                                            18
   nets changed                                            182
   nets rerouted                                          1719
   routing violations                                        0
   ECO kept

The 19 nets that stayed open in r19 got guides and wires. The trial
reads 20 ps worse than r19's (-0.288 ns), since those nets now carry
their routed load.

Sign-off
--------

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 177 s
   PASS  electrical   19 of 19 items passed, 179 s
   OPEN  slack        41 of 42 items passed, 187 s
           fail setup/func/slow_1p08V_125C: -0.30815 ns (at least 0), u_fft/stage[3].u_butterfly/position[3]$_DFF_PN0_/Q
           to u_fft/stage[3].u_butterfly/out_im[4]$_DFF_P_/D; 19 of 13779 endpoints miss, by 2.736 ns in all
   PASS  clocks       10 of 10 items passed, 280 s
   PASS  routing      6 of 6 items passed, 578 s
   PASS  rtl          7 of 7 items passed, 832 s
   PASS  lvs          12 of 12 items passed, 936 s
   PASS  drc          3 of 3 items passed, 3219 s
   SIGNOFF OPEN havre_esp (not signed off): 27 passed; open: slack; not applicable: lock, frozen, rebuilt,
   levels, faults, record

The lock was not compared, because the clone has no copy of the locked
limits beside it, and "record" means that the 16 figures were written
to runs/signoff.csv. Every other check passes, setup at slow in func
being the one open item: hold at fast +0.055 ns (r18: +0.039), workload
power 81.77 mW, wire 3.72 m, DRC with no marker in 54 minutes.

The ECO's own extraction read the worst slack exactly as sign-off did
(-0.308 ns).

Remaining setup misses
----------------------

The worst paths, read on the ECO's extraction at slow, share one shape:
a cell of drive strength one drives a single long net of 80 to 92 fF,
which costs 1.0 to 1.6 ns in that stage and slows the edge at the
register.

.. code-block:: text

   endpoint                                   weak stage                      load     delay
   u_fft/stage[3].u_butterfly/out_im[4]       _1624_ (nand3_1)                0.090 pF  1.093 ns
   u_fft/stage[3].u_butterfly/out_im[6]       _1616_ (nand3_1)                0.081 pF  0.984 ns
   u_accum/g_bank[2].u_bank select0[2], [3]   u_accum/_3518_ (a221oi_1)       0.092 pF  1.563 ns
   u_parser/answer_hold[6]                    u_accum/_3620_ (a22oi_1)        0.088 pF  1.152 ns

The nand3_1 that drives ``out_im[4]`` stands at (845, 828) um and the
register at (553, 741) um, 380 um apart. The bank 1 select paths (-0.25
ns) are the exception: six stages of 0.4 to 0.65 ns each from
``u_readout/packer_busy``, with no single long net. The ECO's setup
repair estimated -0.09 ns for its trial and read -0.31 ns once routed,
because it estimates the nets it changes from placement. Buffering each
such net at its driver is the next fix. It has not been tried.

Own checks and views
--------------------

.. code-block:: text

   scan_shift_sim: PASSED: 8 chains of 837 to 838 flip-flops shift unchanged (186 s)
   four_state_sim: PASSED: no control output unknown after the reset (2 s)
   clock_report: slow  registers insertion min 1.833 mean 2.153 max 2.648 ns, skew 0.815 ns
   clock_report: slow  SRAMs     insertion min 1.835 mean 1.907 max 2.093 ns, lead on the register mean 0.060 to 0.318 ns
   clock_report: fast  registers insertion min 0.797 mean 0.941 max 1.170 ns, skew 0.373 ns
   clock_report: FAILED (skew, insertion and two SRAM pins' lead at slow; skew and the same two leads at fast)
   check_tm2: PASSED
   utilization: FAIL floorplan utilization 53.38% outside 51.0% to 53.0%

The clock tree is run r18's, so the clock report reads as it did then.
``make handoff-check`` passed all 14 of its checks, and the Liberty
models agree with flat timing within 1.4 ps on every judged figure.

Open after this run
-------------------

- Setup at slow, -0.31 ns at 19 endpoints (TNS -2.74 ns).
- The clock report's skew, insertion and SRAM lead.
- Utilization, 53.38% against 52%.
- Not run: the release bars (``--release``).
