# Routing congestion map

# Dump the global router's congestion heatmap, all layers and both directions, to a CSV of grid cells in um
# (x0,y0,x1,y1,value in percent), and the die and macro outlines to a second CSV beside it. The heatmaps
# are filled only when OpenROAD runs with -gui (QT_QPA_PLATFORM=offscreen serves), and the Routing map
# reads the router's own grid, so call this in the session that ran global_route.
proc dump_congestion {path} {
  if {![gui::enabled]} {
    error "congestion: the heatmap needs openroad -gui"
  }
  if {![grt::have_routes]} {
    error "congestion: no global routes in this session"
  }

  # Dump the heatmap
  gui::set_heatmap Routing Layer All
  gui::set_heatmap Routing Direction All
  gui::set_heatmap Routing Type Congestion
  gui::set_heatmap Routing rebuild
  file delete -force $path
  gui::dump_heatmap Routing $path
  if {![file exists $path] || [file size $path] == 0} {
    error "congestion: the Routing heatmap wrote nothing to $path"
  }

  # Write the die and macro outlines
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set outline_path "[file rootname $path]_outline.csv"
  set channel [open $outline_path w]
  puts $channel "kind,name,x0,y0,x1,y1"
  set die [$block getDieArea]
  puts $channel [format "die,%s,%.3f,%.3f,%.3f,%.3f" [$block getName] \
    [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    puts $channel [format "macro,%s,%.3f,%.3f,%.3f,%.3f" [$inst getName] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  close $channel
  puts "congestion: routing heatmap in $path, outlines in $outline_path"
}
