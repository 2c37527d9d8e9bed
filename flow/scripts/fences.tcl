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
