# Placement

source flow/scripts/open.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/settings/scan.tcl
source flow/scripts/fences.tcl
source flow/scripts/macros.tcl

set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal Metal2-$max_routing_layer
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_slgcp_1 */sg13g2_sighold */sg13g2_dfrbp_2}]

# Note the cells that synthesis made, to count repair cells apart
set synthesized {}
foreach inst [$block getInsts] {
  dict set synthesized [$inst getName] 1
}

# Place globally
global_placement -density $place_density -timing_driven -routability_driven -pad_left 1 -pad_right 1

# Bring each bank's datapath into the band in front of its own pins, where the fence below will hold it. Moved only
# after the last global placement, cells that it left elsewhere crowd the band with their nets stretched back to
# where they were (run r25: 660 of 856 cells for banks 0 and 2, and the global route overflowed).
set macros [find_macros $block $macro_roles]
set moved [bring_into_bands $block $macros $bank_fences $halo_pin_edge $fence_depth]

# Global placement spreads a unit that its start left over the island row to both sides of it (run r15: the stage 5
# twiddle's real multiplier north, the rest south). Bring each listed unit to the side of its neighbours, and place
# again from there, with the datapaths held in their bands: free, they are pushed out by the gathered cells (run
# r25b: 438 and 392 cells of banks 0 and 2). The incremental mode does nothing once every cell is placed (GPL-0156).
if {[llength $gathered_units]} {
  set south_edge {}
  set north_edge {}
  foreach role [dict keys $macros] {
    if {[string match bank* $role]} {
      set box [[dict get $macros $role] getBBox]
      lappend south_edge [$box yMin]
      lappend north_edge [$box yMax]
    }
  }
  set south_edge [tcl::mathfunc::min {*}$south_edge]
  set north_edge [tcl::mathfunc::max {*}$north_edge]
  foreach prefix $gathered_units {
    incr moved [gather_unit $block $prefix $south_edge $north_edge [$block getCoreArea]]
  }
  if {$moved} {
    set held [hold_datapaths $block $bank_fences FIRM]
    global_placement -skip_initial_place -density $place_density -timing_driven -routability_driven -pad_left 1 -pad_right 1
    hold_datapaths $block $bank_fences PLACED
    puts "place: $held datapath cells held in their bands while the rest was placed again"
  }
}

# Stitch the scan chains by location
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
set flop_count [llength $flops]
puts "place: $flop_count scan flip-flops in $scan_chains chains"

# Cut the flops into bands of equal count from the south, one band a chain
set flops [lsort -real -index 2 $flops]
set band_start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set band_size [expr {$flop_count / $scan_chains + ($chain < $flop_count % $scan_chains ? 1 : 0)}]
  set band [lrange $flops $band_start [expr {$band_start + $band_size - 1}]]
  incr band_start $band_size

  # Run through the band in four strips, east and back west, so the chain starts and ends near the scan pins
  set ordered {}
  set strip_size [expr {int(ceil($band_size / 4.0))}]
  for {set strip 0} {$strip < 4} {incr strip} {
    set members [lrange $band [expr {$strip * $strip_size}] [expr {($strip + 1) * $strip_size - 1}]]
    set members [lsort -real -index 1 $members]
    if {$strip % 2} {
      set members [lreverse $members]
    }
    lappend ordered {*}$members
  }

  # Keep the synchronizer's first stage off the chain end
  set last [lindex $ordered end 0]
  if {[string match $scan_never_last [$last getName]]} {
    set ordered [lreplace $ordered end-1 end [lindex $ordered end] [lindex $ordered end-1]]
  }

  # Connect scan_in, each Q to the next SCD, and the last Q to scan_out
  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set output_port [$block findBTerm "scan_out\[$chain\]"]
  if {$input_port eq "NULL" || $output_port eq "NULL"} {
    error "place: chain $chain has no scan ports"
  }
  set net [$input_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input_port connect $net
  }
  foreach entry $ordered {
    set inst [lindex $entry 0]
    [$inst findITerm SCD] connect $net
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $output connect $net
    }
  }
  set old_net [$output_port getNet]
  $output_port connect $net
  if {$old_net ne "NULL" && $old_net ne $net} {
    set loads 0
    set drivers {}
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
      foreach driver $drivers {
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $old_net
    }
  }
  puts [format "place: chain %d has %d flip-flops, first %s, last %s" $chain [llength $ordered] \
    [[lindex $ordered 0 0] getName] [[lindex $ordered end 0] getName]]
}

# Share each tie cell among at most eight nearby loads; repair_tie_fanout gives every load its own
set tie_jump [expr {round(40.0 * $dbu)}]
set tie_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_tie* [$master getName]]} {
    continue
  }
  set output [lindex [$inst getITerms] [lsearch -exact [lmap iterm [$inst getITerms] {$iterm isOutputSignal}] 1]]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend loads [list $iterm [expr {$x / 20000}] $x $y]
    }
  }
  set loads [lsort -integer -index 3 [lsort -integer -index 2 $loads]]
  set loads [lsort -integer -index 1 $loads]

  # Cut the loads into groups of eight within a column, and start a new group wherever the column jumps across a macro
  set groups {}
  set group {}
  set previous {}
  foreach load $loads {
    if {[llength $group] == 8 || ([llength $previous] && ([lindex $load 1] != [lindex $previous 1]
        || [lindex $load 3] - [lindex $previous 3] > $tie_jump))} {
      lappend groups $group
      set group {}
    }
    lappend group $load
    set previous $load
  }
  if {[llength $group]} {
    lappend groups $group
  }
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach load $group {
      incr sum_x [lindex $load 2]
      incr sum_y [lindex $load 3]
    }
    incr tie_count
    set tie [odb::dbInst_create $block $master "tie_$tie_count"]
    set tie_net [odb::dbNet_create $block "tie_net_$tie_count"]
    $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $tie setPlacementStatus PLACED
    [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
    foreach load $group {
      [lindex $load 0] connect $tie_net
    }
  }
  if {[llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
puts "place: $tie_count tie cells, each with at most eight loads"


# Fence each bank's datapath into the band in front of its own pins. The fence is inclusive, so that other cells may stay in
# the band; an exclusive fence pushed them into a heap at the band ends.
set macros [find_macros $block $macro_roles]
foreach fence $bank_fences {
  lassign $fence role pattern
  set bank [dict get $macros $role]
  set box [$bank getBBox]
  set x1 [$box xMin]
  set x2 [$box xMax]
  if {[$bank getOrient] eq "MX"} {
    set y1 [expr {[$box yMax] + round($halo_pin_edge * $dbu)}]
    set y2 [expr {$y1 + round($fence_depth * $dbu)}]
  } else {
    set y2 [expr {[$box yMin] - round($halo_pin_edge * $dbu)}]
    set y1 [expr {$y2 - round($fence_depth * $dbu)}]
  }
  set region [odb::dbRegion_create $block "${role}_band"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region "${role}_datapath"]
  set members 0
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![regexp -- $pattern [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $group addInst $inst
    incr members
    set new_x [expr {min(max($x, $x1), $x2 - $width)}]
    set new_y [expr {min(max($y, $y1), $y2 - $height)}]
    if {$new_x != $x || $new_y != $y} {
      incr moved
      $inst setLocation $new_x $new_y
    }
  }
  puts [format "place: %d cells fenced in front of %s, %d moved into its band" $members [$bank getName] $moved]
}

# Buffer every port, now that the scan chains reach theirs. buffer_ports leaves out the clock, which gets its
# own buffer in the tree, and scan_en, which the constraints hold at a constant.
buffer_ports
set scan_enable_net [[$block findBTerm scan_en] getNet]
insert_buffer -net [get_nets [$scan_enable_net getName]] -buffer_cell sg13g2_buf_4 -buffer_name scan_en_buffer \
  -net_name scan_en_buffered
set scan_enable_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
$scan_enable_buffer setLocation [expr {[$port_box xMax] + round(5 * $dbu)}] [$port_box yMin]
$scan_enable_buffer setPlacementStatus PLACED

# Legalize the fenced cells and the port buffers before repair
detailed_placement -max_displacement {800 400}

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design_all -slew_margin 20 -cap_margin 20
check_fanout $max_signal_fanout

# Repair setup paths
estimate_parasitics -placement
puts "place: before setup repair"
report_worst_slack -max
report_tns -max
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_last_gasp

# Keep new cells in the fence they stand in
puts "place: [join_fences [expr {round($halo_pin_edge * $dbu)}]] new cells joined the fence they stand in"

# Legalize
global_connect
detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose
check_constrained {}
estimate_parasitics -placement
puts "place: after detailed placement"
report_worst_slack -max
report_tns -max
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_stage
