# Hand-off read-in, one step a session

set step $::env(CHECK_STEP)
set views $::env(CHECK_VIEWS)
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : ""}]
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : ""}]
puts "handoff_check: step $step $corner $mode"

# Find a view, and stop if it is missing
proc view {name} {
  set path $::views/$name
  if {![file exists $path] || [file size $path] == 0} {
    error "handoff_check: missing or empty view $path"
  }
  return $path
}

# Read the kit's and the SRAMs' Liberty for one corner
proc read_kit_liberty {corner} {
  set lists {slow SLOW_LIB_FILES fast FAST_LIB_FILES}
  if {![dict exists $lists $corner]} {
    error "handoff_check: unknown corner $corner"
  }
  foreach lib $::env([dict get $lists $corner]) {
    read_liberty $lib
  }
}

# Read the kit's LEF and the SRAMs' LEF, which OpenROAD needs before a netlist
proc read_kit_lef {} {
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}

# Stream ports, by the group in which they are compared
proc stream_ports {} {
  return [list \
    s_axis_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}] \
    m_axis_tready [get_ports m_axis_tready] \
    s_axis_tready [get_ports s_axis_tready] \
    m_axis_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]]
}

# Constrain the stream ports against the clock port, with ideal input edges and the specification's loads.
# The flat netlist and the model get the same constraints, so that their slacks compare directly.
proc compare_constraints {} {
  create_clock -name clk_core -period 7.27 [get_ports clk_core]
  set_propagated_clock [get_clocks clk_core]
  set ports [stream_ports]
  foreach group {s_axis_in m_axis_tready} {
    set_input_delay 0.0 -clock clk_core [dict get $ports $group]
  }
  foreach group {s_axis_tready m_axis_out} {
    set_output_delay 0.0 -clock clk_core [dict get $ports $group]
  }
  set_input_transition 0.0 [dict get $ports s_axis_in]
  set_input_transition 0.0 [dict get $ports m_axis_tready]
  set_load 0.010 [dict get $ports s_axis_tready]
  set_load 0.030 [dict get $ports m_axis_out]
}

# Print each stream port's figures in ns: setup and hold at an input, latest and earliest output at an output
proc print_figures {source} {
  set period 7.27
  dict for {group ports} [stream_ports] {
    foreach port $ports {
      set name [get_full_name $port]
      set late [get_property $port slack_max]
      set early [get_property $port slack_min]
      if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e20 || abs($early) > 1e20} {
        error "handoff_check: $source has no timed path through $name"
      }
      if {$group in {s_axis_in m_axis_tready}} {
        puts [format "handoff_check: figure %s %s %s setup %.4f" $source $group $name [expr {$period - $late}]]
        puts [format "handoff_check: figure %s %s %s hold %.4f" $source $group $name [expr {-$early}]]
      } else {
        puts [format "handoff_check: figure %s %s %s late %.4f" $source $group $name [expr {$period - $late}]]
        puts [format "handoff_check: figure %s %s %s early %.4f" $source $group $name $early]
      }
    }
  }

  # Print the latest and earliest arrival from rst_n at each output that it reaches without a register
  set_input_delay 0.0 -clock clk_core [get_ports rst_n]
  foreach port [all_outputs] {
    foreach delay {max min} kind {late early} {
      set ends [find_timing_paths -from [get_ports rst_n] -to $port -path_delay $delay]
      if {[llength $ends]} {
        puts [format "handoff_check: figure %s reset %s %s %.4f" $source [get_full_name $port] $kind \
          [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]]
      }
    }
  }
}

# Read the kit's technology LEF and the block's abstract
if {$step eq "lef"} {
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
  read_lef [view havre_esp.lef]
  set master [[ord::get_db] findMaster havre_esp]
  if {$master eq "NULL"} {
    error "handoff_check: the LEF has no macro havre_esp"
  }
  puts "handoff_check: macro havre_esp [$master getType], [llength [$master getMTerms]] pins"
}

# Read the block's model alone
if {$step eq "liberty"} {
  read_liberty [view havre_esp_$corner.lib]
  set cell [get_lib_cells havre_esp_$corner/havre_esp]
  puts "handoff_check: model cell [get_full_name $cell], [llength [get_lib_pins havre_esp_$corner/havre_esp/*]] pins"
}

# Link the netlist, read one mode's SDC and one corner's SPEF
if {$step eq "netlist"} {
  read_kit_lef
  read_kit_liberty $corner
  read_verilog [view havre_esp.v]
  link_design havre_esp
  puts "handoff_check: linked [llength [get_cells *]] instances"
  read_sdc [view havre_esp_$mode.sdc]
  puts "handoff_check: [llength [all_clocks]] clock [get_full_name [all_clocks]]"
  read_spef [view havre_esp_$corner.spef]

  # Count unannotated drivers that have a load, since a floating output (a clock tree dummy load, an unused SRAM output) has no wire
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "handoff_check: no annotation summary"
  }
  set loaded {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "handoff_check: unannotated driver $name not found"
    }
    set net [$pin net]
    if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend loaded $name
    }
  }
  puts "handoff_check: annotation $unannotated unannotated drivers, [llength $loaded] of them with a load, $partial partially annotated"
  foreach name [lrange $loaded 0 9] {
    puts "handoff_check: unannotated driver with a load $name"
  }
  report_checks -path_delay max -format end
  report_checks -path_delay min -format end
}

# Time the stream ports flat, on the routed netlist and its SPEF, with the block's derates
if {$step eq "flat"} {
  read_kit_lef
  read_kit_liberty $corner
  read_verilog [view havre_esp.v]
  link_design havre_esp
  read_spef [view havre_esp_$corner.spef]
  compare_constraints
  set_case_analysis 0 [get_ports {scan_mode scan_en}]
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  print_figures flat
}

# Time the stream ports on the model, placed alone in a wrapper
if {$step eq "model"} {
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
  read_lef [view havre_esp.lef]
  read_liberty [view havre_esp_$corner.lib]
  read_verilog $::env(CHECK_WRAPPER)
  link_design havre_esp_wrapper
  compare_constraints
  print_figures model
}

if {$step ni {lef liberty netlist flat model}} {
  error "handoff_check: unknown step $step"
}
puts "handoff_check: step $step $corner $mode done"
