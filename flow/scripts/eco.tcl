# Routed ECO

set ::clock_tree_built 1
set ::constraints_after_extraction 1
source flow/scripts/open.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl

set threads 8
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads
set dbu [$block getDbUnitsPerMicron]
set reports $::env(FLOW_REPORTS)
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_slgcp_1 */sg13g2_sighold */sg13g2_dfrbp_2}]
set_routing_layers -signal Metal2-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

source flow/scripts/eco_procs.tcl

# Each cell's master and place, and each signal net's pins
proc cell_state {inst} {
  return "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}

proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::fill_cells} {
      dict set states [$inst getName] [cell_state $inst]
    }
  }
  return $states
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

proc net_states {} {
  set states {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set states [$net getName] [net_pins $net]
    }
  }
  return $states
}

# Signal nets that are new, that gained or lost a pin, or that reach a new, resized or moved cell
proc changed_nets {cells_before nets_before} {
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
      lappend changed $net
      continue
    }
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {![dict exists $cells_before $name] || [cell_state [$iterm getInst]] ne [dict get $cells_before $name]} {
        lappend changed $net
        break
      }
    }
  }
  return $changed
}

# Time the routed wires before the ECO. Repair then estimates the nets that it changes from placement: without
# a source it falls back to wire load models and cannot buffer (RSZ-0075), and estimate_parasitics itself would
# replace the extracted wires.
read_extracted $::env(STAGE_INPUT) $reports/${::eco_prefix}_before
read_constraints
est::set_parasitics_src placement
set before [eco_figures "before the ECO" $reports/${::eco_prefix}_limits_before.rpt]
check_antennas -report_file $reports/${::eco_prefix}_antennas_before.rpt
set antenna_before [ant::antenna_violation_count]
report_checks -path_delay max -group_path_count 20 -format end > $reports/${::eco_prefix}_before_ends.rpt

# The ECO's changes are judged before they are kept: the stage writes a trial database, extracts it, and keeps it
# only if setup and hold at both corners are no worse, no limit has more violators and the routing is clean.
# Otherwise it writes its input unchanged, and the table says why.
set trial $::env(STAGE_OUTPUT).trial
file delete -force $trial
if {[catch {

# Note every cell and net as routed
set cells_before [cell_states]
set nets_before [net_states]

# Repair slew, capacitance, setup and hold on the extracted wires, with the clock tree left as built
remove_fillers

# The third round (ECO_SKEW=1) only delays capture clocks (flow/scripts/eco_skew.tcl), since the second round's
# setup repair ends where it can gain no more (RSZ-0062, run r27). The first two rounds repair limits and setup.
set eco_skew [expr {[info exists ::env(ECO_SKEW)] && $::env(ECO_SKEW)}]
if {$eco_skew} {
  source flow/scripts/eco_skew.tcl
  set skewed [delay_capture_clocks $setup_margin $setup_margin $hold_margin]
  puts "eco: [llength $skewed] capture clocks delayed"
  puts "eco: setup worst slack at slow after the delays, estimated: [format %.3f [sta::worst_slack -max -corner slow]] ns"
} else {
  # Hold the nets over 8 loads out of repair_design. Its fanout count is not sign-off's, and its buffers on the reset
  # and bank nets cost setup once routed (run r18). It still runs, since setup repair without it crashed (run r18).
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND CLOCK} && ![$net isDoNotTouch] && [llength [$net getITerms]] > 9} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  puts "eco: [llength $held] nets over 8 loads held from repair_design"
  repair_design_all -slew_margin 10 -cap_margin 10
  foreach net $held {
    $net setDoNotTouch 0
  }
  check_fanout $max_signal_fanout

  # Buffer the weak drivers of long nets on the extracted wires, before setup repair estimates any net again from
  # placement. Chosen after repair, a nand3_1 whose net repair had estimated again was left, and read 0.96 ns routed
  # (run r23, trial 2). Setup repair may not take the buffers out again, since it estimates their long nets from
  # placement.
  set weak [buffer_weak_drivers $weak_path_margin $weak_slew $weak_buffer_cell]
  puts "eco: [llength $weak] weak drivers buffered"
  foreach inst $weak {
    $inst setDoNotTouch 1
  }

  # Bound setup repair to the worst endpoint and 300 moves, because buffering moves on the extracted wires are
  # slow and a repair of every endpoint ran for over 15 minutes
  repair_timing -setup -setup_margin $setup_margin -repair_tns 0 -max_iterations 300
  puts "eco: setup worst slack at slow after repair, estimated: [format %.3f [sta::worst_slack -max -corner slow]] ns"
  foreach inst $weak {
    $inst setDoNotTouch 0
  }
}
repair_timing -hold -hold_margin $hold_margin

# Put each new cell that stands in a bank fence, or in the keep-out beside it, into that fence's group. Older
# cells stay as they are, since some of them stand in the keep-out and must not be pulled into the fence.
set pin_edge [expr {round($halo_pin_edge * $dbu)}]
set joined 0
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] || [$inst getGroup] ne "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] - $pin_edge && $y < [$box yMax] + $pin_edge} {
        [lindex [$region getGroups] 0] addInst $inst
        incr joined
      }
    }
  }
}
puts "eco: $joined new cells joined the fence they stand in"

# Legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $locked] unchanged cells locked"

# Take the tree's non-default rules off the clock nets, whose wires stay, because the incremental route stopped
# with a heap underflow in its maze routing (GRT-0183, run r12)
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Start the global router's record of changed nets here, since repair_timing fails with it open (GRT-0703)
global_route -start_incremental
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count the added, resized and moved cells
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] in $fill_cells} {
    continue
  } elseif {![dict exists $cells_before $name]} {
    incr added
  } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[dict get $cells_before $name] ne [cell_state $inst]} {
    incr moved
  }
}
set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
puts "eco: $added cells added, $resized resized, $moved moved, $removed removed"

# Drop the wires of every changed net, and of every net whose wire holds an extended point. Those are the
# router's off-grid accesses to SRAM and block pins, which it cannot read back (DRT-1010).
set rerouted {}
set changed [changed_nets $cells_before $nets_before]
foreach net $changed {
  drop_wire $net
}

# Reconnect one pin of each changed net, so that the global router routes it again. The router records only
# the changes made after it started.
foreach net $changed {
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}
puts "eco: [llength $changed] nets changed, [llength $rerouted] of them had wires"
set decoder [odb::dbWireDecoder]
set off_grid 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      incr off_grid [drop_wire $net]
      break
    }
  }
}
puts "eco: $off_grid wires with off-grid pin access dropped"

# Route the changed nets globally
global_route -end_incremental -allow_congestion

# Make again each changed net that got no guide, and route it in a second incremental pass. The global router
# skipped some of the new hold buffers' nets, though they were reconnected as above, and the detailed router then
# left them open with no violation (run r19). A net made after the router started is routed.
set unguided [unguided_nets $changed]
if {[llength $unguided]} {
  puts "eco: [llength $unguided] changed nets without a guide, made again"
  global_route -start_incremental
  set names [lmap net $changed {$net getName}]
  foreach net $unguided {
    set name [$net getName]
    set iterms [$net getITerms]
    foreach iterm $iterms {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    foreach iterm $iterms {
      $iterm connect $net
    }
  }
  global_route -end_incremental -allow_congestion
  set changed [lmap name $names {$block findNet $name}]
  set unguided [unguided_nets $changed]
  if {[llength $unguided]} {
    error "[llength $unguided] changed nets still without a guide: [lmap net $unguided {$net getName}]"
  }
}

# Fill the rows before detailed routing and connect the new cells' supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

# Route in detail, and write the routed database
set drc_count [route_detailed $reports/${::eco_prefix}_drc.rpt]
foreach net $changed {
  lappend rerouted [$net getName]
}
puts "eco: $drc_count routing violations after the ECO's detailed route"
write_db $trial.routed

# Repair antennas in a session of its own, as the routing stage does. In this session the global router keeps the
# congestion of the incremental route, and after repair_antennas the detailed router refused every guide
# (DRT-0352 with diodes only, on r12's database).
run_session antenna $trial.routed $trial $reports/${::eco_prefix}_antenna.txt
set antenna [read_result $reports/${::eco_prefix}_antenna.txt]
if {[dict get $antenna rounds] > 0} {
  set drc_count [dict get $antenna drc_count]
}
set antenna_nets [dict get $antenna antenna_nets]
set diodes [dict get $antenna diodes]
puts "eco: $drc_count routing violations, $antenna_nets nets over the antenna ratio, $diodes diodes added"

# Time the written wires after the ECO, in a session that reads the trial database
run_session judge $trial $reports/${::eco_prefix}_after $reports/${::eco_prefix}_after.txt
set after [read_result $reports/${::eco_prefix}_after.txt]

} message]} {
  puts "eco: ERROR $message"
  set verdict "rejected: the ECO stopped ($message)"
  set after {}
  foreach {name value} $before {
    dict set after $name "-"
  }
  foreach name {added resized moved removed drc_count antenna_nets diodes} {
    if {![info exists $name]} {
      set $name "-"
    }
  }
  foreach name {changed rerouted} {
    if {![info exists $name]} {
      set $name {}
    }
  }
} else {
  # Keep the trial only if no figure got worse, the routing is clean and no more nets break an antenna rule
  set worse {}
  foreach corner {slow fast} {
    foreach kind {setup hold} {
      set name "$kind worst slack, $corner (ns)"
      if {[dict get $after $name] < min(0.0, [dict get $before $name])} {
        lappend worse $name
      }
      set name "$kind TNS, $corner (ns)"
      if {[dict get $after $name] < [dict get $before $name]} {
        lappend worse $name
      }
    }
  }
  foreach name {"pins over the slew limit" "pins over the capacitance limit" "pins over the fanout limit"
      "nets without a wire"} {
    if {[dict get $after $name] > [dict get $before $name]} {
      lappend worse $name
    }
  }
  if {$drc_count > 0} {
    lappend worse "$drc_count routing violations"
  }
  if {$antenna_nets > $antenna_before} {
    lappend worse "$antenna_nets nets over the antenna ratio against $antenna_before before"
  }
  if {[llength $worse]} {
    set verdict "rejected: [join $worse {, }]"
  } else {
    set verdict "kept"
  }
}

# Write the stage's database: the trial if kept, else the input as it was
if {$verdict eq "kept"} {
  file rename -force $trial $::env(STAGE_OUTPUT)
} else {
  file copy -force $::env(STAGE_INPUT) $::env(STAGE_OUTPUT)
}
# A rejected trial stays beside the output for diagnosis
if {[file exists $trial]} {
  file rename -force $trial $::env(STAGE_OUTPUT).rejected
}
file delete -force $trial.routed
puts "eco: ECO $verdict"

# Write the before-and-after table
set channel [open $reports/$::eco_prefix.rpt w]
puts $channel [format "%-36s %10s %10s" figure before after]
dict for {name value} $before {
  puts $channel [format "%-36s %10s %10s" $name $value [dict get $after $name]]
}
puts $channel [format "%-36s %10s %10s" "cells added" "" $added]
puts $channel [format "%-36s %10s %10s" "cells resized" "" $resized]
puts $channel [format "%-36s %10s %10s" "cells moved" "" $moved]
puts $channel [format "%-36s %10s %10s" "cells removed" "" $removed]
puts $channel [format "%-36s %10s %10s" "nets changed" "" [llength $changed]]
puts $channel [format "%-36s %10s %10s" "nets rerouted" "" [llength [lsort -unique $rerouted]]]
puts $channel [format "%-36s %10s %10s" "antenna diodes added" "" $diodes]
puts $channel [format "%-36s %10s %10s" "routing violations" "" $drc_count]
puts $channel [format "%-36s %10s %10s" "nets over the antenna ratio" $antenna_before $antenna_nets]
puts $channel "ECO $verdict"
close $channel
puts "eco: table in $reports/$::eco_prefix.rpt"
puts [exec cat $reports/$::eco_prefix.rpt]
