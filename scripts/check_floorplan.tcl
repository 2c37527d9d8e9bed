# Floorplan check

source flow/settings/floorplan.tcl
source flow/settings/scan.tcl
source flow/settings/place.tcl
source flow/scripts/macros.tcl

set failures 0
proc fail {message} {
  global failures
  puts "check_floorplan: FAIL $message"
  incr failures
}

proc pass {message} {
  puts "check_floorplan: ok   $message"
}

proc open_database {path} {
  if {![file exists $path]} {
    puts "check_floorplan: FAIL no database $path"
    exit 1
  }
  puts "check_floorplan: reading $path"
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  return [[$database getChip] getBlock]
}

proc microns {value} {
  return [expr {$value / 1000.0}]
}

proc box_text {box} {
  return [format "(%.2f %.2f) (%.2f %.2f)" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Read the layer setting of the synthesis configuration
set config_file [open flow/config.mk]
set config [read $config_file]
close $config_file
if {[regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $config -> config_top_layer]} {
  pass "flow/config.mk sets MAX_ROUTING_LAYER $config_top_layer"
} else {
  fail "flow/config.mk sets no MAX_ROUTING_LAYER"
  set config_top_layer none
}

# Measure the starting utilization on the floorplan database
set floorplan [open_database [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "build/flow/2_floorplan.odb"}]]
set instance_area 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  set instance_area [expr {$instance_area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$floorplan getCoreArea]
set measured [expr {100.0 * $instance_area / ([$core dx] * double([$core dy]))}]
set target [expr {100.0 * $utilization}]
if {abs($measured - $target) <= 1.0} {
  pass [format "utilization at the floorplan %.2f%%, target %.0f%%" $measured $target]
} else {
  fail [format "utilization at the floorplan %.2f%%, target %.0f%% +-1" $measured $target]
}

# Read the placed database, which must have the floorplan's outline
set block [open_database $::env(CHECK_DB)]
set tech [[[$block getDataBase] getTech] getName]
set core [$block getCoreArea]
set die [$block getDieArea]
if {[box_text $core] eq [box_text [$floorplan getCoreArea]] && [box_text $die] eq [box_text [$floorplan getDieArea]]} {
  pass "core [box_text $core] and die [box_text $die] as at the floorplan"
} else {
  fail "core [box_text $core] or die [box_text $die] differs from the floorplan's"
}

# Find the macros by role
if {[catch {find_macros $block $macro_roles} macros]} {
  fail $macros
  set macros {}
} else {
  pass "[dict size $macros] macros, each found by its role"
}

# Every macro is R0 or MX, fixed, inside the core, at least macro_space from the others, with its signal pins on one edge that faces open core
dict for {role inst} $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set problems {}
  if {[$inst getOrient] ni {R0 MX}} {
    lappend problems "orientation [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  set space [expr {round($macro_space * 1000)}]
  dict for {other_role other} $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] + $space && [$other_box xMin] < [$box xMax] + $space \
        && [$box yMin] < [$other_box yMax] + $space && [$other_box yMin] < [$box yMax] + $space} {
      lappend problems "less than $macro_space um from [$other getName]"
    }
  }
  set pin_top 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        set pin_top [expr {max($pin_top, [$geometry yMax])}]
      }
    }
  }
  if {$pin_top > 10000} {
    lappend problems "signal pins reach [microns $pin_top] um from the master's south edge"
  }
  set depth [expr {round($pin_face_depth * 1000)}]
  if {[$inst getOrient] eq "MX"} {
    set face_name north
    set face [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]
  } else {
    set face_name south
    set face [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]
  }
  lassign $face face_x1 face_y1 face_x2 face_y2
  if {$face_y1 < [$core yMin] || $face_y2 > [$core yMax]} {
    lappend problems "pin edge within $pin_face_depth um of the core edge"
  }
  dict for {other_role other} $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && $face_x1 < [$other_box xMax] && [$other_box xMin] < $face_x2 \
        && $face_y1 < [$other_box yMax] && [$other_box yMin] < $face_y2} {
      lappend problems "[$other getName] within $pin_face_depth um of the pin edge"
    }
  }
  if {[llength $problems]} {
    fail "macro $role ($name): [join $problems {, }]"
  } else {
    pass "macro $role [$inst getOrient] at [box_text $box], pins facing $face_name onto open core"
  }
}

# The north row stands against the north edge, the corner macro in the south-west corner, and each island's banks stand back
# to back, macro_space apart
foreach role $north_row {
  if {[dict exists $macros $role]} {
    set box [[dict get $macros $role] getBBox]
    if {[$core yMax] - [$box yMax] < 3780 && [[dict get $macros $role] getOrient] eq "R0"} {
      pass "$role in the north row"
    } else {
      fail "$role is not in the north row"
    }
  }
}
if {[dict exists $macros $corner_macro]} {
  set box [[dict get $macros $corner_macro] getBBox]
  if {[$box xMin] == [$core xMin] && [$box yMin] == [$core yMin] && [[dict get $macros $corner_macro] getOrient] eq "MX"} {
    pass "$corner_macro in the south-west corner, facing north"
  } else {
    fail "$corner_macro is not in the south-west corner facing north"
  }
}
foreach island $bank_islands {
  lassign $island lower upper
  if {[dict exists $macros $lower] && [dict exists $macros $upper]} {
    set lower_box [[dict get $macros $lower] getBBox]
    set upper_box [[dict get $macros $upper] getBBox]
    if {[$upper_box yMin] - [$lower_box yMax] == round($macro_space * 1000) && [$lower_box xMin] == [$upper_box xMin]} {
      pass "$lower and $upper back to back, $macro_space um apart"
    } else {
      fail "$lower and $upper are not back to back $macro_space um apart"
    }
  }
}

# Keep-outs around macros, wider at the pin edge
set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [list [box_text [$blockage getBBox]] [$blockage getMaxDensity] [$blockage isSoft]]
}
proc find_blockage {blockages x1 y1 x2 y2 density} {
  set wanted [format "(%.2f %.2f) (%.2f %.2f)" $x1 $y1 $x2 $y2]
  foreach blockage $blockages {
    lassign $blockage text max_density soft
    if {$text eq $wanted && abs($max_density - $density) < 0.01 && !$soft} {
      return 1
    }
  }
  return 0
}
set core_llx [microns [$core xMin]]
set core_urx [microns [$core xMax]]
set core_lly [microns [$core yMin]]
set core_ury [microns [$core yMax]]
set halos {}
foreach inst [dict values $macros] {
  set box [$inst getBBox]
  set x1 [expr {max([microns [$box xMin]] - $halo_side, $core_llx)}]
  set x2 [expr {min([microns [$box xMax]] + $halo_side, $core_urx)}]
  if {[$inst getOrient] eq "MX"} {
    set y1 [expr {max([microns [$box yMin]] - $halo_side, $core_lly)}]
    set y2 [expr {min([microns [$box yMax]] + $halo_pin_edge, $core_ury)}]
  } else {
    set y1 [expr {max([microns [$box yMin]] - $halo_pin_edge, $core_lly)}]
    set y2 [expr {min([microns [$box yMax]] + $halo_side, $core_ury)}]
  }
  if {[find_blockage $blockages $x1 $y1 $x2 $y2 0.0] || [find_blockage $blockages $x1 $y1 $x2 $y2 100.0]} {
    pass "keep-out around [$inst getName]"
    lappend halos [list $x1 $y1 $x2 $y2]
  } else {
    fail [format "no keep-out (%.2f %.2f) (%.2f %.2f) around %s" $x1 $y1 $x2 $y2 [$inst getName]]
  }
}
# No standard cell sits in a keep-out
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach halo $halos {
    lassign $halo x1 y1 x2 y2
    if {[microns [$box xMin]] < $x2 && $x1 < [microns [$box xMax]] && [microns [$box yMin]] < $y2 && $y1 < [microns [$box yMax]]} {
      if {$intruders < 5} {
        puts "check_floorplan: [$inst getName] at [box_text $box] is in a keep-out"
      }
      incr intruders
    }
  }
}
if {$intruders} {
  fail "$intruders cells in macro keep-outs"
} else {
  pass "no cell in a macro keep-out"
}

# Pins: streams on the south edge in the stated order, inputs west of the middle and outputs east of it
proc pin_box {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    return ""
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    return ""
  }
  return [lindex [[lindex $pins 0] getBoxes] 0]
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach {group edge half layer names} [list \
    "input stream" south west $south_pin_layer $input_stream_pins \
    "output stream" south east $south_pin_layer $output_stream_pins \
    "clock, reset and scan" west "" $west_pin_layer $west_pins] {
  set problems {}
  set previous ""
  foreach name $names {
    set box [pin_box $block $name]
    if {$box eq ""} {
      lappend problems "$name is missing or unplaced"
      continue
    }
    if {[[$box getTechLayer] getName] ne $layer} {
      lappend problems "$name is on [[$box getTechLayer] getName]"
    }
    if {$edge eq "south"} {
      set position [$box xMin]
      if {[$box yMin] != [$die yMin]} {
        lappend problems "$name is off the south edge"
      }
      if {($half eq "west" && [$box xMax] > $middle) || ($half eq "east" && [$box xMin] < $middle)} {
        lappend problems "$name is outside the $half half"
      }
    } else {
      set position [$box yMin]
      if {[$box xMin] != [$die xMin]} {
        lappend problems "$name is off the west edge"
      }
    }
    if {$previous ne "" && $position <= $previous} {
      lappend problems "$name is out of order"
    }
    set previous $position
  }
  if {[llength $problems]} {
    fail "$group pins: [join [lrange $problems 0 4] {; }]"
  } else {
    pass "$group pins: [llength $names] on the $edge edge[expr {$half ne {} ? " $half half" : {}}] in order"
  }
}

# Signals stay on Metal5 and below
set top_level [[[[$block getDataBase] getTech] findLayer $max_routing_layer] getRoutingLevel]
if {$config_top_layer eq $max_routing_layer && $max_routing_layer eq "Metal5"} {
  pass "flow settings keep signals on Metal5 and below"
} else {
  fail "flow settings allow signals up to $config_top_layer and $max_routing_layer"
}
set block_top [$block getMaxRoutingLayer]
if {$block_top > 0 && $block_top <= $top_level} {
  pass "database routing layers end at level $block_top"
} else {
  fail "database routing layers end at level $block_top, not at Metal5 or below"
}
set high_shapes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed} {
  fail "$routed signal nets are routed, and this check does not read routed layers"
}
if {$high_shapes} {
  fail "$high_shapes signal pin shapes above $max_routing_layer"
} else {
  pass "no signal pin above $max_routing_layer"
}

# Scan chains: follow each from scan_in through SCD and Q, and through any repair buffers, to scan_out
proc follow {net} {
  set sinks {}
  set outputs {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $seen [$current getId]]} {
      continue
    }
    dict set seen [$current getId] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend outputs [$bterm getName]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend sinks $inst
      } elseif {[string match sg13g2_buf_* $master_name] || [string match sg13g2_dlygate* $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [list $sinks $outputs]
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    dict set scan_flops [$inst getId] 0
  }
}
set lengths {}
set chain_problems {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend chain_problems "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  while {1} {
    lassign [follow $net] sinks outputs
    if {[llength $sinks] == 0} {
      if {$outputs ne [list "scan_out\[$chain\]"]} {
        lappend chain_problems "chain $chain ends after $length flip-flops at ([join $outputs {, }])"
      }
      break
    }
    if {[llength $sinks] > 1} {
      lappend chain_problems "chain $chain forks after $length flip-flops"
      break
    }
    set flop [lindex $sinks 0]
    if {[dict get $scan_flops [$flop getId]]} {
      lappend chain_problems "chain $chain meets [$flop getName] a second time"
      break
    }
    dict set scan_flops [$flop getId] 1
    incr length
    set last [$flop getName]
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} {
      lappend chain_problems "chain $chain stops at [$flop getName]"
      break
    }
  }
  if {$last ne "" && [string match $scan_never_last $last]} {
    lappend chain_problems "chain $chain ends on $last"
  }
  lappend lengths $length
  puts "check_floorplan: chain $chain has $length flip-flops"
}
set missed 0
dict for {id used} $scan_flops {
  if {!$used} {
    incr missed
  }
}
if {$missed} {
  lappend chain_problems "$missed scan flip-flops are on no chain"
}
if {[llength $lengths] == $scan_chains && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend chain_problems "chain lengths [join $lengths {, }] differ by more than one"
}
if {[dict size $scan_flops] == 0} {
  lappend chain_problems "no scan flip-flops"
}
if {[llength $chain_problems]} {
  fail "scan: [join [lrange $chain_problems 0 4] {; }]"
} else {
  pass "scan: $scan_chains chains of [join [lsort -unique $lengths] { or }] flip-flops, [dict size $scan_flops] in all"
}

# Verdict
if {$failures} {
  puts "check_floorplan: FAILED, $failures problems"
  exit 1
}
puts "check_floorplan: PASSED"
