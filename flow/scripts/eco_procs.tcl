# Procedures that the ECO stage and its sessions share

# The round's name, which starts its reports' names: eco for the first round, eco2 for the second
set eco_prefix [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "eco"}]

# Extract a written database in a session of its own and read it at both corners. Extraction drops the
# router's patch shapes from every wire, so it never runs on the database that this stage writes.
proc read_extracted {database prefix} {
  puts "eco: extracting $database"
  file delete -force $prefix.spef
  exec env EXTRACT_DB=$database EXTRACT_SPEF=$prefix.spef EXTRACT_THREADS=$::threads \
    openroad -no_init -exit flow/scripts/eco_extract.tcl >@ stdout 2>@ stderr
  if {![file exists $prefix.spef]} {
    error "eco: extraction wrote no $prefix.spef"
  }

  # Scale wire capacitance to the corners' RC extremes, 12% over nominal at slow and 12% under at fast
  set channel [open $prefix.spef]
  set text [read $channel]
  close $channel
  foreach {corner factor} {slow 1.12 fast 0.88} {
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF" scaled]} {
      error "eco: no C_UNIT line in $prefix.spef"
    }
    set channel [open ${prefix}_$corner.spef w]
    puts -nonewline $channel $scaled
    close $channel
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

# Read slack at both corners and the limit violators
proc eco_figures {title report} {
  set channel [open $report w]
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  puts $channel $text
  close $channel
  set figures {}
  foreach corner {slow fast} {
    dict set figures "setup worst slack, $corner (ns)" [format %.3f [sta::worst_slack -max -corner $corner]]
    dict set figures "setup TNS, $corner (ns)" [format %.1f [sta::total_negative_slack -max -corner $corner]]
    dict set figures "hold worst slack, $corner (ns)" [format %.3f [sta::worst_slack -min -corner $corner]]
    dict set figures "hold TNS, $corner (ns)" [format %.2f [sta::total_negative_slack -min -corner $corner]]
  }
  dict set figures "pins over the slew limit" [sta::max_slew_violation_count]
  dict set figures "pins over the capacitance limit" [sta::max_capacitance_violation_count]
  dict set figures "pins over the fanout limit" [llength [fanout_violators $::eco_max_fanout]]
  dict set figures "nets without a wire" [llength [unrouted_nets]]
  puts "eco: $title"
  dict for {name value} $figures {
    puts [format "eco:   %-34s %10s" $name $value]
  }
  return $figures
}

# The kit's Liberty fanout limit
set eco_max_fanout 8

# Drivers with more loads than the limit. Antenna diodes are not counted: OpenSTA counts them, and four diodes
# that the ECO's antenna repair put on one net failed a trial that sign-off would have passed (run r21).
proc fanout_violators {limit} {
  set over {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::antenna_diode} {
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr loads
      }
    }
    if {$loads > $limit} {
      lappend over $net
    }
  }
  return $over
}

# Signal nets with two or more pins and no wire. The detailed router reports no violation for a net that it
# was given no guide for, and leaves it open (run r19).
proc unrouted_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend nets $net
    }
  }
  return $nets
}

# Changed nets with two or more pins and no global route guide
proc unguided_nets {nets} {
  set unguided {}
  foreach net $nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [llength [$net getGuides]] == 0} {
      lappend unguided $net
    }
  }
  return $unguided
}

# Drop a net's wire, so that the detailed router routes it again from its guide
proc drop_wire {net} {
  if {[$net getWire] eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy [$net getWire]
  lappend ::rerouted [$net getName]
  return 1
}

# Nets named in a router message, directly or by one of their pins
proc nets_named_in {message} {
  set block [ord::get_db_block]
  set nets {}
  foreach word [regsub -all {[(),]} $message " "] {
    set net [$block findNet $word]
    if {$net eq "NULL"} {
      set iterm [$block findITerm $word]
      if {$iterm ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL" && $net ni $nets} {
      lappend nets $net
    }
  }
  return $nets
}

# Route in detail. The router can stop on a net that it cannot read back (DRT-1010) or on a pin that it
# finds no access to (DRT-1231), also on nets that the ECO left alone. Drop those nets' wires and route again.
proc route_detailed {report} {
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $report -droute_end_iter $::route_end_iteration -verbose 1} message]} {
      return [detailed_route_num_drvs]
    }
    # No global reroute of every net here: after antenna rounds with jumpers that took setup from -4.16 to
    # -15.0 ns (run r12e)
    set nets [nets_named_in $message]
    if {$attempt >= 4 || ![regexp {DRT-(1010|1231)} $message] || [llength $nets] == 0} {
      error "eco: detailed routing stopped: $message"
    }
    set dropped 0
    foreach net $nets {
      incr dropped [drop_wire $net]
    }
    puts "eco: detailed routing stopped ($message), $dropped more wires dropped"
  }
}

# Run one of the ECO's sessions (flow/scripts/eco_session.tcl) on a database; it writes its figures to a file
proc run_session {task database output result} {
  puts "eco: $task session on $database"
  file delete -force $result
  exec env ECO_TASK=$task STAGE_INPUT=$database STAGE_OUTPUT=$output ECO_RESULT=$result THREADS=$::threads \
    openroad -no_init -threads $::threads -exit flow/scripts/eco_session.tcl >@ stdout 2>@ stderr
  if {![file exists $result]} {
    error "eco: the $task session wrote no $result"
  }
}

# Read a session's figures: one name and value a line, separated by a tab
proc read_result {path} {
  set figures {}
  set channel [open $path]
  foreach line [split [string trimright [read $channel] "\n"] "\n"] {
    set fields [split $line "\t"]
    if {[llength $fields] != 2} {
      close $channel
      error "eco: unread line in $path: $line"
    }
    dict set figures {*}$fields
  }
  close $channel
  return $figures
}

proc write_result {path figures} {
  set channel [open $path.new w]
  dict for {name value} $figures {
    puts $channel "$name\t$value"
  }
  close $channel
  file rename -force $path.new $path
}

# Drivers of drive strength one on paths short of the setup margin whose output slew shows a long net. Each such
# cell (nand3_1, nand4_1, a22oi_1 and a221oi_1, which the kit offers in no larger size) drove one long net at
# 1.0 to 1.7 ns in run r22, and setup repair, estimating the nets that it changes from placement, left them. The
# slew is the test, since an arrival difference across the cell also counts a later input: an xor2_1 driving
# 13 fF was buffered on that count and lost 0.3 ns (run r23, trial 3). Up to ten paths an endpoint are read,
# since rerouting moved an endpoint's worst path to another of its branches (trial 1). The paths' pins are read
# before any slew is asked for, since a timing query frees the paths.
proc weak_drivers {margin min_slew} {
  set names {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 10 \
      -unique_paths_to_endpoint -slack_max $margin] {
    foreach pin [[$path_end path] pins] {
      if {![$pin is_top_level_port] && [sta::pin_direction $pin] eq "output"} {
        lappend names [get_full_name $pin]
      }
    }
  }
  set drivers {}
  foreach name [lsort -unique $names] {
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    set net [$iterm getNet]
    # Delay cells are left alone: their delay is their own, not their load's
    if {[regexp {^sg13g2_.*_1$} [$master getName]] && ![string match sg13g2_dly* [$master getName]]
        && [$net getSigType] ne "CLOCK" && ![$net isDoNotTouch] && [get_property $pin slew_max] > $min_slew} {
      lappend drivers $iterm
    }
  }
  return $drivers
}

# Paths within this margin of failing, the output slew that marks a long net, and the buffer put beside the
# drivers. The margin covers the gap between the ECO's estimate after repair and sign-off's extraction: -0.134
# against -0.179 ns in run r22.
set weak_path_margin 0.3
set weak_slew 0.6
set weak_buffer_cell sg13g2_buf_4

# Put a buffer beside each such driver, so that the buffer drives the long net, and list the buffers
proc buffer_weak_drivers {margin min_slew buffer_cell} {
  set drivers [weak_drivers $margin $min_slew]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count 0
  set buffers {}
  foreach iterm $drivers {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set net [$iterm getNet]
    puts "eco: [$inst getName] ([[$inst getMaster] getName]) drives [$net getName]: buffered beside it"
    # Without -buffer_name the command stops with a segmentation fault in its naming
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $buffer_cell -buffer_name eco_weak_$count \
      -net_name eco_weak_net_$count -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr count
    # The command appends a number to the name: find the buffer as the driver's one load
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend buffers [$load getInst]
      }
    }
  }
  return $buffers
}
