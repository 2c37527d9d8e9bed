# Detailed routing

set ::clock_tree_built 1
source flow/scripts/open.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl

set reports $::env(FLOW_REPORTS)
set_routing_layers -signal Metal2-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route in detail from the saved guides
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1

# Repair antennas that the wires left, then route the diodes in
check_antennas -report_file $reports/route_antennas.rpt
for {set round 1} {$round <= $antenna_rounds && [ant::antenna_violation_count] > 0} {incr round} {
  puts "route: antenna round $round, [ant::antenna_violation_count] nets"
  remove_fillers
  repair_antennas $antenna_diode {*}$antenna_options -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
  check_antennas -report_file $reports/route_antennas.rpt
}

estimate_parasitics -global_routing
puts "route: after detailed routing, global routing parasitics"
report_worst_slack -max
report_worst_slack -min
report_tns -max
write_stage
