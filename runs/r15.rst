Run r15: the full chain with the fitted estimate, from a clean checkout
=======================================================================

This run rebuilds the block with ``make signoff`` from a clean checkout of
commit 0bdda9a, with build/ a link to a folder under /var/cache, 12
threads, on this 15-core machine. The RTL is the frozen RTL of commit
6ee200e. Against r12 (RTL 6ee200e, flow ad74dd2) the flow differs in:

- the wire estimate fitted to sign-off's extraction (record r14);
- a clock tree buffer every 300 um in place of 100 (record r14);
- global routing keeps less capacity from Metal2 and Metal3 (0.5 and 0.3
  in place of 0.65 and 0.5), and after repair routes only the changed
  nets (record r14);
- scan_en held low in the stages' timing but free in every
  repair_design, every port buffered, and a stop on any signal net over
  32 loads (commits ce58635 and 0bdda9a);
- antenna repair by diodes only, up to three rounds after detailed
  routing;
- the ECO stage in the chain, with its antenna rounds and its judgement
  in sessions of their own, keeping its changes only if no figure gets
  worse.

A first start of r15 from commit 9a3a63e was stopped in placement when
the scan_en net of r14 was found; it decided nothing.
