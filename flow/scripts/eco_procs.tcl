# Procedures that the ECO stage and its sessions share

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
