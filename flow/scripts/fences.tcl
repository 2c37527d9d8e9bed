# Fence membership of new cells

# Put each cell that stands in a bank fence, or in the keep-out beside it, into that fence's group, so that legalization keeps it there
proc join_fences {pin_edge} {
  set block [ord::get_db_block]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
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
  return $joined
}

# Side of the bank island row (south or north) that most of a unit's data-flow neighbours stand on: the cells
# outside the unit that share a signal net of at most max_pins pins with one of its cells, each counted once.
# Larger nets (clock, reset, enables) reach across the die and say nothing of the data flow.
proc neighbour_side {block prefix south_edge north_edge {max_pins 33}} {
  set south 0
  set north 0
  set seen {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] != 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $max_pins} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        set name [$neighbour getName]
        if {[string first $prefix $name] == 0 || [dict exists $seen $name] || [[$neighbour getMaster] isBlock]} {
          continue
        }
        dict set seen $name 1
        set y [lindex [$neighbour getLocation] 1]
        if {$y < $south_edge} {
          incr south
        } elseif {$y >= $north_edge} {
          incr north
        }
      }
    }
  }
  return [list $south $north]
}

# Bring a unit's cells that global placement put on the far side of the island row to its neighbours' side, each
# mirrored about the row so that the group keeps its shape; a second global placement from there spreads them
proc gather_unit {block prefix south_edge north_edge core_box} {
  lassign [neighbour_side $block $prefix $south_edge $north_edge] south north
  set side [expr {$south >= $north ? "south" : "north"}]
  set moved 0
  set total 0
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] != 0} {
      continue
    }
    incr total
    lassign [$inst getLocation] x y
    set height [[$inst getMaster] getHeight]
    if {$side eq "south" && $y >= $north_edge} {
      set new_y [expr {max([$core_box yMin], $south_edge - ($y - $north_edge) - $height)}]
    } elseif {$side eq "north" && $y + $height <= $south_edge} {
      set new_y [expr {min([$core_box yMax] - $height, $north_edge + ($south_edge - $y - $height))}]
    } else {
      continue
    }
    $inst setLocation $x $new_y
    incr moved
  }
  puts [format "place: %s has %d neighbour cells south of the island row and %d north; %d of its %d cells moved %s" \
    $prefix $south $north $moved $total $side]
  return $moved
}

# Move every cell of each bank's datapath that lies outside the band in front of the bank's pins to the band's
# nearest edge, and return how many moved
proc bring_into_bands {block macros fences halo depth} {
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach fence $fences {
    lassign $fence role pattern
    set box [[dict get $macros $role] getBBox]
    set x1 [$box xMin]
    set x2 [$box xMax]
    if {[[dict get $macros $role] getOrient] eq "MX"} {
      set y1 [expr {[$box yMax] + round($halo * $dbu)}]
      set y2 [expr {$y1 + round($depth * $dbu)}]
    } else {
      set y2 [expr {[$box yMin] - round($halo * $dbu)}]
      set y1 [expr {$y2 - round($depth * $dbu)}]
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![regexp -- $pattern [$inst getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      set new_x [expr {min(max($x, $x1), $x2 - [[$inst getMaster] getWidth])}]
      set new_y [expr {min(max($y, $y1), $y2 - [[$inst getMaster] getHeight])}]
      if {$new_x != $x || $new_y != $y} {
        incr moved
        $inst setLocation $new_x $new_y
      }
    }
  }
  puts "place: $moved bank datapath cells brought into their bands"
  return $moved
}

# Give every cell of the bank datapaths a placement status, and return how many there are
proc hold_datapaths {block fences status} {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach fence $fences {
      if {[regexp -- [lindex $fence 1] [$inst getName]]} {
        $inst setPlacementStatus $status
        incr count
        break
      }
    }
  }
  return $count
}
