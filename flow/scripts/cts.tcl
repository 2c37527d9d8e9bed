# Clock tree

source flow/scripts/open.tcl
source flow/settings/floorplan.tcl
source flow/settings/cts.tcl
source flow/scripts/fences.tcl

set dbu [$block getDbUnitsPerMicron]
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_slgcp_1 */sg13g2_sighold */sg13g2_dfrbp_2}]

# Take the SRAM clock pins off the clock net, so that the tree balances the registers alone
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name {A_CLK B_CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend sram_pins $iterm
    $iterm disconnect
  }
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off the clock net"
if {[llength $sram_pins] == 0} {
  error "cts: found no SRAM clock pin"
}

# Build the register tree and a tree below every clock gate
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_buffer $cts_leaf_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance
set_propagated_clock [all_clocks]

# Take out the delay buffers ahead of the register tree, which matched the gates' old tap, since the gates are hung again below
set bypassed 0
set net [[$block findBTerm clk_core] getNet]
while {1} {
  set loads [lsearch -all -inline -not -exact [$net getITerms] [$net getFirstOutput]]
  set next ""
  foreach iterm $loads {
    if {[string match delaybuf_* [[$iterm getInst] getName]]} {
      set next [$iterm getInst]
    }
  }
  if {$next eq ""} {
    break
  }
  set output_net [[$next findITerm X] getNet]
  foreach iterm [lsearch -all -inline -not -exact [$output_net getITerms] [$next findITerm X]] {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbInst_destroy $next
  odb::dbNet_destroy $output_net
  incr bypassed
}
puts "cts: took out $bypassed delay buffers ahead of the register tree"

# Drive the port's long net from a root buffer at the port, since the neighbor's small driver gives a slow edge over it
set port_box [lindex [[lindex [[$block findBTerm clk_core] getBPins] 0] getBoxes] 0]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
insert_buffer -net clk_core -buffer_cell $cts_root_buffer -location [list [expr {$port_x + 10}] $port_y] \
  -buffer_name clkbuf_port -net_name clknet_port

# Split the loads of an overloaded clock net into groups of at most the cluster size, halving the longer side each time
proc split_loads {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $iterm $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_loads [lrange $sorted $half end] $limit]]
}

# Give every clock net over the fanout limit a buffer for each group of its loads
set pending [list [[$block findBTerm clk_core] getNet]]
set split_nets 0
set root_copies 0
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {$net eq "NULL"} {
    continue
  }
  set loads [lsearch -all -inline -not -exact [$net getITerms] [$net getFirstOutput]]
  foreach iterm $loads {
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master_name]} {
      lappend pending [[$inst findITerm X] getNet]
    } elseif {[string match sg13g2_*lgcp* $master_name]} {
      lappend pending [[$inst findITerm GCLK] getNet]
    }
  }
  if {[llength $loads] <= $cts_cluster_size} {
    continue
  }
  # On the root net below a clock gate, give each further group of loads a copy of the root buffer on the gate's
  # output, instead of a buffer level below the root, which would make the gated branch one buffer later than the
  # free tree
  set driver [$net getFirstOutput]
  set gate_root 0
  if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set upstream [[[$driver getInst] findITerm A] getNet]
    set upstream_driver [$upstream getFirstOutput]
    set gate_root [expr {$upstream_driver ne "NULL" && [llength [$upstream getITerms]] == 2
      && [string match sg13g2_*lgcp* [[[$upstream_driver getInst] getMaster] getName]]}]
  }
  if {$gate_root} {
    set groups [split_loads $loads $cts_cluster_size]
    foreach group [lrange $groups 1 end] {
      set copy [odb::dbInst_create $block [[$driver getInst] getMaster] clkbuf_gate_root_$root_copies]
      set output [odb::dbNet_create $block clknet_gate_root_$root_copies]
      $output setSigType CLOCK
      [$copy findITerm A] connect $upstream
      [$copy findITerm X] connect $output
      $copy setLocation {*}[[$driver getInst] getLocation]
      $copy setPlacementStatus PLACED
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $output
      }
      incr root_copies
    }
    continue
  }
  foreach group [split_loads $loads $cts_cluster_size] {
    set x 0
    set y 0
    set pins {}
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
      lappend pins [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    }
    set location [list [expr {$x / [llength $group] / double($dbu)}] [expr {$y / [llength $group] / double($dbu)}]]
    insert_buffer -net [get_nets [string map {\\ {}} [$net getName]]] -load_pins $pins -buffer_cell $cts_split_buffer -location $location \
      -buffer_name clkbuf_split -net_name clknet_split
  }
  incr split_nets
}
puts "cts: split $split_nets clock nets over $cts_cluster_size loads, and copied $root_copies root buffers on clock gate outputs"

# Hang every register of a branch at the branch's common depth, so that each has as many buffers above it as
# the rest. The tree builder leaves a few registers on trunk nets, and a gate moved off a delay chain leaves
# its neighbors at the chain's end. Each such register goes to the nearest leaf net of the register tree with
# room below attach within max_distance, or else below a new leaf buffer on the nearest net one level up. In the
# free tree, attach is the register tree's root, since the gates' delay chains arrive early.
proc hang_strays {root attach limit max_distance buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set depths [dict create]
  set nets {}
  set pending [list [list $root 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net depth
    lappend nets [list $net $depth]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend pending [list $output [expr {$depth + 1}]]
        }
      } elseif {[is_register_clock $iterm]} {
        dict incr depths $depth
      }
    }
  }
  if {[dict size $depths] == 0} {
    return 0
  }
  set common [lindex [lsort -stride 2 -index 1 -integer -decreasing $depths] 0]
  set targets [dict create]
  foreach net [branch_nets $attach] {
    dict set targets [$net getName] 1
  }

  # Sort the nets into leaves, parents and nets with strays
  set leaves {}
  set parents {}
  set strays {}
  foreach entry $nets {
    lassign $entry net depth
    set registers {}
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[is_register_clock $iterm]} {
        lappend registers $iterm
      } else {
        incr others
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      lappend strays {*}$registers
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set target [dict exists $targets [$net getName]]
    if {$depth == $common && $others == 0 && $target} {
      lappend leaves [list $net $x $y [llength $registers]]
    } else {
      lappend strays {*}$registers
    }
    if {$depth == $common - 1 && $target} {
      lappend parents [list $net $x $y [expr {[llength $registers] + $others}]]
    }
  }

  # Move each stray
  set moved 0
  foreach iterm $strays {
    lassign [[$iterm getInst] getLocation] register_x register_y
    set best [nearest_net $leaves $register_x $register_y $limit]
    if {[llength $best] && [lindex $best 1] <= $max_distance * $dbu} {
      set index [lindex $best 0]
      $iterm disconnect
      $iterm connect [lindex $leaves $index 0]
      lset leaves $index 3 [expr {[lindex $leaves $index 3] + 1}]
      incr moved
      continue
    }
    set best [nearest_net $parents $register_x $register_y $limit]
    if {[llength $best] == 0} {
      continue
    }
    set index [lindex $best 0]
    set name clkbuf_stray_[incr ::stray_buffers]
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] $name]
    set net [odb::dbNet_create $block clknet_stray_$::stray_buffers]
    $net setSigType CLOCK
    [$leaf findITerm A] connect [lindex $parents $index 0]
    [$leaf findITerm X] connect $net
    $leaf setLocation $register_x $register_y
    $leaf setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $net
    lset parents $index 3 [expr {[lindex $parents $index 3] + 1}]
    lappend leaves [list [$iterm getNet] $register_x $register_y 1]
    incr moved
  }
  return $moved
}

# Index and distance of the net in a list of {net x y loads} whose driver is nearest a point, among those with room
proc nearest_net {nets x y limit} {
  set best -1
  set best_distance 0
  set index 0
  foreach entry $nets {
    lassign $entry net net_x net_y loads
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$loads < $limit && ($best < 0 || $distance < $best_distance)} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  if {$best < 0} {
    return {}
  }
  return [list $best $best_distance]
}

# List the tree nets below a net, through buffers
proc branch_nets {net} {
  set nets {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $nets
}

proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  set clock [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
  return [expr {[$master isSequential] && $clock && ![string match sg13g2_*lgcp* [$master getName]]}]
}

set stray_buffers 0
set root_net [[$block findBTerm clk_core] getNet]
set register_root [$block findNet clk_core_regs]
if {$register_root eq "NULL"} {
  error "cts: found no register tree net clk_core_regs"
}
set strays [hang_strays $root_net $register_root $cts_cluster_size $cts_stray_distance $cts_leaf_buffer]
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    incr strays [hang_strays $gated $gated $cts_cluster_size $cts_stray_distance $cts_leaf_buffer]
  }
}
puts "cts: hung $strays registers at their branch's common depth"

# The SRAMs block Metal1 to Metal4, so a clock wire whose every L-shaped route crosses one is routed round it,
# while the placement estimate that the balance below reads runs straight across (runs r22 and r28: leaf nets of
# the bank stack extracted at 5 to 9 times their estimate). Macros that touch are merged into one obstacle, since
# no wire passes between them.
proc macro_obstacles {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set merged 1
  while {$merged} {
    set merged 0
    set result {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set joined 0
      for {set i 0} {$i < [llength $result]} {incr i} {
        lassign [lindex $result $i] a0 b0 a1 b1
        if {$x0 <= $a1 && $a0 <= $x1 && $y0 <= $b1 && $b0 <= $y1} {
          lset result $i [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
          set joined 1
          set merged 1
          break
        }
      }
      if {!$joined} {
        lappend result $box
      }
    }
    set boxes $result
  }
  # Pins on a macro's edge stand just inside its box
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  return [lmap box $boxes {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 + $margin}] [expr {$y0 + $margin}] [expr {$x1 - $margin}] [expr {$y1 - $margin}]
  }]
}

# The obstacle that a straight horizontal or vertical segment passes through, or an empty list
proc segment_obstacle {x0 y0 x1 y1 obstacles} {
  foreach box $obstacles {
    lassign $box a0 b0 a1 b1
    if {$y0 == $y1} {
      if {$b0 < $y0 && $y0 < $b1 && min($x0, $x1) < $a1 && max($x0, $x1) > $a0} {
        return $box
      }
    } elseif {$a0 < $x0 && $x0 < $a1 && min($y0, $y1) < $b1 && max($y0, $y1) > $b0} {
      return $box
    }
  }
  return {}
}

# The obstacle that both L-shaped routes between two points cross, or an empty list
proc route_obstacle {x0 y0 x1 y1 obstacles} {
  set first [segment_obstacle $x0 $y0 $x1 $y0 $obstacles]
  if {$first eq ""} {
    set first [segment_obstacle $x1 $y0 $x1 $y1 $obstacles]
  }
  if {$first eq ""} {
    return {}
  }
  set second [segment_obstacle $x0 $y0 $x0 $y1 $obstacles]
  if {$second eq ""} {
    set second [segment_obstacle $x0 $y1 $x1 $y1 $obstacles]
  }
  if {$second eq ""} {
    return {}
  }
  return $first
}

# Wire length between two points in dbu, round the obstacle that blocks both L-shaped routes
proc route_distance {x0 y0 x1 y1 obstacles} {
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set box [route_obstacle $x0 $y0 $x1 $y1 $obstacles]
  if {$box eq ""} {
    return $distance
  }
  lassign $box a0 b0 a1 b1
  set detours {}
  foreach edge [list $a0 $a1] {
    lappend detours [expr {abs($x0 - $edge) + abs($x1 - $edge) + abs($y1 - $y0)}]
  }
  foreach edge [list $b0 $b1] {
    lappend detours [expr {abs($y0 - $edge) + abs($y1 - $edge) + abs($x1 - $x0)}]
  }
  return [expr {max($distance, [tcl::mathfunc::min {*}$detours])}]
}

# Place of an instance pin: its pin box's centre for a macro, else the cell's origin
proc iterm_point {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [$inst getLocation]
}

# Move every clock buffer with at least half of its loads across an obstacle to the middle of its loads, where no load
# is across, from the leaves up, so that the crossing moves to the net above, where one wire crosses instead of one
# for each branch. A buffer with loads on both sides of an obstacle stays.
proc move_across_obstacles {root obstacles} {
  set levels {}
  set pending [list $root]
  while {[llength $pending]} {
    set next {}
    set buffers {}
    foreach net $pending {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master_name]} {
          set output [[$inst findITerm X] getNet]
          if {$output ne "NULL"} {
            lappend buffers $inst
            lappend next $output
          }
        } elseif {[string match sg13g2_*lgcp* $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
          set output [[$inst findITerm GCLK] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    lappend levels $buffers
    set pending $next
  }
  set moved 0
  foreach buffers [lreverse $levels] {
    foreach inst $buffers {
      lassign [$inst getLocation] x y
      set points {}
      foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend points [iterm_point $iterm]
        }
      }
      if {[llength $points] == 0} {
        continue
      }
      set crossing 0
      foreach point $points {
        if {[route_obstacle $x $y {*}$point $obstacles] ne ""} {
          incr crossing
        }
      }
      if {2 * $crossing < [llength $points]} {
        continue
      }
      set centre_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
      set centre_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      set clear 1
      foreach box $obstacles {
        lassign $box a0 b0 a1 b1
        if {$a0 < $centre_x && $centre_x < $a1 && $b0 < $centre_y && $centre_y < $b1} {
          set clear 0
        }
      }
      foreach point $points {
        if {[route_obstacle $centre_x $centre_y {*}$point $obstacles] ne ""} {
          set clear 0
        }
      }
      if {$clear} {
        $inst setLocation $centre_x $centre_y
        incr moved
      }
    }
  }
  return $moved
}

set obstacles [macro_obstacles $block]
puts "cts: [llength $obstacles] macro obstacles"
set moved [move_across_obstacles [[$block findBTerm clk_core] getNet] $obstacles]
puts "cts: moved $moved clock buffers across a macro to their loads"

# Put the root buffers of each gated branch beside its clock gate, which has a drive strength of one, and in the gate's
# fence
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [lsearch -all -inline -not -exact [[[$inst findITerm GCLK] getNet] getITerms] [$inst findITerm GCLK]] {
    set buffer [$iterm getInst]
    if {[string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
      lassign [$inst getLocation] x y
      $buffer setLocation $x $y
      if {[$inst getGroup] ne "NULL"} {
        [$inst getGroup] addInst $buffer
      }
    }
  }
}

# Legalize the tree before it is measured, so that the gates are balanced on the buffers' legal places
set pin_edge [expr {round($halo_pin_edge * $dbu)}]
puts "cts: [join_fences $pin_edge] tree cells joined the fence they stand in"
detailed_placement -max_displacement {800 400}
estimate_parasitics -placement

# Collect the register clock pins below a net, through buffers, and the tree nets on the way
proc clock_branch {net} {
  set registers {}
  set nets {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match sg13g2_buf_* [$master getName]]} {
        set output [$inst findITerm X]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[$master isSequential] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend registers "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return [list $registers $nets]
}

proc mean_arrival {names} {
  set total 0.0
  foreach name $names {
    set total [expr {$total + [get_property [get_pins [string map {\\ {}} $name]] arrival_max_rise]}]
  }
  return [expr {$total / [llength $names]}]
}

proc pin_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_property [get_pins [string map {\\ {}} $name]] arrival_max_rise]
}

# Remove the buffers left driving nothing, up the chain
proc remove_dead_chain {net} {
  set removed 0
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set inst [$driver getInst]
    set upstream [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $upstream
  }
  return $removed
}

# Resize the buffers below a net from the leaves up, so that the branches under each net arrive together. Early
# branches get a smaller buffer, and no register changes its number of buffers. A size that pushes the slew on the
# buffer's own net over slew_limit is not taken.
proc balance_tree {root sizes slew_limit tolerance} {
  set levels {}
  set pending [list $root]
  while {[llength $pending]} {
    lappend levels $pending
    set next {}
    foreach net $pending {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          set output [[$inst findITerm X] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set pending $next
  }
  set resized 0
  foreach nets [lreverse $levels] {
    foreach net $nets {
      set siblings {}
      set target 0.0
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]
            || [[$inst findITerm X] getNet] eq "NULL"} {
          continue
        }
        lassign [clock_branch [[$inst findITerm X] getNet]] registers below
        if {[llength $registers] == 0 || [drives_gate $below]} {
          continue
        }
        set mean [mean_arrival $registers]
        lappend siblings [list $inst $registers $mean]
        set target [expr {max($target, $mean)}]
      }
      if {[llength $siblings] < 2} {
        continue
      }
      foreach sibling $siblings {
        lassign $sibling inst registers mean
        if {$mean >= $target - $tolerance} {
          continue
        }
        set original [[$inst getMaster] getName]
        set best $original
        set best_error [expr {$target - $mean}]
        foreach size $sizes {
          if {$size eq $original} {
            continue
          }
          resize_buffer $inst $size
          set slew 0.0
          foreach load [[[$inst findITerm X] getNet] getITerms] {
            if {![$load isOutputSignal]} {
              set slew [expr {max($slew, [pin_slew $load])}]
            }
          }
          set error [expr {abs($target - [mean_arrival $registers])}]
          if {$slew <= $slew_limit && $error < $best_error} {
            set best $size
            set best_error $error
          }
        }
        resize_buffer $inst $best
        if {$best ne $original} {
          incr resized
        }
      }
    }
  }
  return $resized
}

proc drives_gate {nets} {
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[string match sg13g2_*lgcp* [[[$iterm getInst] getMaster] getName]]} {
        return 1
      }
    }
  }
  return 0
}

# Resize a buffer and estimate its two nets again before any arrival is read, since replace_cell drops their wires
proc resize_buffer {inst size} {
  replace_cell [get_cells [string map {\\ {}} [$inst getName]]] [lindex [get_lib_cells */$size] 0]
  foreach pin {A X} {
    est::estimate_parasitic_net [get_nets [string map {\\ {}} [[[$inst findITerm $pin] getNet] getName]]]
  }
}

proc pin_slew {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_property [get_pins [string map {\\ {}} $name]] slew_max_rise]
}

# Find the clock gates on the tree
set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

# Balance the free tree before the gates are measured against it
set resized [balance_tree $root_net $cts_balance_sizes $cts_balance_slew $cts_balance_tolerance]
puts "cts: resized $resized free tree buffers to balance their branches"

# Hang each clock gate on the free tree net whose arrival best matches the free registers' mean less the gate's own
# branch delay. Only nets without registers serve as taps. Taps are read once a pass, and idle buffers go at its end.
for {set pass 1} {$pass <= $gate_balance_passes} {incr pass} {
  lassign [clock_branch $root_net] free_registers free_nets
  set free_mean [mean_arrival $free_registers]

  # List the taps and the gated branches
  set taps {}
  set branches {}
  foreach gate $gates {
    lappend branches [list [$gate findITerm CLK] [[$gate findITerm GCLK] getNet]]
  }
  foreach net $free_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isSequential]} {
        incr registers
      }
    }
    if {$registers == 0} {
      lassign [[$driver getInst] getLocation] x y
      lappend taps [list $net [pin_arrival $driver] $x $y]
    }
  }

  # Move every branch that is off by more than the tolerance
  set moved 0
  set old_nets {}
  foreach branch $branches {
    lassign $branch input output_net
    lassign [clock_branch $output_net] branch_registers branch_nets
    if {[llength $branch_registers] == 0} {
      continue
    }
    set shift [expr {$free_mean - [mean_arrival $branch_registers]}]
    if {abs($shift) <= $gate_balance_tolerance} {
      continue
    }
    set old_net [$input getNet]
    set wanted [expr {[pin_arrival $input] + $shift}]
    lassign [[$input getInst] getLocation] branch_x branch_y
    set best $old_net
    set best_cost [expr {abs($shift)}]
    foreach tap $taps {
      lassign $tap net arrival x y
      if {$net eq $old_net || $net in $branch_nets || [llength [$net getITerms]] > $cts_cluster_size} {
        continue
      }
      set distance [expr {[route_distance $x $y $branch_x $branch_y $obstacles] / double($dbu)}]
      set cost [expr {abs($arrival - $wanted) + $distance * $gate_tap_cost_per_um}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $net
      }
    }
    if {$best ne $old_net} {
      $input disconnect
      $input connect $best
      lappend old_nets [$old_net getName]
      incr moved
      puts [format "cts: pass %d %-60s %4d registers, off the free mean by %+.3f ns, now on %s" $pass \
        [[$input getInst] getName] [llength $branch_registers] [expr {-$shift}] [$best getName]]
    }
  }

  # Remove the buffers left idle
  set removed 0
  foreach name $old_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      incr removed [remove_dead_chain $net]
    }
  }
  estimate_parasitics -placement
  puts [format "cts: pass %d free mean %.3f ns, moved %d branches, removed %d idle tree buffers" $pass $free_mean $moved $removed]
}

# Give a buffer the size that brings the mean arrival of the named pins nearest target; 1 if the size changed
proc size_to_target {inst sizes names target} {
  set original [[$inst getMaster] getName]
  set best $original
  set best_error [expr {abs([mean_arrival $names] - $target)}]
  foreach size $sizes {
    if {$size eq $original} {
      continue
    }
    resize_buffer $inst $size
    set error [expr {abs([mean_arrival $names] - $target)}]
    if {$error < $best_error} {
      set best $size
      set best_error $error
    }
  }
  resize_buffer $inst $best
  return [expr {$best ne $original}]
}

# The root buffers of the gated branches, the ones on the gates' outputs
proc gate_root_buffers {gates} {
  set buffers {}
  foreach gate $gates {
    foreach iterm [lsearch -all -inline -not -exact [[[$gate findITerm GCLK] getNet] getITerms] [$gate findITerm GCLK]] {
      if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        lappend buffers [$iterm getInst]
      }
    }
  }
  return $buffers
}

# Size each root buffer of each gated branch, beside its gate, to bring the registers below it nearest the free mean
lassign [clock_branch $root_net] free_registers free_nets
set free_mean [mean_arrival $free_registers]
set trimmed 0
foreach buffer [gate_root_buffers $gates] {
  set registers [lindex [clock_branch [[$buffer findITerm X] getNet]] 0]
  if {[llength $registers]} {
    incr trimmed [size_to_target $buffer $cts_balance_sizes $registers $free_mean]
  }
}
puts "cts: resized $trimmed root buffers of gated branches"

# Hang again the registers that a moved gate left on a delay chain, and balance the free tree again, since the gates
# and their wires load the taps
set strays [hang_strays $root_net $register_root $cts_cluster_size $cts_stray_distance $cts_leaf_buffer]
puts "cts: hung $strays free registers at the common depth after the gates were hung"
estimate_parasitics -placement
set resized [balance_tree $root_net $cts_balance_sizes $cts_balance_slew $cts_balance_tolerance]
puts "cts: resized $resized free tree buffers after the gates were hung"

# Measure the mean register arrival
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set value [get_property $pin arrival_max_rise]
  if {[string is double -strict $value] && [llength [get_property $pin clocks]]} {
    lappend register_pins $pin
  }
}

proc report_register_arrivals {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "cts: %d register clock pins, mean arrival %.3f ns, range %.3f to %.3f ns" [llength $arrivals] $mean \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  return $mean
}

set register_mean [report_register_arrivals $register_pins]

# List the tree nets ahead of every clock gate, each with its driver's arrival and place
set taps {}
set pending [list [[$block findBTerm clk_core] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [$output getNet] ne "NULL"} {
      lappend pending [$output getNet]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $loads > $sram_tap_max_loads} {
    continue
  }
  set arrival [get_property [get_pins "[[$driver getInst] getName]/X"] arrival_max_rise]
  lassign [[$driver getInst] getLocation] x y
  lappend taps [list $net $arrival $x $y $loads]
}
puts "cts: [llength $taps] tree nets can take an SRAM clock pin"

# Hang each SRAM on a buffer of its own, placed beside the tap whose arrival, with the buffer's delay and the
# distance counted against it, comes nearest the lead. The buffer drives the wire to the macro, so that the wire
# does not slow the registers on the tap. Only taps on the pin edge's side of the macro count, because a wire round
# the macro would make the SRAM late.
set target [expr {$register_mean - $sram_clock_lead}]
set macros [dict create]
foreach iterm $sram_pins {
  dict lappend macros [[$iterm getInst] getName] $iterm
}
set sram_buffers {}
dict for {name pins} $macros {
  set box [[lindex $pins 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set macro [[lindex $pins 0] getInst]
  set macro_box [$macro getBBox]
  set faces_north [expr {[$macro getOrient] eq "MX"}]
  set best {}
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap net arrival x y loads
    if {$loads >= $cts_cluster_size} {
      continue
    }
    if {($faces_north && $y < [$macro_box yMax]) || (!$faces_north && $y > [$macro_box yMin])} {
      continue
    }
    set distance [expr {[route_distance $x $y $pin_x $pin_y $obstacles] / double($dbu)}]
    set cost [expr {abs($arrival + $sram_buffer_delay - $target) + $distance * $sram_tap_cost_per_um}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $tap
    }
  }
  if {$best eq ""} {
    error "cts: no tree net can take $name"
  }
  lassign $best net arrival x y loads
  set index [lsearch -exact -index 0 $taps $net]
  lset taps $index 4 [expr {$loads + 1}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_buffer] clkbuf_sram_[llength $sram_buffers]]
  set output [odb::dbNet_create $block clknet_sram_[llength $sram_buffers]]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach iterm $pins {
    $iterm connect $output
  }
  lappend sram_buffers [list $buffer $pins]
}
estimate_parasitics -placement

# Size each SRAM buffer to bring its macro's clock nearest the lead
foreach entry $sram_buffers {
  lassign $entry buffer pins
  set names [lmap iterm $pins {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  size_to_target $buffer $cts_balance_sizes $names $target
}

# Balance the free tree once more, since the SRAM buffers load their taps
set resized [balance_tree $root_net $cts_balance_sizes $cts_balance_slew $cts_balance_tolerance]
puts "cts: resized $resized free tree buffers after the SRAMs were hung"
set register_mean [report_register_arrivals $register_pins]

# Report the lead of every SRAM clock pin
foreach iterm $sram_pins {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set arrival [get_property [get_pins $name] arrival_max_rise]
  puts [format "cts: %-60s on %-28s arrival %.3f ns, lead %.3f ns" $name [[$iterm getNet] getName] $arrival \
    [expr {$register_mean - $arrival}]]
}

# Read the constraints again, so that the port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
puts "cts: after the tree"
report_worst_slack -max
report_worst_slack -min
report_tns -max

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

# Legalize, keeping new cells in the fence they stand in
puts "cts: [join_fences $pin_edge] new cells joined the fence they stand in"
global_connect
detailed_placement -max_displacement {800 400}
check_placement -verbose
check_constrained {}
estimate_parasitics -placement
puts "cts: after repair and legalization"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_stage
