# Macro legality

# Stop unless every macro is fixed, R0 or MX, on the manufacturing grid, inside the core and at least macro_space
# from the others
set macro_block [ord::get_db_block]
set macro_core [$macro_block getCoreArea]
set macro_dbu [$macro_block getDbUnitsPerMicron]
set macro_grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macro_problems {}
set placed {}
foreach inst [$macro_block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend macro_problems "$name is [$inst getPlacementStatus], not fixed"
  }
  foreach {side value} [list xMin [$box xMin] yMin [$box yMin] xMax [$box xMax] yMax [$box yMax]] {
    if {$value % $macro_grid} {
      lappend macro_problems "$name $side is off the manufacturing grid"
    }
  }
  if {[$box xMin] < [$macro_core xMin] || [$box yMin] < [$macro_core yMin] \
      || [$box xMax] > [$macro_core xMax] || [$box yMax] > [$macro_core yMax]} {
    lappend macro_problems "$name leaves the core"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend macro_problems "$name is [$inst getOrient], not R0 or MX"
  }
  set space [expr {round($macro_space * $macro_dbu)}]
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] + $space && [$other_box xMin] < [$box xMax] + $space \
        && [$box yMin] < [$other_box yMax] + $space && [$other_box yMin] < [$box yMax] + $space} {
      lappend macro_problems "$name stands less than $macro_space um from [$other getName]"
    }
  }
  lappend placed $inst
  puts [format "macros: %-48s %s at (%.2f, %.2f) %s" $name [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($macro_dbu)}] [expr {[$box yMin] / double($macro_dbu)}] [$inst getOrient]]
}
puts "macros: [llength $placed] macros, [llength $macro_problems] problems"
if {[llength $macro_problems]} {
  puts [join $macro_problems "\n"]
  error "macros: illegal macro placement"
}
