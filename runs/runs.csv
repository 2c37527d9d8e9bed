run,date,commit,stage_reached,wns_ns,tns_ns,hold_ns,overflow,drc_count,core_area_um2
r01,2026-12-25,908ff4a,global placement (stopped in setup repair),-3.386,-10264.4,not run,not run,not run,2909390
r02,2026-12-25,908ff4a with RTL edits,detailed placement,-0.003,-0.00,-0.55,not run,not run,2947084
r03,2026-12-25,de4c3cf,detailed placement,0.194,0.00,not read,4561,not run,2827001
r04,2026-12-25,de4c3cf,detailed placement,0.132,0.00,-0.55,4141,not run,2827001
r05,2026-12-25,de4c3cf,detailed placement,0.403,0.00,not read,5487,not run,2827001
r06,2026-12-25,de4c3cf,detailed placement,-0.95,-7.42,not read,28647,not run,2827001
