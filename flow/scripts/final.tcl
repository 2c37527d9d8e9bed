# Final database, DEF and netlist

set ::clock_tree_built 1
source flow/scripts/open.tcl

# Connect the supply pins of every cell, fill and diodes included
global_connect
check_placement -verbose

# Count the placed cells by unit
count_cells $::env(FLOW_REPORTS)/final_cells.txt {}

# Write the hand-off views
write_stage
puts "final: writing $::env(FINAL_DEF) and $::env(FINAL_VERILOG)"
write_def $::env(FINAL_DEF)
write_verilog -remove_cells {sg13g2_fill_* sg13g2_antennanp} $::env(FINAL_VERILOG)
