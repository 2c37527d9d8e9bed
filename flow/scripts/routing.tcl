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
