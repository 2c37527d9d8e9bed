# Clock tree settings

# Tree cells; the Liberty fanout limit of 8 holds on clock nets too
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_split_buffer sg13g2_buf_8
set cts_cluster_diameter 60
# A buffer every 300 um of the tree's trunks. With the fitted wire estimate a buffer every 100 um gave 13 to 14
# buffers from the root to a register (2.6 ns of insertion at slow); 300 um gives 7 to 8 (run r14 notes)
set cts_buffer_distance 300

# Clock wires longer than this (um) get a repeater; 0 for none. Without repeaters the placed arrival range narrowed
# from 0.57 to 0.43 ns, but the first global route read -4.13 ns against -2.98 with them (run r14 notes)
set cts_wire_length 450

# Gated branches further than this from the free registers' mean are moved to another tap (ns)
set gate_balance_tolerance 0.03

# Gate tap choice: each um from the clock gate to the tap's driver counts as this much arrival error (ns)
set gate_tap_cost_per_um 0.0005

# The SRAM clock pins are hung on a tree net that leads the mean register arrival by this much at the slow corner (ns)
set sram_clock_lead 0.30

# Tap choice: each um from the SRAM clock pin to the tap's driver counts as this much lead error (ns)
set sram_tap_cost_per_um 0.0005

# Leaf nets already carry eight sinks, so only nets with fewer loads may take the SRAM pins
set sram_tap_max_loads 5

# Repair margins (ns)
set setup_margin 0.05
set hold_margin 0.10
