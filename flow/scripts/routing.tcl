# Global routing with an overflow check

# Route every net globally and read the overflow from the router's own summary, which a run that failed lacks
proc route_globally {iterations report} {
  file delete -force $report
  set result [with_output_to_variable text \
    "global_route -congestion_iterations $iterations -allow_congestion -congestion_report_file $report -verbose"]
  puts -nonewline $text
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $text -> overflow]} {
    error "route: no congestion summary in the global router's output ($result)"
  }
  puts "route: global routing overflow $overflow"
  return $overflow
}

proc stop_on_overflow {overflow allowed report} {
  if {$overflow > $allowed} {
    write_db $::env(STAGE_OUTPUT).failed
    error "route: global routing overflows by $overflow, see $report"
  }
}

# End an incremental global route and say whether it left congestion. The router then reports only a warning
# (GRT-0115) and no congestion summary, and detailed routing refuses the guides (DRT-0352).
proc end_incremental_route {} {
  set result [with_output_to_variable text "global_route -end_incremental -allow_congestion"]
  puts -nonewline $text
  if {$result ne ""} {
    error "route: the incremental global route stopped: $result"
  }
  set congested [regexp {GRT-0115} $text]
  puts "route: incremental global route [expr {$congested ? {left congestion} : {ended without congestion}}]"
  return $congested
}

# Report the latest clock arrival at every register clock pin, their spread, and each SRAM clock pin's lead on the
# registers' mean, on the parasitics estimated last
proc report_clock_arrivals {label} {
  set macros [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set macros [string map {\\ {}} [$inst getName]] 1
    }
  }
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[dict exists $macros [get_full_name [get_cells -of_objects $pin]]]} {
      continue
    }
    set value [get_property $pin arrival_max_rise]
    if {[string is double -strict $value] && [llength [get_property $pin clocks]]} {
      lappend arrivals $value
    }
  }
  if {[llength $arrivals] == 0} {
    error "route: no register clock pin has a clock arrival"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  puts [format "route: %s: %d register clock pins, arrival min %.3f mean %.3f max %.3f ns, skew %.3f ns" $label \
    [llength $arrivals] $low $mean $high [expr {$high - $low}]]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK} || [$iterm getNet] eq "NULL"} {
        continue
      }
      set name [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
      set value [get_property [get_pins $name] arrival_max_rise]
      puts [format "route: %s: %-60s lead %.3f ns" $label $name [expr {$mean - $value}]]
    }
  }
}
