# Placement reports

source flow/scripts/open.tcl
source flow/settings/place.tcl
set reports $::env(FLOW_REPORTS)
estimate_parasitics -placement

# Report the worst paths of each class at the slow corner
proc report_classes {path_classes paths_file} {
  set channel [open $paths_file w]
  foreach {title arguments} $path_classes {
    set selection [eval $arguments]
    sta::redirect_string_begin
    report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout capacitance slew} \
      -digits 3 {*}$selection
    set text [sta::redirect_string_end]
    puts $channel "==== $title"
    puts $channel $text
    set slacks {}
    foreach {match value} [regexp -all -inline {(-?[0-9.]+)\s+slack} $text] {
      lappend slacks $value
    }
    set slack [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
    puts [format "report: worst slack %8s ns  %s" $slack $title]
  }
  close $channel
}
report_classes $path_classes $reports/place_paths.rpt

# Count cells by unit, with ties and cells added since the scan stage apart
set scan_database [odb::dbDatabase_create]
odb::read_db $scan_database $::env(SCAN_DB)
set synthesized {}
foreach inst [[[$scan_database getChip] getBlock] getInsts] {
  dict set synthesized [$inst getName] 1
}
count_cells $reports/place_cells.txt $synthesized

# Write a picture of the placement
save_image -width 1600 $reports/place.png

# Estimate congestion by global routing, with ten rounds of rip-up at most, without keeping the routes
source $::env(PLATFORM_DIR)/make_tracks.tcl
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $reports/place_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "report: after global routing"
report_worst_slack -max
report_tns -max
report_classes $path_classes $reports/place_paths_global_route.rpt

# Estimate static drop with the default activity
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -corner slow -source_type STRAPS -voltage_file $reports/place_ir_$net_name.csv
}
