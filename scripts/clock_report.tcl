# Clock tree report

source [expr {[info exists ::env(CHECK_LIMITS)] ? $::env(CHECK_LIMITS) : "scripts/check_limits.tcl"}]

set failures 0

proc fail {message} {
  global failures
  puts "clock_report: FAIL $message"
  incr failures
}

proc finish {} {
  global failures
  if {$failures} {
    puts "clock_report: FAILED, $failures [expr {$failures == 1 ? {problem} : {problems}}]"
    exit 1
  }
  puts "clock_report: PASSED"
  exit 0
}

# Load one corner only, since latencies mix when several are loaded
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
set database_path [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "build/flow/6_cts.odb"}]
if {![dict exists $clock_limits $corner]} {
  fail "corner $corner has no clock limits"
  finish
}
set limits [dict get $clock_limits $corner]
puts "clock_report: $corner corner, $database_path"

# Find the corner's libraries
set library_suffix [dict get {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}} $corner]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libraries [list $platform/lib/sg13g2_stdcell_[lindex $library_suffix 0].lib]
foreach name {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  lappend libraries $sram_lib/${name}_[lindex $library_suffix 1].lib
}
foreach path [concat $libraries [list $database_path constraints/havre_esp_func.sdc $platform/setRC.tcl]] {
  if {![file exists $path]} {
    fail "missing $path"
  }
}
if {$failures} {
  finish
}

# Read the design in functional mode
foreach path $libraries {
  read_liberty $path
}
read_db $database_path
set block [ord::get_db_block]
read_sdc constraints/havre_esp_func.sdc
source $platform/setRC.tcl

# Walk the clock network from the port through buffers, inverters and clock gates
set root [$block findBTerm clk_core]
if {$root eq "NULL" || [$root getNet] eq "NULL"} {
  fail "no net on port clk_core"
  finish
}
set pending [list [list [$root getNet] 0]]
set seen [dict create]
set buffers 0
set gates 0
set depth 0
set widest 0
set sink_count 0
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net level
  if {[dict exists $seen [$net getId]]} {
    continue
  }
  dict set seen [$net getId] 1
  set widest [expr {max($widest, [llength [$net getITerms]])}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set follow 0
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master_name]} {
      incr buffers
      set follow 1
    } elseif {[regexp {^sg13g2_s?lgcp} $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr gates
      set follow 1
    } else {
      incr sink_count
    }
    if {$follow} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$level + 1}]]
          set depth [expr {max($depth, $level + 1)}]
        }
      }
    }
  }
}
puts "clock_report: clk_core network: $buffers buffers and inverters, $gates clock gates, $sink_count sink pins, $depth cell levels, widest net $widest pins"
if {$buffers == 0} {
  fail "no clock tree in $database_path: clk_core reaches $sink_count pins through no buffer, so nothing can be reported"
  finish
}

# Parasitics: extracted if given, else estimated from placement. The clocks are propagated first, because the
# estimate gives ideal clock nets no wire.
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  if {![file exists $::env(CLOCK_SPEF)]} {
    fail "missing $::env(CLOCK_SPEF)"
    finish
  }
  read_spef $::env(CLOCK_SPEF)
  puts "clock_report: parasitics from $::env(CLOCK_SPEF)"
} else {
  estimate_parasitics -placement
  puts "clock_report: parasitics estimated from placement"
}

# Collect rising-edge arrivals at register and SRAM clock pins
proc arrivals {pins} {
  set clocked {}
  set unclocked {}
  foreach pin $pins {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || ![string is double -strict $value] || [llength [get_property $pin clocks]] == 0} {
      lappend unclocked [get_full_name $pin]
    } else {
      lappend clocked [list $pin $value]
    }
  }
  return [list $clocked $unclocked]
}

proc summary {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend register_pins $pin
  }
}
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "name == A_CLK || name == B_CLK"]
puts "clock_report: [llength $register_pins] register clock pins, [llength $sram_pins] SRAM clock pins"
if {[llength $register_pins] == 0 || [llength $sram_pins] == 0} {
  fail "found no register or no SRAM clock pins"
  finish
}
lassign [arrivals $register_pins] register_arrivals register_unclocked
lassign [arrivals $sram_pins] sram_arrivals sram_unclocked
set register_values [lmap entry $register_arrivals {lindex $entry 1}]
set sram_values [lmap entry $sram_arrivals {lindex $entry 1}]
foreach {kind names} [list registers $register_unclocked SRAMs $sram_unclocked] {
  if {[llength $names]} {
    fail "[llength $names] $kind clock pins get no clk_core arrival, for example [lindex $names 0]"
  }
}
if {[llength $register_values] == 0 || [llength $sram_values] == 0} {
  finish
}

# Insertion delay and skew
lassign [summary $register_values] register_min register_mean register_max
lassign [summary $sram_values] sram_min sram_mean sram_max
set register_skew [expr {$register_max - $register_min}]
puts [format "clock_report: %-5s registers insertion min %.3f mean %.3f max %.3f ns, skew %.3f ns" $corner $register_min $register_mean $register_max $register_skew]
puts [format "clock_report: %-5s SRAMs     insertion min %.3f mean %.3f max %.3f ns, lead on the register mean %.3f to %.3f ns" \
  $corner $sram_min $sram_mean $sram_max [expr {$register_mean - $sram_max}] [expr {$register_mean - $sram_min}]]

if {$register_skew > [dict get $limits register_skew_max]} {
  fail [format "register skew %.3f ns over %.3f ns" $register_skew [dict get $limits register_skew_max]]
}
if {$register_max > [dict get $limits register_insertion_max]} {
  fail [format "register insertion delay %.3f ns over %.3f ns" $register_max [dict get $limits register_insertion_max]]
}

# Every SRAM clock pin leads the register mean within the window
set early 0
set late 0
foreach entry $sram_arrivals {
  lassign $entry pin value
  set lead [expr {$register_mean - $value}]
  if {$lead < [dict get $limits sram_lead_min]} {
    if {$late < 3} {
      puts [format "clock_report: %s leads by %.3f ns" [get_full_name $pin] $lead]
    }
    incr late
  } elseif {$lead > [dict get $limits sram_lead_max]} {
    if {$early < 3} {
      puts [format "clock_report: %s leads by %.3f ns" [get_full_name $pin] $lead]
    }
    incr early
  }
}
if {$late} {
  fail [format "%d SRAM clock pins lead the registers by less than %.3f ns" $late [dict get $limits sram_lead_min]]
}
if {$early} {
  fail [format "%d SRAM clock pins lead the registers by more than %.3f ns" $early [dict get $limits sram_lead_max]]
}

finish
