run,date,commit,stage_reached,wns_ns,tns_ns,hold_ns,overflow,drc_count,core_area_um2
r01,2026-12-25,908ff4a,global placement (stopped in setup repair),-3.386,-10264.4,not run,not run,not run,2909390
r02,2026-12-25,908ff4a with RTL edits,detailed placement,-0.003,-0.00,-0.55,not run,not run,2947084
r03,2026-12-25,de4c3cf,detailed placement,0.194,0.00,not read,4561,not run,2827001
r04,2026-12-25,de4c3cf,detailed placement,0.132,0.00,-0.55,4141,not run,2827001
r05,2026-12-25,de4c3cf,detailed placement,0.403,0.00,not read,5487,not run,2827001
r06,2026-12-25,de4c3cf,detailed placement,-0.95,-7.42,not read,28647,not run,2827001
r07a,2026-12-25,e1b714b with working-tree edits,detailed placement (inclusive bank fences),0.02,0.00,not run,5091,not run,2827001
r07b,2026-12-25,e1b714b with working-tree edits,detailed placement (P1 with tie cut and column corridor),-0.49,-1.28,not run,9418,not run,2827001
r07c,2026-12-25,e1b714b with working-tree edits,detailed placement (P2 with channel buffers),-1.31,-262.30,not run,11663,not run,2827001
r08,2026-12-25,e1b714b with working-tree edits,detailed routing (first round of three; still running),-1.69,-102.53,-0.08,10876,42240 after the first round,2827001
r09a,2026-12-26,fc0dee0 with working-tree edits,global routing (islands 40 um apart; slack after placement),-0.32,not read,not read,4640,not run,2823961
r09b,2026-12-26,d2310e1,global routing (80 um corridors; ties by pin position; slack after repair at global routing),-2.91,-259.91,-0.12,0,not run,2823961
r09c,2026-12-26,f971b40,sign-off of the routed layout (SRAM taps on the pin side; extracted slack),-6.73,-683,-0.38,0,0,2823961
r09d,2026-12-26,f971b40 with working-tree edits,global routing (islands 160 um above the south edge; slack after placement),-0.15,not read,not read,8622,not run,2823961
r10,2026-12-26,working tree after d1290fc,repair round on the routed r09 database (own extraction),-7.24,-370.7,-0.54,0,0,2823961
r09e,2026-12-26,8f6a2a7 (clean checkout),global routing after repair (every net routed again),-0.99,-23.88,-0.22,0,not run,2823961
r11,2026-12-26,working tree after 09e7272,ECO stage on the routed r09 database (stopped in detailed routing),not reached,not reached,not reached,not run,not reached,2823961
r12a,2026-12-26,1d4da25,detailed placement (before the twiddle register),-0.38,-2.98,not run,not run,not run,2823961
r12p,2026-12-26,8f6a2a7 (r09e scan database) with scratch scripts,global placement with unit regions (six tries; GPL-0301 or scattered units),-16.39,not read,not run,not run,not run,2823961
r12,2026-12-26,6ee200e (flow ad74dd2),sign-off of the routed layout (extracted slack),-4.16,-407.9,-0.031,0,0,2823961
r13,2026-12-26,ce58635,global routing after repair (scan_en held; ports buffered; stopped in antenna repair),-1.04,-13.37,-0.05,0,not run,2823961
r12e,2026-12-26,4011eda (ECO scripts) on the r12 database,ECO stage (repair on own extraction; two antenna rounds fell back to a global reroute),-15.02,-1295.9,0.068,not read,0,2823961
r14,2026-12-26,9d26e26 (clean checkout),global routing after repair (stopped in the antenna check: one scan_en net of 6720 loads),-3.46,-125.05,-0.44,0,not reached,2823961
r14x,2026-12-26,9d26e26 with trial settings,first global route on r14's placement: layer adjustments and clock tree buffer distance (six tries; see r14),-2.98,-238.66,not read,0,not run,2823961
r15,2026-12-26,0bdda9a (clean checkout; make signoff),sign-off of the detailed routing database through make final (DRC apart; the make signoff run was in its ECO stage),-1.003,-16.85,0.070,0,0,2823961
r16,2026-12-26,db5d927 (release 1.0; make signoff from a clean checkout of 5a94672; sign-off steps at db5d927),sign-off of the routed layout (SIGNOFF OPEN: slack; clocks; electrical),-1.003,-16.85,0.070,0,0,2823961
r17a,2026-12-26,5a94672 with the stage 5 twiddle gathered (r15 scan database),global routing after repair (stage 5 twiddle south of the island row),-0.67,-2.45,0.10,0,not run,2823961
r17b,2026-12-26,5a94672 with r17a and a 30% capacitance margin at global routing,global routing after repair,-0.67,-2.61,0.10,0,not run,2823961
r18,2026-12-26,f5ddb17 (clean checkout; make signoff),sign-off of the routed layout (SIGNOFF FAIL: slack open; electrical and clocks pass but for their left-over pending rows),-0.425,-4.20,0.039,0,0,2823961
r18a,2026-12-26,f5ddb17 with the ECO's repairs left out (r18 routed database),routed ECO trial: only the 1540 off-grid nets routed again (rejected),-0.426,-4.5,0.041,0,0,2823961
r18b,2026-12-26,f5ddb17 with setup repair by sizing only (r18 routed database),routed ECO trial: fanout repair then sizing (rejected),-0.591,-5.8,0.041,0,0,2823961
r18e,2026-12-26,f5ddb17 with setup repair by sizing only (r16 routed database),routed ECO trial on r16: fanout repair then sizing (rejected),-7.717,-130.5,0.053,0,0,2823961
r18c,2026-12-27,f5ddb17 without the ECO's fanout repair (r18 routed database),routed ECO trial: stock setup moves (crashed in setup repair),not read,not read,not read,not run,not run,2823961
r18d,2026-12-27,f5ddb17 without the ECO's fanout repair and with sizing only (r18 routed database),routed ECO trial: sizing only (crashed in setup repair),not read,not read,not read,not run,not run,2823961
r19,2026-12-27,4b7985e (clean checkout; make signoff),sign-off stopped during DRC (ECO kept; 19 of its new hold nets open: parasitics routing and LVS fail),-0.288,-2.755,0.055,0,not run,2823961
r20,2026-12-27,b9ff138 (r19 clone; ECO and later stages run again),sign-off of the routed layout (SIGNOFF OPEN: setup at slow only),-0.308,-2.736,0.055,0,0,2823961
r21a,2026-12-27,4b7985e with clock tree trial t1 (r19 placed database),global routing after repair (tree with one depth for every register),-0.31,-0.86,0.05,0,not run,2823961
r21b,2026-12-27,4b7985e with clock tree trial t2 (the tree of f18c1f9; r19 placed database),global routing after repair,-0.20,-0.37,0.10,0,not run,2823961
r21,2026-12-27,f18c1f9 (r19 clone; clock tree and later stages run again),sign-off stopped after the checks to IR drop (ECO rejected for one more fanout pin; electrical fails on two slew pins),-0.665,-4.839,0.003,0,not run,2823961
r21c,2026-12-27,740154f (r21 clone; ECO run again with setup repair keeping every buffer),routed ECO trial (rejected: one more fanout pin from antenna diodes),-0.329,-1.1,0.092,0,not run,2823961
r22,2026-12-27,77eb9ed (r21 clone; ECO and later stages run again),sign-off of the routed layout (SIGNOFF OPEN: setup at slow only),-0.179,-1.074,0.091,0,0,2823961
r23p,2026-12-27,79f9ab0 (clean checkout; make signoff),stopped in the ECO (every database to the routed one equal to run r21's),-0.665,-4.839,0.003,0,not run,2823961
r23a,2026-12-27,de76ab2 draft (weak drivers chosen after repair; r23p routed database; 3 threads),routed ECO trial (kept),-0.156,-0.3,0.092,0,0,2823961
r23b,2026-12-27,de76ab2 draft with ten paths an endpoint (r23p routed database; 12 threads),routed ECO trial (kept),-0.163,-0.4,0.091,0,0,2823961
r23c,2026-12-27,71e34e0 (weak drivers chosen before repair; r23p routed database; 3 threads),routed ECO round 1 trial (kept),-0.244,-0.6,0.091,0,0,2823961
r23e,2026-12-27,4e213a5 (branch clock-tree-srams; r21 placed database; 3 threads),global routing after repair (clock tree trial),-0.16,-0.61,0.10,0,not run,2823961
r23,2026-12-27,71e34e0 and 2b5308d (clean checkout; make signoff; sign-off run again at 4209028),sign-off of the routed layout (SIGNOFF PASS),0.078,0.000,0.098,0,0,2823961
r24,2026-12-27,d844135 (clean checkout; make signoff),sign-off of the routed layout (SIGNOFF PASS; every database equal to run r23's),0.078,0.000,0.098,0,0,2823961
r25,2026-12-27,ec69e70 and 0f5364d (clean checkout; make signoff),global routing (stopped: overflow 70 after 40 iterations),-0.16,-0.85,not run,70,not run,2823961
r25e5,2026-12-27,5505944 draft (datapaths into their bands after the first global placement; r25 scan database),placement trial (fence still moves 662 and 648 cells),not read,not read,not run,not run,not run,2823961
r25e7,2026-12-27,5505944 (r25 scan database),placement trial (4-iteration global route: overflow 3845),-0.31,-1.44,not run,3845,not run,2823961
r25c2,2026-12-28,32aa666 (r25 scan database),placement trial (4-iteration global route: overflow 3225),-0.51,-6.40,not run,3225,not run,2823961
r25b,2026-12-28,5505944 (clean checkout; make signoff),global routing after repair (stopped in detailed routing),-4.12,-50.59,-0.16,0,not run,2823961
r26,2026-12-28,32aa666 (clean checkout; make signoff),global routing (stopped in setup repair: stage 5 twiddle split across the island row),-5.77,-305.5,-0.18,0,not run,2823961
r27,2026-12-28,35a7686 (clean checkout; make signoff; 85e6057 before the sign-off step),sign-off of the routed layout (SIGNOFF FAIL: slack only; setup -0.029 ns at 2 endpoints),-0.029,-0.046,0.052,0,0,2823961
r27s,2026-12-28,bff6070 (r27's ECO round 2 database; make eco3),ECO round 3 trial (4 capture clocks delayed; signoff --only slack clocks electrical structure equiv: all pass),0.055,0.000,0.053,0,0,2823961
r28,2026-12-28,99ad53c (clean checkout; make signoff),sign-off of the routed layout (SIGNOFF PASS; databases to ECO round 2 equal to run r27's),0.055,0.000,0.053,0,0,2823961
r29t3,2026-12-28,0393a54 (r28's placed database; clock tree and global routing only),global routing trial of the mended clock tree (register skew 0.457 ns at slow on the global route; SRAM leads 0.222 to 0.422 ns),-0.02,-0.03,0.10,0,not run,2823961
r29,2026-12-28,0393a54 (clean checkout; make signoff to ECO round 2) then 293c877 (make final; make signoff-checks),sign-off of the routed layout (SIGNOFF PASS; own clock report fails on skew 0.774 ns and insertion 2.250 ns; SRAM leads pass),0.030,0.000,0.067,0,0,2823961
r30t6,2026-12-28,5932237 (r29's placed database; clock tree and global routing only),global routing trial of the gated branches without a level of their own (register skew 0.473 ns at slow on the global route; u_fft/last_clk 0.095 ns after the register mean against 0.230 ns),0.05,0.00,0.10,0,not run,2823961
r30,2026-12-28,5932237 (clean checkout; make signoff),sign-off of the mended clock tree (SIGNOFF PASS; skew 0.469/0.274 ns and insertion 2.026 ns; SRAM leads 0.207 and 0.106 ns; third ECO round rejected on a moved port reference),0.009,0.000,0.075,0,0,2823961
r30t7,2026-12-29,6505ae2 (r30's second-round database; ECO round 3 only),third ECO round with the constraints read after the extraction (kept; four capture-clock buffers),0.069,0.0,0.075,0,not run,2823961
r31,2026-12-29,6505ae2 (clean checkout; make signoff),sign-off of the mended clock tree and ECO (SIGNOFF PASS; skew 0.468/0.273 ns and insertion 2.026 ns; SRAM leads 0.209 and 0.107 ns; third ECO round kept with three capture-clock buffers),0.060,0.000,0.073,0,0,2823961
r32,2026-12-29,4b2a902 (clean checkout; make signoff),sign-off with each island's banks one row apart (SIGNOFF PASS; macro-edge DRC of commit 6f40812 passes on its GDS; skew 0.556/0.299 ns and insertion 2.027 ns; SRAM leads 0.102 and 0.060 ns; third ECO round kept with two capture-clock buffers),0.080,0.000,0.077,0,0,2823961
