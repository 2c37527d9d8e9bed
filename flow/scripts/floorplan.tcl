# Floorplan

source flow/scripts/open.tcl
source flow/settings/floorplan.tcl
source flow/scripts/macros.tcl

set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# Count the synthesized cells, then drop the synthesis buffers, which placement repair puts back where they are needed
count_cells $::env(FLOW_REPORTS)/synth_cells.txt {}
remove_buffers
count_cells $::env(FLOW_REPORTS)/floorplan_cells.txt {}

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: %d cells, cell area %.0f um2, %d macros, macro area %.0f um2" \
  [expr {[llength [$block getInsts]] - [llength $macros]}] $cell_area [llength $macros] $macro_area]

set macros [find_macros $block $macro_roles]

# Check the outline fixed at RTL freeze against the starting utilization, with the core as wide as the north row
set row_length [expr {($north_row_gap + 2 * $halo_side) * ([llength $north_row] - 1)}]
foreach role $north_row {
  set row_length [expr {$row_length + [lindex [macro_size [dict get $macros $role]] 0]}]
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set sized_width [expr {ceil($row_length / $site_width) * $site_width}]
set sized_height [snap [expr {$core_area / $sized_width}] $row_height]
lassign $die_size die_width die_height
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {$die_height - 2 * $core_margin_y}]
set starting_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um, utilization %.2f%%" \
  $core_width $core_height $die_width $die_height [expr {100.0 * $starting_utilization}]]
puts [format "floorplan: the netlist alone would size the core %.2f x %.2f um" $sized_width $sized_height]
if {abs($starting_utilization - $utilization) > 0.01 || $core_width < $row_length} {
  error "floorplan: the frozen outline no longer gives [expr {100 * $utilization}]% starting utilization with room for the north row"
}

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/make_tracks.tcl

set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Spread the north row from the west to the east core edge, each macro flush with the north edge
set free_length [expr {$core_urx - $core_llx}]
foreach role $north_row {
  set free_length [expr {$free_length - [lindex [macro_size [dict get $macros $role]] 0]}]
}
set gap [expr {$free_length / ([llength $north_row] - 1)}]
set x $core_llx
set north_row_bottom $core_ury
foreach role $north_row {
  set inst [dict get $macros $role]
  lassign [macro_size $inst] width height
  set y [expr {$core_lly + [snap_down [expr {$core_ury - $height - $core_lly}] $row_height]}]
  set placed_x [expr {$core_llx + [snap_down [expr {$x - $core_llx}] $site_width]}]
  if {$role eq [lindex $north_row end]} {
    set placed_x [expr {$core_llx + [snap_down [expr {$core_urx - $width - $core_llx}] $site_width]}]
  }
  put_macro $inst $placed_x $y R0
  set north_row_bottom [expr {min($north_row_bottom, $y)}]
  set x [expr {$x + $width + $gap}]
}

# Put the reference table in the south-west corner, mirrored so that its pins face north
set corner [dict get $macros $corner_macro]
put_macro $corner $core_llx $core_lly MX

# Centre the bank islands between the south edge and the north row, with a corridor east of each
set island_height [expr {$macro_space * ([llength [lindex $bank_islands 0]] - 1)}]
set island_width 0.0
foreach role [lindex $bank_islands 0] {
  lassign [macro_size [dict get $macros $role]] width height
  set island_height [expr {$island_height + $height}]
  set island_width [expr {max($island_width, $width)}]
}
set island_y [expr {$core_lly + [snap_down [expr {($north_row_bottom - $core_lly - $island_height) / 2.0}] $row_height]}]
set x [expr {$core_urx - $island_gap}]
set island_boxes {}
foreach island [lreverse $bank_islands] {
  set x [expr {$core_llx + [snap_down [expr {$x - $island_width - $core_llx}] $site_width]}]
  lassign $island lower upper
  lassign [macro_size [dict get $macros $lower]] width lower_height
  put_macro [dict get $macros $lower] $x $island_y R0
  put_macro [dict get $macros $upper] $x [expr {$island_y + $lower_height + $macro_space}] MX
  set island_boxes [linsert $island_boxes 0 [list $x $island_y [expr {$x + $island_width}] [expr {$island_y + $island_height}]]]
  set x [expr {$x - $island_gap}]
}
puts [format "floorplan: bank islands from y %.2f to %.2f um, north row from %.2f um" \
  $island_y [expr {$island_y + $island_height}] $north_row_bottom]
source flow/scripts/check_macros.tcl

# Keep cells off the macro edges, with more room at the pin edge
proc add_blockage {block dbu x1 y1 x2 y2} {
  return [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
}

dict for {role inst} $macros {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] / double($dbu)}]
  set y1 [expr {[$box yMin] / double($dbu)}]
  set x2 [expr {[$box xMax] / double($dbu)}]
  set y2 [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] eq "MX"} {
    set below $halo_side
    set above $halo_pin_edge
  } else {
    set below $halo_pin_edge
    set above $halo_side
  }
  add_blockage $block $dbu [expr {max($x1 - $halo_side, $core_llx)}] [expr {max($y1 - $below, $core_lly)}] \
    [expr {min($x2 + $halo_side, $core_urx)}] [expr {min($y2 + $above, $core_ury)}]
}

# Block the slots between north row macros and the corridor between the islands, which only wires use
foreach left [lrange $north_row 0 end-1] right [lrange $north_row 1 end] {
  set left_box [[dict get $macros $left] getBBox]
  set right_box [[dict get $macros $right] getBBox]
  add_blockage $block $dbu [expr {[$left_box xMax] / double($dbu)}] $north_row_bottom \
    [expr {[$right_box xMin] / double($dbu)}] $core_ury
}
foreach island $island_boxes {
  lassign $island x1 y1 x2 y2
  add_blockage $block $dbu $x2 $y1 [expr {min($x2 + $island_gap, $core_urx)}] $y2
}

# Check that every pin edge faces open core
dict for {role inst} $macros {
  set box [$inst getBBox]
  set depth [expr {round($pin_face_depth * $dbu)}]
  if {[$inst getOrient] eq "MX"} {
    set face [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]
  } else {
    set face [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]
  }
  lassign $face fx1 fy1 fx2 fy2
  if {$fy1 < [$core yMin] || $fy2 > [$core yMax]} {
    error "floorplan: the pin edge of $role is less than $pin_face_depth um from the core edge"
  }
  dict for {other_role other} $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && $fx1 < [$other_box xMax] && [$other_box xMin] < $fx2 && $fy1 < [$other_box yMax] && [$other_box yMin] < $fy2} {
      error "floorplan: $other_role stands in front of the pin edge of $role"
    }
  }
}

# Cut the rows under macros and keep-outs
cut_rows

# Place pins in the neighbors' order
proc place_row_of_pins {names layer edge start pitch die_width die_height} {
  set position $start
  foreach name $names {
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
      error "floorplan: no port $name"
    }
    if {$edge eq "south"} {
      place_pin -pin_name $name -layer $layer -location [list $position 0] -pin_size {0.30 1.00} -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list 0 $position] -pin_size {1.00 0.30} -force_to_die_boundary
    }
    set position [expr {$position + $pitch}]
  }
}

# Centre the input stream between the reference table and the middle, the output stream under the first island corridor,
# and clock, reset and scan on the west edge between the corner macro and the north row
set corner_east [expr {[[$corner getBBox] xMax] / double($dbu)}]
set input_centre [expr {($corner_east + ($core_llx + $core_urx) / 2.0) / 2.0}]
set output_centre [expr {[lindex $island_boxes 0 2] + $island_gap / 2.0}]
set west_centre [expr {([[$corner getBBox] yMax] / double($dbu) + $north_row_bottom) / 2.0}]
set start [snap [expr {$input_centre - $pin_pitch * ([llength $input_stream_pins] - 1) / 2.0}] $pin_pitch]
place_row_of_pins $input_stream_pins $south_pin_layer south $start $pin_pitch $die_width $die_height
set start [snap [expr {$output_centre - $pin_pitch * ([llength $output_stream_pins] - 1) / 2.0}] $pin_pitch]
place_row_of_pins $output_stream_pins $south_pin_layer south $start $pin_pitch $die_width $die_height
set start [snap [expr {$west_centre - $pin_pitch * ([llength $west_pins] - 1) / 2.0}] $pin_pitch]
place_row_of_pins $west_pins $west_pin_layer west $start $pin_pitch $die_width $die_height

# Every port must have a place
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] is not placed"
  }
}

check_constrained {scan_out*}
write_stage
