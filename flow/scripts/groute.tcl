# Global routing

set ::clock_tree_built 1
source flow/scripts/open.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/scripts/fences.tcl

if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
set dbu [$block getDbUnitsPerMicron]
set reports $::env(FLOW_REPORTS)
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_slgcp_1 */sg13g2_sighold */sg13g2_dfrbp_2}]
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]

# Lay the routing tracks on the cells' grid
foreach name $track_layers {
  set grid [$block findTrackGrid [$tech findLayer $name]]
  if {$grid ne "NULL"} {
    odb::dbTrackGrid_destroy $grid
  }
  make_tracks $name -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}

# Route globally, then count what overflows from the router's own congestion report
set_routing_layers -signal Metal2-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete -force $reports/route_congestion.rpt $reports/route_congestion_repair_design.rpt $reports/route_congestion_repair_timing.rpt
global_route -congestion_iterations $congestion_iterations -allow_congestion \
  -congestion_report_file $reports/route_congestion.rpt -verbose
set overflow 0
if {[file exists $reports/route_congestion.rpt]} {
  set channel [open $reports/route_congestion.rpt]
  foreach {match value} [regexp -all -inline {overflow:([0-9]+)} [read $channel]] {
    incr overflow $value
  }
  close $channel
}
puts "route: global routing overflow $overflow"
if {$overflow > $overflow_allowed} {
  write_db $::env(STAGE_OUTPUT).failed
  error "route: global routing overflows by $overflow, see $reports/route_congestion.rpt"
}
estimate_parasitics -global_routing
puts "route: after global routing"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_checks -path_delay max -group_path_count 20 -format end > $reports/groute_setup_ends.rpt
report_checks -path_delay max -fields {fanout cap slew} -digits 3 > $reports/groute_setup.rpt
report_checks -path_delay min -fields {fanout cap slew} -digits 3 > $reports/groute_hold.rpt
write_db [file dirname $::env(STAGE_OUTPUT)]/7_0_global.odb

# Repair with global routing parasitics, then reroute what moved
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
puts "route: [join_fences [expr {round($halo_pin_edge * $dbu)}]] new cells joined the fence they stand in"
detailed_placement -max_displacement {800 400}
global_route -end_incremental -allow_congestion -congestion_report_file $reports/route_congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
puts "route: [join_fences [expr {round($halo_pin_edge * $dbu)}]] new cells joined the fence they stand in"
detailed_placement -max_displacement {800 400}
global_route -end_incremental -allow_congestion -congestion_report_file $reports/route_congestion_repair_timing.rpt
estimate_parasitics -global_routing
puts "route: after repair at global routing"
report_worst_slack -max
report_worst_slack -min
report_tns -max

# Check that the reroutes left no overflow
foreach report {route_congestion_repair_design.rpt route_congestion_repair_timing.rpt} {
  if {[file exists $reports/$report] && [regexp {overflow:[1-9]} [exec cat $reports/$report]]} {
    write_db $::env(STAGE_OUTPUT).failed
    error "route: the reroute after repair overflows, see $reports/$report"
  }
}

# Repair antennas and check them
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_antennas -report_file $reports/route_antennas_global.rpt

# Fill the rows before detailed routing and connect the new cells' supplies
filler_placement $fill_cells
global_connect
check_placement -verbose
write_stage
