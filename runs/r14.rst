Run r14: wire estimates fitted to sign-off, and the ECO stage in the chain
==========================================================================

Run ``r12`` read its 20 worst endpoints 2 to 3 ns better at global
routing than sign-off did, so repair there never saw the paths and nets
that sign-off failed. This run finds the cause in the flow's wire
estimate, fits the estimate to sign-off's extraction, and rebuilds the
block from a clean checkout of commit 9d26e26 with ``make signoff``.

Wire estimate
-------------

Every stage took its wire parasitics from the platform's setRC.tcl.
Sign-off extracts the routed layout with the kit's OpenRCX rules, the
technology LEF's cut resistances and its capacitance scaled by 1.12 at
the slow corner and 0.88 at the fast one. scripts/calibrate_rc.py fits,
by least squares over all 69,857 routed nets of r12, each routing
layer's resistance and capacitance per um and each cut layer's
resistance to the routed DEF and sign-off's typical-corner SPEF of that
run:

========== ================== ================== ===========
Layer      R, fit (platform)  C, fit (platform)  routed
           (ohm/um)           (fF/um)            (mm)
========== ================== ================== ===========
Metal2     0.440 (2.535)      0.131 (0.169)      838
Metal3     0.441 (1.543)      0.163 (0.183)      1,500
Metal4     0.437 (0.631)      0.168 (0.166)      791
Metal5     0.440 (0.684)      0.186 (0.086)      1,264
Via1 to 4  20.1 ohm/cut (2.0)
========== ================== ================== ===========

The median error of the fitted capacitance is 12% of a net. The
platform's figures read Metal5, which carries the long nets, at less
than half its capacitance, and every cut at a tenth of its resistance.
flow/settings/rc.tcl, written by the script, gives the fit to both
corners with sign-off's scaling; every stage reads it after setRC.tcl.
Placement estimates take the layers' length-weighted mean. The script was
seen to stop on a DEF word that it did not know (``TAPER``) before it
read that word.

On r12's own global routes after repair, the fitted estimate reads what
sign-off read, and the same endpoints lead:

.. code-block:: text

   estimate on r12's 7_1_groute guides   worst slack   TNS       worst endpoint
   platform setRC.tcl                    -0.65 ns      -18.1 ns
   fitted (flow/settings/rc.tcl)         -3.43 ns      -291.7 ns u_parser/answer_hold[27]
   sign-off of r12 (extracted)           -4.16 ns      -407.9 ns u_parser/answer_hold[31]

With the fit, 283 pins read over the slew or capacitance limit at global
routing where the platform's figures showed 5; the worst is the same
sg13g2_nand2_1 in the accumulator's answer logic (0.424 pF, 3.92 ns
slew) that sign-off failed.

Other changes
-------------

- Antenna repair inserts diodes only (``-diode_only``), in up to three
  rounds after detailed routing, because jumpers change the guides of
  routed nets and r12e's detailed routing then refused them (DRT-0352).
  The ECO trial below met DRT-0352 with diodes only too, so the jumpers
  were not the whole cause. r13's silence after its jumpers had another
  cause (see Outcome).
- The ECO stage joins the chain ahead of the final views. It no longer
  routes every net globally again when detailed routing refuses a guide;
  it writes a trial database, extracts it, and keeps it only if no slack
  or limit figure at either corner got worse and the routing and antennas
  are clean. Otherwise it passes its input on unchanged, and its table
  (reports/eco.rpt) says why.
- The ECO's antenna rounds and its after-figures run in sessions of their
  own (flow/scripts/eco_session.tcl), see "ECO trial on r12" below.

Global routing with the fitted estimate
---------------------------------------

r14's first global route read -5.18 ns and TNS -775.9 ns (440
endpoints), where its clock tree stage had read -0.01 ns with placement
estimates. The worst path is in the stage 5 twiddle's real multiplier:

.. code-block:: text

   net (driver)                  placement estimate   global route
   _3576_/Y  (sg13g2_nand2_1)    0.019 pF             0.102 pF
   _3587_/Y  (sg13g2_xnor2_1)    0.019 pF             0.112 pF
   _3920_/Y  (sg13g2_nand2_2)    0.098 pF             0.281 pF

The net of ``_3587_`` has three pins within 45 um of each other north of
the east island, and its guides run 200 um west on Metal3 and back on
Metal5: the router kept only half of Metal3 and a third of Metal2 for
signals (adjustments 0.5 and 0.65) and went round where the multiplier's
own wires had used that. The net of ``_3920_`` crosses the island row
(driver at y = 801 um, load at y = 291 um) round its east end.

Each of the following was tried on r14's clock tree database or its
placement, and judged on the first global route (40 rounds, 3 or 4
threads):

======================================== ============ ========= ============ =============
Try                                      worst slack  TNS       wire (m)     overflow
                                         (ns)         (ns)
======================================== ============ ========= ============ =============
r14 as built (adjustments 0.65/0.5/0.15) -5.18        -775.9    5.21         0
``-critical_nets_percentage 10``         -5.18        -775.9    5.21         0
adjustments 0.5/0.3/0.15/0.15            -3.47        -280.1    5.06         0
adjustments 0.4/0.2/0.1/0.1              -3.25        -220.4    4.94         0
0.5/0.3 on a tree with buffers every     -2.98        -238.7    5.01         0
300 um (r14: 100 um)
as above, without clock wire repeaters   -4.13        -326.9    4.99         0
placement density 0.70 (r14: 0.60),      not read                6.13         96
tree every 300 um
placement density 0.80                   stopped      -         -            -
======================================== ============ ========= ============ =============

The critical-nets option changed nothing. Less capacity taken from
Metal2 and Metal3 removed most of the detours; 0.5 and 0.3 were taken
rather than 0.4 and 0.2, since detailed routing's pin access on Metal2
and Metal3 gets the capacity that global routing no longer keeps free.
A denser placement overflowed, and the run at 0.80 was stopped in global routing after 17 minutes. The tree with a buffer every 300 um has 7
to 8 buffers from the root to a register in place of 13 to 14, and its
register arrivals at the clock tree stage read 1.85 to 2.41 ns in place
of 2.40 to 3.03 ns. Without clock wire repeaters the arrival range was
narrower (1.70 to 2.13 ns), but global routing read worse, at a bank 1
register, so the repeaters stay. The three changes went into commit
9a3a63e (run r15).

Outcome
-------

Run r14 (clean checkout of 9d26e26, ``make signoff``) was stopped in
global routing after 77 minutes there. Repair at global routing took the
fitted estimate from -5.18 ns to -1.42 ns (TNS -35.9 ns, 333 buffers and
411 resized cells); hold repair inserted one buffer (``[WARNING RSZ-0064]
Unable to repair all hold checks within margin``, -0.093 ns left). The
full global route of every net that followed, as the stage did since
r09e, took it back:

.. code-block:: text

   route: after global routing
   worst slack max -5.18
   worst slack min -0.23
   tns max -775.91
   ...
   route: after repair at global routing
   worst slack max -3.46
   worst slack min -0.44
   tns max -125.05
   [INFO GRT-0006] Repairing antennas, iteration 1.

The antenna check then ran for over 20 minutes with no output, in
``ant::AntennaChecker::Impl::checkNet`` on one thread. The cause was one
net: ``scan_en_buffered12399``, the output of the buffer that placement
puts beside the scan_en pin, drove all 6,720 scan enable pins. Since
commit ce58635 every stage holds scan_en low for timing, and
repair_design leaves a net that carries a constant alone, so no stage
built a tree under it; r13 stopped in the same step for the same reason.
Sign-off would have failed it on fanout, capacitance and slew.

Commit 0bdda9a runs every repair_design with scan_en free, and placement,
global routing and the ECO stop on any signal net over 32 loads. That
check was seen to fail on r14's global routing database
(``scan_en_buffered12399 (6720 loads)``) and to pass on r12's routed one.
The same commit pins every stage to the Makefile's thread count (12);
open.tcl had fixed 8 whatever the Makefile said. Global routing after
repair now routes only the changed nets, and every net again only if an
incremental route left congestion (commit 9a3a63e).

ECO trial on r12
----------------

The ECO stage of commit f8af70e ran on r12's routed database (4 threads,
about 110 minutes). Its detailed route of the 816 changed nets and of
1,537 nets with off-grid SRAM pin access ended with no violation; the
antenna session then ran two rounds (51 nets, then 4) with diodes only,
with no DRT-0352 this time, and left no net over the antenna ratio. The
judging session read:

.. code-block:: text

   figure                                   before      after
   setup worst slack, slow (ns)             -4.162     -8.502
   setup TNS, slow (ns)                     -409.0     -383.1
   hold worst slack, fast (ns)              -0.031      0.081
   pins over the slew limit                    243         85
   pins over the capacitance limit              91         32
   pins over the fanout limit                    5         13
   antenna diodes added                                   178
   routing violations                                       0
   nets over the antenna ratio                   1          0
   ECO rejected: setup worst slack, slow (ns), pins over the fanout limit

So the stage passed r12's database on unchanged, as designed. Comparing
the two extractions net by net (scripts not kept; the SPEF files of the
trial), 71 nets gained over 50 fF, most of them short nets of the stage
5 twiddle's imaginary and real multipliers that the incremental global
route of the ECO sent round the congested area (``u_imag/_1513_``, 8 fF
before, 391 fF after). The incremental route ends with
``[WARNING GRT-0115] Global routing finished with congestion`` in that
region. The trial database itself was deleted and the stage's limit
reports were empty; commit 513efc4 keeps a rejected trial and writes the
reports and the worst paths before and after.
