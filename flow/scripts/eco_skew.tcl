# Useful skew for the routed ECO's third round (ECO_SKEW=1)
#
# A register whose setup still fails, or lies within the margin, after two rounds of setup repair gets a buffer of
# its own between its leaf clock net and its clock pin, which delays its capture edge. In run r27 the second
# round's setup repair stopped at -0.028 ns (RSZ-0062) on u_power/im_high_low[15] and [14], at the end of a
# 24-gate path of the power squarer whose capture clock arrives 0.142 ns before its launch clock, while the paths
# that those registers launch had about 3 ns to spare. The buffer is kept only where the timing of the register's
# own paths shows it safe: the endpoint gains, every path that the register launches keeps the setup margin at
# the slow corner, and every hold check into the register keeps skew_hold_limit at both corners.

# The cell, and the number of registers that are tried at most
set skew_buffer_cell sg13g2_buf_1
set skew_candidates 20

# The most buffers in a chain on one clock pin
set skew_depth 3

# The hold slack at both corners that every check into a register must keep after a buffer (ns): under the repair
# margin, since each buffer costs about 0.045 ns of hold at fast, and the hold repair that follows the delays works
# on every check left under the margin; over the 0.053 ns at fast that run r28 signed off with
set skew_hold_limit 0.06

# The worst slack of the paths of one kind and corner through the given arguments of find_timing_paths, or
# "none" if no such path is timed
proc skew_slack {min_max corner args} {
  set worst none
  foreach path_end [find_timing_paths -path_delay $min_max -corner $corner -group_path_count 1 {*}$args] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Registers of clk_core whose D pin ends a setup path with less slack than the limit at the slow corner, worst first
proc skew_registers {limit count} {
  set registers {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count $count -endpoint_path_count 1 \
      -slack_max $limit -sort_by_slack] {
    set name [get_full_name [[$path_end vertex] pin]]
    if {[regexp {^(.*)/D$} $name -> register] && $register ni $registers} {
      set clock [$path_end target_clk]
      if {$clock ne "NULL" && [get_full_name $clock] eq "clk_core"} {
        lappend registers $register
      }
    }
  }
  return $registers
}

# The figures that decide whether a register's buffer stays
proc skew_figures {register} {
  set cell [get_cells $register]
  return [dict create \
    end [skew_slack max slow -to [get_pins $register/D]] \
    launch [skew_slack max slow -from [get_pins $register/CLK]] \
    hold_fast [skew_slack min fast -to $cell] \
    hold_slow [skew_slack min slow -to $cell]]
}

# A slack in ns for the log
proc skew_ns {slack} {
  return [expr {$slack eq "none" ? "none" : [format %.3f $slack]}]
}

# Take a buffer out again: its loads go back to its input net
proc skew_undo {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Delay the capture clock of each register short of the setup limit where that is safe; return the kept buffers.
# A register still short after a kept buffer gets one more, up to skew_depth in a chain, under the same checks.
proc delay_capture_clocks {setup_limit setup_margin repair_hold_margin} {
  set hold_limit [expr {min($repair_hold_margin, $::skew_hold_limit)}]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set kept {}
  set count 0
  foreach register [skew_registers $setup_limit $::skew_candidates] {
    for {set depth 1} {$depth <= $::skew_depth} {incr depth} {
      set before [skew_figures $register]
      if {$depth > 1 && ([dict get $before end] eq "none" || [dict get $before end] >= $setup_limit)} {
        break
      }
      set clock_pin [sta::sta_to_db_pin [get_pins $register/CLK]]
      set leaf [$clock_pin getNet]
      if {[$leaf getSigType] ne "CLOCK"} {
        puts "eco: skew: $register: clock pin on [$leaf getName], not a clock net, left alone"
        break
      }
      lassign [[$clock_pin getInst] getLocation] x y
      insert_buffer -load_pins [get_pins $register/CLK] -buffer_cell $::skew_buffer_cell -buffer_name eco_skew_$count \
        -net_name eco_skew_net_$count -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr count
      set net [$clock_pin getNet]
      $net setSigType CLOCK
      set inst [$net getFirstOutput]
      if {$inst ne "NULL"} {
        set inst [$inst getInst]
      }
      set after [skew_figures $register]
      set reasons {}
      if {[dict get $after end] eq "none" || [dict get $after end] <= [dict get $before end]} {
        lappend reasons "no gain at the endpoint"
      }
      if {[dict get $after launch] ne "none" && [dict get $after launch] < $setup_margin} {
        lappend reasons "launched paths under the setup margin"
      }
      foreach corner {fast slow} {
        set hold [dict get $after hold_$corner]
        if {$hold ne "none" && $hold < $hold_limit} {
          lappend reasons "hold under [format %.2f $hold_limit] ns at $corner"
        }
      }
      set figures [join [lmap name {end launch hold_fast hold_slow} {
        format "%s %s to %s" $name [skew_ns [dict get $before $name]] [skew_ns [dict get $after $name]]}] ", "]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $::skew_buffer_cell} {
        error "eco: skew: no buffer found on the clock pin of $register"
      } elseif {[llength $reasons]} {
        skew_undo $inst
        puts "eco: skew: $register: buffer $depth taken out again ([join $reasons {, }]; $figures)"
        break
      } else {
        lappend kept $inst
        puts "eco: skew: $register: [$inst getName] kept as buffer $depth ($figures)"
      }
    }
  }
  return $kept
}
