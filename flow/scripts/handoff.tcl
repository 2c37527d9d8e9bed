# Hand-off views, one step a session

set step $::env(HANDOFF_STEP)
set views $::env(HANDOFF_VIEWS)
set work $::env(HANDOFF_WORK)
set steps {
  slow {corner slow mode func}
  fast {corner fast mode func}
  func {corner slow mode func}
  shift {corner slow mode shift}
}
if {![dict exists $steps $step]} {
  error "handoff: unknown step $step"
}
set corner [dict get $steps $step corner]
set mode [dict get $steps $step mode]
puts "handoff: $step step, $corner corner, $mode mode, from $::env(HANDOFF_DB)"

# Read this corner only, since a second corner would give every view the slow arcs
set library_lists {slow SLOW_LIB_FILES fast FAST_LIB_FILES}
foreach lib $::env([dict get $library_lists $corner]) {
  read_liberty $lib
}

# Read the final database
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

# Read an SDC and stop on any warning. The body is a string because with_output_to_variable runs it in its own scope and returns any error as its result.
proc read_clean_sdc {path} {
  set result [with_output_to_variable messages "read_sdc $path"]
  puts -nonewline $messages
  if {$result ne "" || [regexp {WARNING|ERROR} $messages]} {
    error "handoff: $path does not read cleanly: $result"
  }
}

# Write one mode's constraints as the tool read them, flat and with the parasitics of the slow step in place
if {$step in {func shift}} {
  set spef $views/havre_esp_slow.spef
  if {![file exists $spef]} {
    error "handoff: no $spef, which the slow step writes"
  }
  read_spef $spef
  set ::clock_tree_built 1
  read_clean_sdc constraints/havre_esp_$mode.sdc
  set sdc $views/havre_esp_$mode.sdc
  puts "handoff: writing $sdc"
  write_sdc -no_timestamp $sdc

  # Check that the written file stands alone
  set input [open $sdc]
  set text [read $input]
  close $input
  foreach {pattern meaning} {{(?n)^\s*source\M} "sources a file" {(?n)(^|[\s\{"])/[A-Za-z]} "names an absolute path"} {
    if {[regexp $pattern $text]} {
      error "handoff: $sdc $meaning"
    }
  }
  exit
}

# Copy an SDC and the SDC files it sources, without port drivers, loads and delays
proc strip_port_timing {path folder} {
  global dropped
  set input [open $path]
  set lines [split [read -nonewline $input] "\n"]
  close $input
  set kept {}
  foreach line $lines {
    if {[regexp {^\s*(set_driving_cell|set_load|set_input_delay|set_output_delay)\M} $line -> command]} {
      if {[string index $line end] eq "\\"} {
        error "handoff: $path continues a $command line, which this copy can't follow"
      }
      lappend dropped $line
      continue
    }
    if {[regexp {^(\s*source\s+)(\S+\.sdc)\s*$} $line -> command sourced]} {
      set line "$command[strip_port_timing $sourced $folder]"
    }
    lappend kept $line
  }
  set copy $folder/[file tail $path]
  set output [open $copy w]
  puts $output [join $kept "\n"]
  close $output
  return $copy
}

# Find signal nets without wires
set unrouted {}
set routable 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr routable
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "handoff: [llength $unrouted] of $routable signal nets have no wires"

# Stop on an unrouted database unless early views are asked for
set early [expr {[info exists ::env(HANDOFF_UNROUTED)] && $::env(HANDOFF_UNROUTED) eq "1"}]
if {[llength $unrouted] && !$early} {
  puts "handoff: unrouted nets include [join [lrange $unrouted 0 9] {, }]"
  error "handoff: the database is not fully routed"
}

# Extract parasitics from the routed wires
set spef $views/havre_esp_$corner.spef
file mkdir $views
if {![llength $unrouted]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  puts "handoff: writing $spef"
  write_spef $spef
  read_spef $spef
}

# Estimate parasitics from placement in an early run, because there is nothing to extract
if {[llength $unrouted]} {
  puts "handoff: WARNING [llength $unrouted] nets have no wires, so the SPEF and the model rest on placement estimates"
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $spef
}
if {![file exists $spef]} {
  error "handoff: no parasitics written to $spef"
}

# Leave the input drivers out of the model, because write_timing_model adds the driver's delay to every arc.
# Leave the output loads out, because it times the output with the load but subtracts the driver's delay without it,
# so that every clock-to-output table counted the load twice (130 ps at slow for 30 fF).
# Leave the port delays out too. write_timing_model sets them aside, and the derated figures below need ideal ones.
file mkdir $work
set dropped {}
set model_sdc [strip_port_timing constraints/havre_esp_func.sdc $work]
puts "handoff: [llength $dropped] port driver, load and delay lines left out of $model_sdc"
set ::clock_tree_built 1
read_clean_sdc $model_sdc
set_propagated_clock [all_clocks]

# Write the timing model
puts "handoff: writing $views/havre_esp_$corner.lib"
write_timing_model -library_name havre_esp_$corner -cell_name havre_esp $views/havre_esp_$corner.lib

# Count the model's arcs, since a model read without its clock has none
set input [open $views/havre_esp_$corner.lib]
set model [read $input]
close $input
set outputs [regexp -all {timing_type : rising_edge;} $model]
set checks [regexp -all {timing_type : setup_rising;} $model]
puts "handoff: $outputs clock-to-output arcs and $checks setup checks in the $corner model"
if {!$outputs || !$checks} {
  error "handoff: the $corner model has no timing arcs"
}

# Find each port's model figures in ns, the way write_timing_model does: setup and hold from an ideal input edge
# at 0 against the capture clock's latency, and the latest arrival at an output
proc port_figures {inputs outputs} {
  set figures {}
  foreach port $inputs {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      foreach {delay type} {max setup_rising min hold_rising} {
        set ends [find_timing_paths -${rf}_from $port -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
        foreach end $ends {
          if {[$end target_clk] eq "NULL"} {
            continue
          }
          set data [sta::time_sta_ui [$end data_arrival_time]]
          set clock [sta::time_sta_ui [$end target_clk_delay]]
          set margin [sta::time_sta_ui [$end margin]]
          set value [expr {$delay eq "max" ? $data - $clock + $margin : $clock - $data + $margin}]
          if {![dict exists $figures $name $type $rf] || $value > [dict get $figures $name $type $rf]} {
            dict set figures $name $type $rf $value
          }
        }
      }
    }
  }
  foreach port $outputs {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      set ends [find_timing_paths -${rf}_to $port -path_delay max]
      if {[llength $ends]} {
        dict set figures $name rising_edge $rf [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
      }
    }
  }
  return $figures
}

# Time the ports from ideal edges, with and without the derates
set clock_ports [get_full_name [get_property [get_clocks clk_core] sources]]
set input_ports {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend input_ports $port
  }
}
set output_ports [all_outputs]
set_input_delay 0.0 -clock clk_core $input_ports
set_output_delay 0.0 -clock clk_core $output_ports
set derated [port_figures $input_ports $output_ports]
unset_timing_derate
set plain [port_figures $input_ports $output_ports]

# Put the derates into the model, since write_timing_model leaves out every set_timing_derate.
# Setup and hold take the derated figures. An output's tables are scaled by its derated over its plain arrival,
# because a derate scales every delay on the path and leaves the slews alone.
set input [open $views/havre_esp_$corner.lib]
set lines [split [read -nonewline $input] "\n"]
close $input
set pin ""
set type ""
set table ""
set changed 0
set kept {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(\w+)\((?:scalar|\w+)\) \{} $line -> table]} {
  } elseif {[regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head numbers tail]} {
    regexp {rise|fall} $table rf
    if {$type in {setup_rising hold_rising} && $table in {rise_constraint fall_constraint}} {
      if {![dict exists $plain $pin $type $rf] || ![dict exists $derated $pin $type $rf]} {
        error "handoff: no derated $type figure for a $rf at $pin"
      }
      set written [string trim $numbers]
      if {abs($written - [dict get $plain $pin $type $rf]) > 0.0005} {
        error "handoff: $pin $type $rf is [dict get $plain $pin $type $rf] ns without derates, and the model wrote $written"
      }
      set line $head[format %.5f [dict get $derated $pin $type $rf]]$tail
      incr changed
    } elseif {$type eq "rising_edge" && $table in {cell_rise cell_fall}} {
      if {![dict exists $plain $pin $type $rf] || ![dict exists $derated $pin $type $rf]} {
        error "handoff: no derated arrival for a $rf at $pin"
      }
      set scale [expr {[dict get $derated $pin $type $rf] / [dict get $plain $pin $type $rf]}]
      set values {}
      foreach value [split $numbers ,] {
        lappend values [format %.5f [expr {[string trim $value] * $scale}]]
      }
      set line $head[join $values ,]$tail
      incr changed
    }
  }
  lappend kept $line
}
set output [open $views/havre_esp_$corner.lib w]
puts $output [join $kept "\n"]
close $output
puts "handoff: $changed tables of the $corner model now carry the derates"
set tables [expr {[regexp -all {(?:rise|fall)_constraint\(} $model] + [regexp -all {cell_(?:rise|fall)\(template_} $model]}]
if {$changed != $tables} {
  error "handoff: derated $changed tables of the $tables in the $corner model"
}

if {$corner ne "slow"} {
  exit
}

# Write the netlist with the antenna diodes, which the SPEF and the GDS contain, and without the fill
puts "handoff: writing $views/havre_esp.v"
write_verilog -remove_cells {sg13g2_fill_*} $views/havre_esp.v

# Write the abstract
puts "handoff: writing $views/havre_esp.lef"
write_abstract_lef -bloat_occupied_layers $views/havre_esp.lef

# Collect every signal pin with its side, layer and centre
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set side_order {south east north west}
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    error "handoff: port [$bterm getName] has no pin"
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set gaps [list \
        south [expr {[$box yMin] - [$die yMin]}] \
        east [expr {[$die xMax] - [$box xMax]}] \
        north [expr {[$die yMax] - [$box yMax]}] \
        west [expr {[$box xMin] - [$die xMin]}]]
      set side south
      dict for {name gap} $gaps {
        if {$gap < [dict get $gaps $side]} {
          set side $name
        }
      }
      set position [expr {$side in {south north} ? $x : $y}]
      lappend rows [list [lsearch $side_order $side] $position [$bterm getName] [string tolower [$bterm getIoType]] \
        $side [[$box getTechLayer] getName] $x $y]
    }
  }
}

# Write the pin order, by side and then along the side
set pin_file $views/havre_esp_pins.txt
set output [open $pin_file w]
puts $output [format "%-18s %-9s %-6s %-7s %10s %10s" port direction side layer x_um y_um]
foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
  puts $output [format "%-18s %-9s %-6s %-7s %10.3f %10.3f" {*}[lrange $row 2 end]]
}
close $output
puts "handoff: [llength $rows] pins in $pin_file"
