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
