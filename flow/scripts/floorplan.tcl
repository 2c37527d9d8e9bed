# Floorplan

source flow/scripts/open.tcl
source flow/settings/floorplan.tcl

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

# Size the core at the starting utilization
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [snap [expr {sqrt($core_area / $core_aspect)}] $row_height]
set core_width [snap [expr {$core_area / $core_height}] $site_width]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um, utilization %.2f%%" \
  $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/make_tracks.tcl

set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# Find the macros of a column, from the south
proc find_column {column macros} {
  set found {}
  foreach entry $column {
    lassign $entry pattern master_name
    set matches {}
    foreach inst $macros {
      if {[[$inst getMaster] getName] eq $master_name && [regexp -- $pattern [$inst getName]]} {
        lappend matches $inst
      }
    }
    if {[llength $matches] != 1} {
      error "floorplan: $pattern of $master_name matches [llength $matches] macros"
    }
    lappend found [lindex $matches 0]
  }
  return $found
}

set west_macros [find_column $west_column $macros]
set east_macros [find_column $east_column $macros]
if {[llength $west_macros] + [llength $east_macros] != [llength $macros]} {
  error "floorplan: [llength $macros] macros, but the columns name [expr {[llength $west_macros] + [llength $east_macros]}]"
}

proc size_of {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Stack the east column down from the core top, each macro above its channel
set east_y {}
set top $core_ury
foreach inst [lreverse $east_macros] {
  lassign [size_of $inst] width height
  set y [expr {$core_lly + [snap_down [expr {$top - $height - $core_lly}] $row_height]}]
  set x [expr {$core_llx + [snap_down [expr {$core_urx - $width - $core_llx}] $site_width]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  set east_y [linsert $east_y 0 $y]
  set top [expr {$y - $channel_height}]
}
set south_band [expr {[lindex $east_y 0] - $core_lly}]
puts [format "floorplan: south band %.2f um below the lowest macros" $south_band]
if {$south_band < $channel_height} {
  error "floorplan: the core is too short for the east column"
}

# Align the west column with the lowest east macros, pins level with theirs
foreach inst $west_macros y [lrange $east_y 0 [expr {[llength $west_macros] - 1}]] {
  place_macro -macro_name [$inst getName] -location [list $core_llx $y] -orientation R0 -exact
}

# Fix the macros and check that they are legal
foreach inst $macros {
  $inst setPlacementStatus FIRM
}
source flow/scripts/check_macros.tcl

# Keep cells off the macro edges, with more room at the pin edge
proc add_blockage {block dbu x1 y1 x2 y2 density} {
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  if {$density < 100.0} {
    $blockage setMaxDensity $density
  }
  return $blockage
}

foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] / double($dbu)}]
  set y1 [expr {[$box yMin] / double($dbu)}]
  set x2 [expr {[$box xMax] / double($dbu)}]
  set y2 [expr {[$box yMax] / double($dbu)}]
  add_blockage $block $dbu [expr {max($x1 - $halo_side, $core_llx)}] [expr {$y1 - $halo_pin_edge}] \
    [expr {min($x2 + $halo_side, $core_urx)}] [expr {min($y2 + $halo_side, $core_ury)}] 100.0
}

# Check that every channel between stacked macros keeps its height
foreach column [list $west_macros $east_macros] {
  foreach lower [lrange $column 0 end-1] upper [lrange $column 1 end] {
    set channel [expr {([[$upper getBBox] yMin] - [[$lower getBBox] yMax]) / double($dbu)}]
    if {$channel < $channel_height} {
      error "floorplan: channel under [$upper getName] is [format %.2f $channel] um"
    }
  }
}

# Cut the rows under macros and halos
cut_rows

# Place the stream pins under their columns, in the neighbors' order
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

set west_centre [expr {($core_llx + $core_llx + [lindex [size_of [lindex $west_macros 1]] 0]) / 2.0}]
set east_centre [expr {($core_urx + $core_urx - [lindex [size_of [lindex $east_macros 0]] 0]) / 2.0}]
set start [snap [expr {$west_centre - $pin_pitch * ([llength $input_stream_pins] - 1) / 2.0}] $pin_pitch]
place_row_of_pins $input_stream_pins $south_pin_layer south $start $pin_pitch $die_width $die_height
set start [snap [expr {$east_centre - $pin_pitch * ([llength $output_stream_pins] - 1) / 2.0}] $pin_pitch]
place_row_of_pins $output_stream_pins $south_pin_layer south $start $pin_pitch $die_width $die_height
set start [snap [expr {$core_lly + $south_band / 2.0 - $pin_pitch * ([llength $west_pins] - 1) / 2.0}] $pin_pitch]
place_row_of_pins $west_pins $west_pin_layer west $start $pin_pitch $die_width $die_height

# Every port must have a place
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] is not placed"
  }
}

check_constrained {scan_out*}
write_stage
