# Clock tree settings

# Tree cells; the Liberty fanout limit of 8 holds on clock nets too
set cts_buffers {sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_leaf_buffer sg13g2_buf_8
set cts_cluster_size 8
set cts_split_buffer sg13g2_buf_8
set cts_cluster_diameter 60

# A buf_16 every 450 um of trunk. Clock wires get no repeaters after the tree: a repeater added a level on the
# long east branches only, and that level was most of the register skew.
set cts_buffer_distance 450

# A register off its branch's common depth joins a leaf net within this distance (um), or else gets a leaf buffer
# of its own
set cts_stray_distance 100

# Free tree balance by buffer size: the sizes tried, the highest slew allowed on a resized buffer's net at the
# slow corner, and the spread between sibling branches that is left alone (ns)
set cts_balance_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_balance_slew 0.15
set cts_balance_tolerance 0.01

# Gated branches further than this from the free registers' mean are moved to another tap (ns)
set gate_balance_tolerance 0.03
set gate_balance_passes 3

# Gate tap choice: each um from the clock gate to the tap's driver counts as this much arrival error (ns)
set gate_tap_cost_per_um 0.0002

# The SRAM clock pins are hung on a tree net that leads the mean register arrival by this much at the slow corner (ns)
set sram_clock_lead 0.35

# Each SRAM gets a buffer of its own beside its tap. Tap choice counts this much for the buffer and its wire (ns),
# and each um from the SRAM clock pin to the tap's driver as this much lead error (ns).
set sram_buffer sg13g2_buf_8
set sram_buffer_delay 0.15
set sram_tap_cost_per_um 0.0002

# Leaf nets already carry eight sinks, so only nets with fewer loads may take an SRAM buffer
set sram_tap_max_loads 5

# Repair margins (ns)
set setup_margin 0.05
set hold_margin 0.10
