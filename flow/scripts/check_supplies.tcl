# Supply connections

# Stop unless every SRAM supply pin shape carries a via from the grid
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set via_boxes {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "pdn: no supply net $net_name"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] eq "Metal4"} {
        lappend via_boxes [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set open_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[$inst getOrient] ni {R0 MX}} {
    error "pdn: [$inst getName] is [$inst getOrient], not R0 or MX"
  }
  lassign [$inst getOrigin] origin_x origin_y
  set y_sign [expr {[$inst getOrient] eq "MX" ? -1 : 1}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] has no net"
      incr open_pins
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne "Metal4"} {
          continue
        }
        set pin_x1 [expr {$origin_x + [$geometry xMin]}]
        set pin_x2 [expr {$origin_x + [$geometry xMax]}]
        set pin_y1 [expr {min($origin_y + $y_sign * [$geometry yMin], $origin_y + $y_sign * [$geometry yMax])}]
        set pin_y2 [expr {max($origin_y + $y_sign * [$geometry yMin], $origin_y + $y_sign * [$geometry yMax])}]
        set vias 0
        foreach via $via_boxes {
          lassign $via via_net x1 y1 x2 y2
          if {$via_net eq [$net getName] && $x1 >= $pin_x1 && $x2 <= $pin_x2 && $y1 >= $pin_y1 && $y2 <= $pin_y2} {
            incr vias
          }
        }
        if {$vias == 0} {
          puts [format "pdn: %s/%s has no via at (%.2f, %.2f)" [$inst getName] [[$iterm getMTerm] getName] \
            [expr {$pin_x1 / double($dbu)}] [expr {$pin_y1 / double($dbu)}]]
          incr open_pins
        }
      }
    }
  }
}
puts "pdn: $open_pins SRAM supply pin shapes without a via"
if {$open_pins} {
  error "pdn: unconnected SRAM supply pins"
}

# Check that both nets reach every cell from the block pins
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -error_file $::env(FLOW_REPORTS)/pdn_$net_name.rpt
}

