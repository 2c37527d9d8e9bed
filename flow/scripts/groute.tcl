# Global routing

set ::clock_tree_built 1
source flow/scripts/open.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/scripts/fences.tcl
source flow/scripts/routing.tcl
source flow/scripts/congestion.tcl

if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
set dbu [$block getDbUnitsPerMicron]
set reports $::env(FLOW_REPORTS)
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_slgcp_1 */sg13g2_sighold */sg13g2_dfrbp_2}]
unset_case_analysis [get_ports scan_mode]

# Lay the routing tracks on the cells' grid
foreach name $track_layers {
  set grid [$block findTrackGrid [$tech findLayer $name]]
  if {$grid ne "NULL"} {
    odb::dbTrackGrid_destroy $grid
  }
  make_tracks $name -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}

set_routing_layers -signal Metal2-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set overflow [route_globally $congestion_iterations $reports/route_congestion.rpt]
stop_on_overflow $overflow $overflow_allowed $reports/route_congestion.rpt
estimate_parasitics -global_routing
puts "route: after global routing"
report_clock_arrivals "global routing"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_checks -path_delay max -group_path_count 20 -format end > $reports/groute_setup_ends.rpt
report_checks -path_delay max -fields {fanout cap slew} -digits 3 > $reports/groute_setup.rpt
report_checks -path_delay min -fields {fanout cap slew} -digits 3 > $reports/groute_hold.rpt
write_db [file dirname $::env(STAGE_OUTPUT)]/7_0_global.odb

# Repair with global routing parasitics, then route what moved and what repair added
repair_design_all -slew_margin $groute_slew_margin -cap_margin $groute_cap_margin
check_fanout $max_signal_fanout
global_route -start_incremental
puts "route: [join_fences [expr {round($halo_pin_edge * $dbu)}]] new cells joined the fence they stand in"
detailed_placement -max_displacement {800 400}
set congested [end_incremental_route]
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
puts "route: [join_fences [expr {round($halo_pin_edge * $dbu)}]] new cells joined the fence they stand in"
detailed_placement -max_displacement {800 400}
set congested [expr {[end_incremental_route] || $congested}]

# Route every net again only if an incremental route left congestion. Run r14 routed every net again after
# repair as a rule, and that took the repaired -1.42 ns back to -3.46 ns and hold from -0.09 to -0.44 ns.
if {$congested} {
  puts "route: routing every net again"
  set overflow [route_globally $congestion_iterations $reports/route_congestion_repaired.rpt]
  stop_on_overflow $overflow $overflow_allowed $reports/route_congestion_repaired.rpt
}
dump_congestion $reports/route_congestion.csv
estimate_parasitics -global_routing
puts "route: after repair at global routing"
report_clock_arrivals "repair at global routing"
report_worst_slack -max
report_worst_slack -min
report_tns -max

# Repair antennas and check them
repair_antennas $antenna_diode {*}$antenna_options -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_antennas -report_file $reports/route_antennas_global.rpt

# Fill the rows before detailed routing and connect the new cells' supplies
filler_placement $fill_cells
global_connect
check_placement -verbose
write_stage
