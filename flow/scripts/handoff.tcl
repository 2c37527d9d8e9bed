# Hand-off views, one step a session

set step $::env(HANDOFF_STEP)
set views $::env(HANDOFF_VIEWS)
set work $::env(HANDOFF_WORK)
set steps {
  slow {corner slow mode func extraction slow_1p08V_125C}
  fast {corner fast mode func extraction fast_1p32V_m40C}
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

# Read an SDC or a SPEF and stop on any warning. The body is a string because with_output_to_variable runs it in its own scope
# and returns any error as its result. It ends in an empty list, since read_spef returns 1 when it succeeds.
proc read_clean {command path} {
  set result [with_output_to_variable messages "$command $path\nlist"]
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
  read_clean read_spef $spef
  set ::clock_tree_built 1
  read_clean read_sdc constraints/havre_esp_$mode.sdc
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
set estimate [expr {[info exists ::env(HANDOFF_UNROUTED)] && $::env(HANDOFF_UNROUTED) eq "1"}]
if {[llength $unrouted] && !$estimate} {
  puts "handoff: unrouted nets include [join [lrange $unrouted 0 9] {, }]"
  error "handoff: the database is not fully routed"
}

# Take this corner's parasitics from the sign-off run, which extracts each corner with its own RC scaling
set spef $views/havre_esp_$corner.spef
file mkdir $views
if {![llength $unrouted]} {
  set folder [expr {[info exists ::env(HANDOFF_SPEF_DIR)] ? $::env(HANDOFF_SPEF_DIR) : ""}]
  if {$folder eq ""} {
    error "handoff: set HANDOFF_SPEF_DIR to the parasitics folder of the sign-off run on this database"
  }
  set extracted $folder/[dict get $steps $step extraction].spef
  if {![file exists $extracted] || [file size $extracted] == 0} {
    error "handoff: the sign-off run left no $corner parasitics $extracted"
  }
  puts "handoff: copying $extracted to $spef"
  file copy -force $extracted $spef
  read_clean read_spef $spef
}

# Estimate parasitics from placement in an early run, because there is nothing to extract
if {[llength $unrouted]} {
  puts "handoff: WARNING [llength $unrouted] nets have no wires, so the SPEF and the model rest on placement estimates"
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $spef
  if {![file exists $spef]} {
    error "handoff: no parasitics written to $spef"
  }

  # Time the model on the written SPEF, which the read-in check reads for flat timing
  read_clean read_spef $spef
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
read_clean read_sdc $model_sdc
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
if {!$outputs || !$checks} {
  error "handoff: the $corner model has no timing arcs"
}

# Split the model into lines and timing groups, and note each pin's capacitance
set items {}
set pin ""
set pin_caps {}
set inside 0
foreach line [split [string trimright $model] "\n"] {
  if {!$inside} {
    if {[regexp {^\s*(pin|bus)\("([^"]+)"\)} $line -> kind name]} {
      set pin [expr {$kind eq "pin" ? $name : ""}]
    }
    if {$pin ne "" && [regexp {^\s*capacitance : ([-+.0-9eE]+);} $line -> capacitance]} {
      dict set pin_caps $pin $capacitance
    }
    if {[regexp {^(\s*)timing\(\) \{$} $line -> indent]} {
      set inside 1
      set group [list $line]
    } else {
      lappend items [list line $line]
    }
    continue
  }
  lappend group $line
  if {$line eq "$indent\}"} {
    lappend items [list group $pin $group]
    set inside 0
  }
}
if {$inside} {
  error "handoff: the $corner model ends inside a timing group of $pin"
}

# Read each group's related pin, type and tables
proc group_tables {lines} {
  set related ""
  set type ""
  set tables {}
  foreach line $lines {
    if {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\((?:scalar|\w+)\) \{} $line -> table]} {
    } elseif {[regexp {^\s*index_1\("([^"]*)"\);} $line -> numbers]} {
      dict set tables $table index [lmap value [split $numbers ,] {string trim $value}]
    } elseif {[regexp {^\s*values\("([^"]*)"\);} $line -> numbers]} {
      dict set tables $table values [lmap value [split $numbers ,] {string trim $value}]
    }
  }
  return [list $related $type $tables]
}

# Sort the groups into input checks and delay arcs
set check_arcs {}
set clock_arcs {}
set input_arcs {}
set loads {}
foreach item $items {
  if {[lindex $item 0] ne "group"} {
    continue
  }
  set pin [lindex $item 1]
  lassign [group_tables [lindex $item 2]] related type tables
  switch $type {
    setup_rising - hold_rising {
      lappend check_arcs [list $pin $related $type]
    }
    rising_edge - combinational {
      foreach table {cell_rise cell_fall} {
        if {![dict exists $tables $table index] || ![dict exists $tables $table values]} {
          error "handoff: the $type arc of $pin in the $corner model has no indexed $table table"
        }
      }
      if {$type eq "rising_edge"} {
        lappend clock_arcs [list $pin $related $type]
      } else {
        lappend input_arcs [list $pin $related $type]
      }
      lappend loads {*}[dict get $tables cell_rise index] {*}[dict get $tables cell_fall index]
    }
    min_clock_tree_path - max_clock_tree_path {
    }
    default {
      error "handoff: the $corner model has a $type arc at $pin, which this script does not derate"
    }
  }
}
set loads [lsort -real -unique $loads]
puts "handoff: [llength $check_arcs] input checks, [llength $clock_arcs] clock-to-output and [llength $input_arcs] input-to-output arcs, [llength $loads] table loads"

# Find the port of each name
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  dict set ports [get_full_name $port] $port
}

# Time one arc in ns for a rise or fall: setup and hold from an ideal input edge at 0 against the capture clock's
# latency at every check but the output ports, as write_timing_model counts them, and otherwise the latest or
# earliest arrival at the output
proc arc_figure {arc rf delay} {
  global ports
  lassign $arc pin related type
  set port [dict get $ports $pin]
  switch $type {
    setup_rising - hold_rising {
      set delay [expr {$type eq "setup_rising" ? "max" : "min"}]
      set figure ""
      foreach end [find_timing_paths -${rf}_from $port -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
        if {[$end is_output_delay]} {
          continue
        }
        set data [sta::time_sta_ui [$end data_arrival_time]]
        set clock [sta::time_sta_ui [$end target_clk_delay]]
        set margin [sta::time_sta_ui [$end margin]]
        set value [expr {$delay eq "max" ? $data - $clock + $margin : $clock - $data + $margin}]
        if {$figure eq "" || $value > $figure} {
          set figure $value
        }
      }
      return $figure
    }
    rising_edge {
      set ends [find_timing_paths -${rf}_to $port -path_delay $delay]
    }
    combinational {
      set ends [find_timing_paths -from [dict get $ports $related] -${rf}_to $port -path_delay $delay]
    }
  }
  if {![llength $ends]} {
    return ""
  }
  return [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
}

# Add the figures of some arcs at one load to a dictionary keyed by arc, edge and load
proc time_arcs {figures arcs delay load} {
  foreach arc $arcs {
    foreach rf {rise fall} {
      dict set figures [list $arc $rf $load] [arc_figure $arc $rf $delay]
    }
  }
  return $figures
}

# Look up one figure, and stop if the timer found no path for it
proc figure {figures arc rf load} {
  set key [list $arc $rf $load]
  if {![dict exists $figures $key] || [dict get $figures $key] eq ""} {
    error "handoff: no path for the [lindex $arc 2] arc of [lindex $arc 0] from [lindex $arc 1], $rf, at load $load"
  }
  return [dict get $figures $key]
}

# Time the outputs from the registers, with no input delay so that no input reaches them
set clock_ports [get_full_name [get_property [get_clocks clk_core] sources]]
set input_ports {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend input_ports $port
  }
}
set output_ports [all_outputs]
set_output_delay 0.0 -clock clk_core $output_ports
set derated [time_arcs {} $clock_arcs max model]

# Time the input checks and the input-to-output arcs from ideal input edges
set_input_delay 0.0 -clock clk_core $input_ports
set derated [time_arcs $derated [concat $check_arcs $input_arcs] max model]
unset_input_delay -clock clk_core $input_ports

# Time the earliest arrivals at each load of the tables. A table's load includes the capacitance that the model gives
# the output pin, so the port gets the rest, and never less than nothing. Read the SPEF again after each set_load,
# because the timer keeps the parasitics that it reduced for the old load and times the new one wrongly until then.
set early {}
foreach load $loads {
  foreach port $output_ports {
    set name [get_full_name $port]
    if {![dict exists $pin_caps $name]} {
      error "handoff: the $corner model gives no capacitance for $name"
    }
    set_load [expr {max($load - [dict get $pin_caps $name], 0.0)}] $port
  }
  read_clean read_spef $spef
  set early [time_arcs $early $clock_arcs min $load]
  set_input_delay 0.0 -clock clk_core $input_ports
  set early [time_arcs $early $input_arcs min $load]
  unset_input_delay -clock clk_core $input_ports
}
puts "handoff: earliest arrivals timed at [llength $loads] loads"
set_load 0.0 $output_ports
read_clean read_spef $spef

# Time the model's own figures again without the derates
unset_timing_derate
set plain [time_arcs {} $clock_arcs max model]
set_input_delay 0.0 -clock clk_core $input_ports
set plain [time_arcs $plain [concat $check_arcs $input_arcs] max model]

# Give an early table's values at its loads. A load below the pin's own capacitance was timed with nothing at the
# port, so its value is extended along the line from there to the first load above it.
proc early_table {arc rf index capacitance} {
  global early
  set first ""
  foreach load $index {
    if {$load > $capacitance} {
      set first $load
      break
    }
  }
  if {$first eq ""} {
    error "handoff: every load of the [lindex $arc 0] tables lies below its pin capacitance"
  }
  set values {}
  foreach load $index {
    set value [figure $early $arc $rf $load]
    if {$load < $capacitance} {
      set slope [expr {([figure $early $arc $rf $first] - $value) / ($first - $capacitance)}]
      set value [expr {$value + $slope * ($load - $capacitance)}]
    }
    lappend values $value
  }
  return $values
}

# Replace the values of the named tables in one group's lines
proc rewrite_group {lines replacements} {
  set table ""
  set kept {}
  foreach line $lines {
    regexp {^\s*(\w+)\((?:scalar|\w+)\) \{} $line -> table
    if {[dict exists $replacements $table] && [regexp {^(\s*values\(")[^"]*("\);)$} $line -> head tail]} {
      set line $head[join [lmap value [dict get $replacements $table] {format %.5f $value}] ,]$tail
    }
    lappend kept $line
  }
  return $kept
}

# Put the derates into the model, since write_timing_model leaves out every set_timing_derate. Setup and hold take
# the derated figures. A late table is scaled by its derated over its plain arrival, because a derate scales every
# delay on the path and leaves the slews alone.
# Give each delay arc an early twin timed on the earliest path at every table load. OpenSTA reads no min_delay_flag
# and merges two timing groups that differ in nothing else, keeping the first one's tables for both, so the twin
# also carries a mode of its own. The timer then takes the later of the two arcs for max paths and the earlier for min.
set kept {}
set constraints 0
set delay_tables 0
set twins 0
foreach item $items {
  if {[lindex $item 0] eq "line"} {
    set line [lindex $item 1]

    # Close the area line, which write_timing_model leaves without its semicolon
    if {[regexp {^(\s*area : [-+.0-9eE]+)\s*$} $line -> area]} {
      set line "$area;"
    }
    lappend kept $line

    # Define the mode that the early arcs carry
    if {[regexp {^(\s*)is_macro_cell : true;$} $line -> indent]} {
      lappend kept "${indent}mode_definition(delay) \{" "$indent  mode_value(early) \{" "$indent  \}" \
        "$indent  mode_value(late) \{" "$indent  \}" "$indent\}"
    }
    continue
  }
  lassign $item kind pin lines
  lassign [group_tables $lines] related type tables
  set arc [list $pin $related $type]
  if {$type in {setup_rising hold_rising}} {
    set replacements {}
    foreach table {rise_constraint fall_constraint} {
      if {![dict exists $tables $table]} {
        continue
      }
      set rf [string range $table 0 3]
      set written [dict get $tables $table values]
      set value [figure $plain $arc $rf model]
      if {[llength $written] != 1 || abs($written - $value) > 0.0005} {
        error "handoff: $pin $type $rf is $value ns without derates, and the model wrote $written"
      }
      dict set replacements $table [list [figure $derated $arc $rf model]]
      incr constraints
    }
    lappend kept {*}[rewrite_group $lines $replacements]
    continue
  }
  if {$type ni {rising_edge combinational}} {
    lappend kept {*}$lines
    continue
  }
  set late {}
  set earliest {}
  foreach table {cell_rise cell_fall} {
    set rf [string range $table 5 end]
    set scale [expr {[figure $derated $arc $rf model] / [figure $plain $arc $rf model]}]
    set index [dict get $tables $table index]
    set late_values [lmap value [dict get $tables $table values] {expr {$value * $scale}}]
    set early_values [early_table $arc $rf $index [dict get $pin_caps $pin]]
    foreach load $index late_value $late_values early_value $early_values {
      if {$early_value > $late_value + 0.0005} {
        error "handoff: the early $rf arc of $pin from $related is later than the late one at $load pF"
      }
    }
    dict set late $table $late_values
    dict set earliest $table $early_values
    incr delay_tables
  }
  lappend kept {*}[rewrite_group $lines $late]
  foreach line [rewrite_group $lines $earliest] {
    lappend kept $line
    if {[regexp {^(\s*)timing_type : } $line -> indent]} {
      lappend kept "${indent}min_delay_flag : true;" "${indent}mode(delay, early);"
    }
  }
  incr twins
}

# Check that every table was rewritten
set expected_constraints [regexp -all {(?:rise|fall)_constraint\(} $model]
set expected_tables [regexp -all {cell_(?:rise|fall)\(template_} $model]
if {$constraints != $expected_constraints || $delay_tables != $expected_tables || $twins != [llength $clock_arcs] + [llength $input_arcs]} {
  error "handoff: rewrote $constraints of $expected_constraints constraints and $delay_tables of $expected_tables delay tables in the $corner model"
}
if {![regexp {is_macro_cell : true;} $model]} {
  error "handoff: the $corner model has no is_macro_cell line for the mode definition"
}

# Write the model
set output [open $views/havre_esp_$corner.lib w]
puts $output [join $kept "\n"]
close $output
puts "handoff: $constraints setup and hold values and $delay_tables late tables now carry the derates, with $twins early arcs"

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
