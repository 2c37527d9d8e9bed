Run r22: the new clock tree with its ECO kept
=============================================

This run repeats run r21's ECO with the fanout count of commits 43ded60
and 77eb9ed, which leaves antenna diodes out. In run r21's clone, commit
77eb9ed was checked out and ``make final`` and ``make signoff-checks``
were run on 12 threads. The stage sums found only the ECO stage's
inputs changed, so the ECO, the final stage and the GDS ran again. The
clock tree, global routing and detailed routing are run r21's, on run
r19's placement. Commit 77eb9ed is the flow of main from commit d3f7ec9
on.

ECO stage
---------

The stage reproduced trial 1 of run r21 exactly and kept it:

.. code-block:: text

   figure                                   before      after
   setup worst slack, slow (ns)             -0.665     -0.153
   setup TNS, slow (ns)                       -4.8       -1.0
   hold worst slack, fast (ns)               0.003      0.091
   pins over the slew limit                      2          0
   pins over the capacitance limit               0          0
   pins over the fanout limit                    0          0
   nets without a wire                           0          0
   cells added                                              60
   cells resized                                            15
   cells removed                                             1
   nets changed                                            186
   nets rerouted                                          1721
   antenna diodes added                                     10
   routing violations                                        0
   ECO kept

Sign-off
--------

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 159 s
   PASS  electrical   19 of 19 items passed, 160 s
   OPEN  slack        41 of 42 items passed, 165 s
           fail setup/func/slow_1p08V_125C: -0.17943 ns (at least 0), m_axis_tready to u_readout/rep_full$_DFF_PN0_/D;
           13 of 13779 endpoints miss, by 1.074 ns in all
   PASS  clocks       10 of 10 items passed, 274 s
   PASS  routing      6 of 6 items passed, 586 s
   PASS  rtl          7 of 7 items passed, 870 s
   PASS  lvs          12 of 12 items passed, 933 s
   PASS  drc          3 of 3 items passed, 2844 s
   SIGNOFF OPEN havre_esp (not signed off): 27 passed; open: slack; not applicable: lock, frozen, rebuilt,
   levels, faults, record

Every other check passes, hold at fast +0.091 ns among them. Workload
power is 80.17 mW and the wire 3.70 m. The 16 figures went to
runs/signoff.csv.

Sign-off reads the worst path 26 ps worse than the ECO's extraction
did, because it is a port path: ``m_axis_tready`` arrives 3.6 ns after
the clock at its reference register, and a nand3_1 in the readout
(``u_readout/_3308_``) drives 118 fF from it, 1.32 ns in that stage.
The 13 misses are the readout's reply-places and full flags from
``m_axis_tready`` (-0.18 to -0.13 ns), the bank 3 select registers
(-0.15 ns) and the stage 3 butterfly outputs (-0.10 ns).

Own checks
----------

The clock report on the final database with the sign-off run's
extracted parasitics:

.. code-block:: text

   clock_report: clk_core network: 1641 buffers and inverters, 22 clock gates, 6717 sink pins, 8 cell levels, widest net 9 pins
   clock_report: slow  registers insertion min 1.501 mean 1.656 max 2.137 ns, skew 0.636 ns
   clock_report: slow  SRAMs     insertion min 1.277 mean 1.446 max 1.504 ns, lead on the register mean 0.152 to 0.379 ns
   clock_report: fast  registers insertion min 0.670 mean 0.754 max 1.011 ns, skew 0.342 ns
   clock_report: fast  SRAMs     insertion min 0.578 mean 0.657 max 0.704 ns, lead on the register mean 0.050 to 0.176 ns
   clock_report: FAILED (skew at both corners, insertion at slow)

The other own checks on the same layout:

.. code-block:: text

   scan_shift_sim: PASSED: 8 chains of 837 to 838 flip-flops shift unchanged (155 s)
   four_state_sim: PASSED: no control output unknown after the reset (2 s)
   check_tm2: PASSED
   utilization: FAIL floorplan utilization 53.38% outside 51.0% to 53.0%

``make handoff-check`` passed all 14 of its checks, and the Liberty
models agree with flat timing within 1.1 ps on every judged figure.

Against run r20
---------------

.. code-block:: text

   figure                                   r20            r22
   setup WNS / TNS at slow (ns)             -0.308 / -2.74 -0.179 / -1.07
   failing setup endpoints                  19             13
   hold at fast (ns)                        +0.055         +0.091
   register skew, slow / fast (ns)          0.815 / 0.373  0.636 / 0.342
   insertion at slow (ns)                   2.648          2.137
   clock cell levels                        14             8

Open after this run
-------------------

- Setup at slow, -0.18 ns at 13 endpoints. Each worst path has one
  stage where a cell of drive strength one drives a long net.
- The clock report's skew (0.636 ns at slow against 0.30 ns) and
  insertion (2.137 ns against 2.0 ns). About 0.35 ns of the skew appears
  only once the clock is routed.
- Utilization, 53.38% against 52%.
- Not run: the release bars (``--release``).
