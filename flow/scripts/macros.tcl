# Macros by role

# Map each role of the settings to its one macro, stopping on a role that matches none or several
proc find_macros {block roles} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set found {}
  dict for {role entry} $roles {
    lassign $entry pattern master_name
    set matches {}
    foreach inst $macros {
      if {[[$inst getMaster] getName] eq $master_name && [regexp -- $pattern [$inst getName]]} {
        lappend matches $inst
      }
    }
    if {[llength $matches] != 1} {
      error "macros: $role ($pattern of $master_name) matches [llength $matches] macros"
    }
    dict set found $role [lindex $matches 0]
  }
  if {[dict size $found] != [llength $macros]} {
    error "macros: [llength $macros] macros, but the settings name [dict size $found]"
  }
  return $found
}

# Size of a macro's master in um
proc macro_size {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
