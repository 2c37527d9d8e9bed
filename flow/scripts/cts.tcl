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

# Build the register tree, with as many levels ahead of each gated branch as ahead of the free registers
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -balance_levels \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Measure the mean register arrival
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set value [get_property $pin arrival_max_rise]
  if {[string is double -strict $value] && [llength [get_property $pin clocks]]} {
    lappend arrivals $value
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "cts: %d register clock pins, mean arrival %.3f ns, range %.3f to %.3f ns" [llength $arrivals] $register_mean \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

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

# Hang each SRAM clock pin on the tap whose arrival, with distance counted against it, comes nearest the lead.
# Only taps on the pin edge's side of the macro count, because a wire round the macro would make the SRAM late.
set target [expr {$register_mean - $sram_clock_lead}]
foreach iterm $sram_pins {
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set macro_box [[$iterm getInst] getBBox]
  set faces_north [expr {[[$iterm getInst] getOrient] eq "MX"}]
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
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set cost [expr {abs($arrival - $target) + $distance * $sram_tap_cost_per_um}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $tap
    }
  }
  if {$best eq ""} {
    error "cts: no tree net can take [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set index [lsearch -exact -index 0 $taps [lindex $best 0]]
  lset taps $index 4 [expr {[lindex $best 4] + 1}]
  $iterm connect [lindex $best 0]
}

# Report the lead of every SRAM clock pin
estimate_parasitics -placement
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
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
puts "cts: after the tree"
report_worst_slack -max
report_worst_slack -min
report_tns -max

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

# Legalize, keeping new cells in the fence they stand in
set pin_edge [expr {round($halo_pin_edge * $dbu)}]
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
