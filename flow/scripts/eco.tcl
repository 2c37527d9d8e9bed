# Routed ECO

set ::clock_tree_built 1
source flow/scripts/open.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/scripts/routing.tcl

set dbu [$block getDbUnitsPerMicron]
set reports $::env(FLOW_REPORTS)
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_slgcp_1 */sg13g2_sighold */sg13g2_dfrbp_2}]
set_routing_layers -signal Metal2-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Extract the routed wires with the kit's rules, as sign-off does
proc extract_wires {path} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $path
  foreach corner {slow fast} {
    read_spef -corner $corner $path
  }
}

proc report_eco {title} {
  puts "eco: $title"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

extract_wires $reports/eco_before.spef
report_eco "before the ECO, extracted"

# Note each cell's master and place, so that legalization moves only new and resized cells
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] "[[$inst getMaster] getName] [$inst getLocation]"
}

remove_fillers

# Split clock nets over the fanout limit, each group of loads behind a buffer at its centre
set clock_master [[ord::get_db] findMaster $eco_clock_buffer]
set clock_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {[llength $loads] <= $cts_cluster_size} {
    continue
  }
  set loads [lsort -integer -index 1 $loads]
  set group_size [expr {int(ceil([llength $loads] / double($cts_cluster_size - 1)))}]
  for {set first 0} {$first < [llength $loads]} {incr first $group_size} {
    set group [lrange $loads $first [expr {$first + $group_size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach load $group {
      incr sum_x [lindex $load 1]
      incr sum_y [lindex $load 2]
    }
    incr clock_buffers
    set buffer [odb::dbInst_create $block $clock_master "eco_clock_buffer_$clock_buffers"]
    set branch [odb::dbNet_create $block "eco_clock_net_$clock_buffers"]
    $branch setSigType CLOCK
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $branch
    }
  }
  puts "eco: [$net getName] had [llength $loads] loads, now split over [expr {int(ceil([llength $loads] / double($group_size)))}] buffers"
}
puts "eco: $clock_buffers clock buffers added"

# Repair slew, capacitance and fanout, then setup and hold, on the extracted wires
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

# Legalize the new and resized cells only
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [dict get $cells_before $name] eq "[[$inst getMaster] getName] [$inst getLocation]"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Route every signal net again. The router cannot read back the off-grid pin access of the old wires at the SRAM
# and block pins (DRT-1010), so the old wires are dropped rather than patched.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set overflow [route_globally $congestion_iterations $reports/eco_congestion.rpt]
stop_on_overflow $overflow 0 $reports/eco_congestion.rpt
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin

# Fill the rows before detailed routing and connect the new cells' supplies
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1

# Repair antennas that the wires left, then route the diodes in
check_antennas -report_file $reports/eco_antennas.rpt
for {set round 1} {$round <= $antenna_rounds && [ant::antenna_violation_count] > 0} {incr round} {
  puts "eco: antenna round $round, [ant::antenna_violation_count] nets"
  remove_fillers
  repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
  check_antennas -report_file $reports/eco_antennas.rpt
}

extract_wires $reports/eco_after.spef
report_eco "after the ECO, extracted"
write_stage
