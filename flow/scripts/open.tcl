# Stage setup

# Threads: the Makefile's THREADS, pinned, since a run repeats exactly only at the same count
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Read both corners
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

# Read the previous stage
puts "stage: reading $::env(STAGE_INPUT)"
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Read the constraints, stopping on any name that matches nothing. The body is a string because
# with_output_to_variable runs it in a scope of its own and returns a Tcl error as its result.
proc read_constraints {} {
  set sdc_result [with_output_to_variable sdc_messages "read_sdc $::env(FLOW_SDC)"]
  puts -nonewline $sdc_messages
  if {$sdc_result ne "" || [regexp {WARNING|ERROR} $sdc_messages]} {
    error "stage: $::env(FLOW_SDC) does not read cleanly $sdc_result"
  }

  # Free scan_mode, so that repair also sees the reset bypass. Keep scan_en low as the SDC holds it: the scan
  # paths into SCD are timed for hold all the same, and scan_en switches only under the tester's shift timing,
  # so timing it at the functional period made repair chase its 6,700-load net (run r12).
  unset_case_analysis [get_ports scan_mode]
}

# The port budgets are set against the register nearest the mean clock arrival, chosen on the parasitics read
# when the SDC is read. A session that times extracted wires (::constraints_after_extraction) reads the SDC
# after the extraction, as sign-off does: read on the bare netlist, the routed ECO's choice moved by 0.10 ns
# between its sessions, and its third round read m_axis_tready to u_readout/rep_full 0.12 ns worse (run r30).
if {![info exists ::constraints_after_extraction] || !$::constraints_after_extraction} {
  read_constraints
}

# Wire parasitics for the estimates: the platform's figures, then each layer's and cut's fitted to sign-off's
# extraction, at both corners. The platform's read Metal5 at half its capacitance and the cuts at a tenth of their
# resistance, so global routing read run r12's worst path 2.7 ns better than sign-off did.
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/settings/rc.tcl

# Stop on endpoints without a constraint, apart from those named in allowed
proc check_constrained {allowed} {
  with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints
  }
  set missing {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning*" $name] || [string match {\[WARNING*} $name]} {
      continue
    }
    set known 0
    foreach pattern $allowed {
      if {[string match $pattern $name]} {
        set known 1
      }
    }
    if {!$known} {
      lappend missing $name
    }
  }
  puts "stage: [llength $missing] unconstrained endpoints outside ([join $allowed {, }])"
  if {[llength $missing]} {
    puts [join [lrange $missing 0 19] "\n"]
    error "stage: unconstrained endpoints"
  }
}

# Write the stage database
proc write_stage {} {
  puts "stage: writing $::env(STAGE_OUTPUT)"
  write_db $::env(STAGE_OUTPUT)
}

# Count cells by unit, the first level of the instance name, with ties, buffers and cells added since synthesis apart
proc count_cells {path synthesized} {
  array set count {}
  array set area {}
  set units {}
  set kinds {cells logic flops ties buffers added}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock]} {
      continue
    }
    set unit [lindex [split [$inst getName] /] 0]
    if {$unit eq [$inst getName]} {
      set unit "(top)"
    }
    regsub -all {\\?\[[0-9]+\\?\]} $unit {[*]} unit
    if {[string match sg13g2_tie* $master_name]} {
      set kind ties
    } elseif {[dict size $synthesized] && ![dict exists $synthesized [$inst getName]]} {
      set kind added
    } elseif {[string match sg13g2_buf_* $master_name] || [string match sg13g2_dlygate* $master_name]} {
      set kind buffers
    } elseif {[$master isSequential]} {
      set kind flops
    } else {
      set kind logic
    }
    if {$unit ni $units} {
      lappend units $unit
      foreach name $kinds {
        set count($unit,$name) 0
      }
      set area($unit) 0.0
    }
    incr count($unit,$kind)
    incr count($unit,cells)
    set area($unit) [expr {$area($unit) + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  set channel [open $path w]
  puts $channel [format "%-24s %8s %8s %8s %8s %8s %8s %12s" unit {*}$kinds area_um2]
  foreach name $kinds {
    set total($name) 0
  }
  set total_area 0.0
  foreach unit [lsort $units] {
    set row {}
    foreach name $kinds {
      lappend row $count($unit,$name)
      incr total($name) $count($unit,$name)
    }
    set total_area [expr {$total_area + $area($unit)}]
    puts $channel [format "%-24s %8d %8d %8d %8d %8d %8d %12.0f" $unit {*}$row $area($unit)]
  }
  set row {}
  foreach name $kinds {
    lappend row $total($name)
  }
  puts $channel [format "%-24s %8d %8d %8d %8d %8d %8d %12.0f" total {*}$row $total_area]
  close $channel
  puts "stage: cell counts in $path"
  puts [exec cat $path]
}

# Repair slew, capacitance and fanout with scan_en free. The stages hold scan_en low for timing, and repair leaves a
# net that carries a constant alone, which left one buffer driving all 6,721 scan enable pins (runs r13 and r14).
proc repair_design_all {args} {
  unset_case_analysis [get_ports scan_en]
  repair_design {*}$args
  set_case_analysis 0 [get_ports scan_en]
}

# Stop on a signal net with more loads than limit, the clock tree's nets apart
proc check_fanout {limit} {
  set over {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if {$loads > $limit} {
      lappend over "[$net getName] ($loads loads)"
    }
  }
  puts "stage: [llength $over] signal nets over $limit loads"
  if {[llength $over]} {
    error "stage: signal nets over $limit loads: [join [lrange $over 0 9] {, }]"
  }
}
