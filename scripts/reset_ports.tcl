# Reset fall at the stream handshake

set failures 0

proc fail {message} {
  global failures
  puts "reset_ports: FAIL $message"
  incr failures
}

proc finish {} {
  global failures
  if {$failures} {
    puts "reset_ports: FAILED, $failures [expr {$failures == 1 ? {problem} : {problems}}]"
    exit 1
  }
  puts "reset_ports: PASSED"
  exit 0
}

# Load one corner only, since latencies mix when several are loaded
set corner [expr {[info exists ::env(RESET_CORNER)] ? $::env(RESET_CORNER) : "slow"}]
set database_path [expr {[info exists ::env(RESET_DB)] ? $::env(RESET_DB) : "build/flow/8_final.odb"}]
set sdc_path [expr {[info exists ::env(RESET_SDC)] ? $::env(RESET_SDC) : "constraints/havre_esp_func.sdc"}]
if {![dict exists {slow 1 fast 1} $corner]} {
  fail "unknown corner $corner"
  finish
}
puts "reset_ports: $corner corner, $database_path, $sdc_path"

# Find the corner's libraries
set library_suffix [dict get {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}} $corner]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libraries [list $platform/lib/sg13g2_stdcell_[lindex $library_suffix 0].lib]
foreach name {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  lappend libraries $sram_lib/${name}_[lindex $library_suffix 1].lib
}
foreach path [concat $libraries [list $database_path $sdc_path $platform/setRC.tcl]] {
  if {![file exists $path]} {
    fail "missing $path"
  }
}
if {$failures} {
  finish
}

# Read the design in functional mode, with ideal clocks on a database without a tree
set ideal [expr {[info exists ::env(RESET_IDEAL_CLOCKS)] && $::env(RESET_IDEAL_CLOCKS)}]
foreach path $libraries {
  read_liberty $path
}
read_db $database_path
set ::clock_tree_built [expr {!$ideal}]
read_sdc $sdc_path
source $platform/setRC.tcl
if {!$ideal} {
  set_propagated_clock [all_clocks]
}
puts "reset_ports: [expr {$ideal ? {ideal} : {propagated}}] clocks"

# Read extracted parasitics if given, else estimate them from placement
if {[info exists ::env(RESET_SPEF)] && $::env(RESET_SPEF) ne ""} {
  if {![file exists $::env(RESET_SPEF)]} {
    fail "missing $::env(RESET_SPEF)"
    finish
  }
  read_spef $::env(RESET_SPEF)
  puts "reset_ports: parasitics from $::env(RESET_SPEF)"
} else {
  estimate_parasitics -placement
  puts "reset_ports: parasitics estimated from placement"
}

# Time the fall of rst_n to each handshake output. The path must end on the port's output delay, so that it is
# judged against the output budget after a clk_core edge, and it must meet both setup and hold.
foreach port {s_axis_tready m_axis_tvalid m_axis_tlast} {
  if {[get_ports -quiet $port] eq ""} {
    fail "no port $port"
    continue
  }
  foreach delay_type {max min} {
    set path_ends [find_timing_paths -fall_from [get_ports rst_n] -to [get_ports $port] -path_delay $delay_type \
                     -group_path_count 1 -unconstrained]
    if {[llength $path_ends] == 0} {
      fail "$port $delay_type: no path from the fall of rst_n"
      continue
    }
    set path_end [lindex $path_ends 0]
    if {[$path_end is_unconstrained]} {
      fail "$port $delay_type: the path from the fall of rst_n is unconstrained"
      continue
    }
    if {![$path_end is_output_delay]} {
      fail "$port $delay_type: the path from the fall of rst_n is not judged against the port's output delay"
      continue
    }
    set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
    set required [sta::time_sta_ui [$path_end data_required_time]]
    set slack [sta::time_sta_ui [$path_end slack]]
    puts [format "reset_ports: %-14s %s  arrival %7.3f ns  required %7.3f ns  slack %7.3f ns" \
            $port $delay_type $arrival $required $slack]
    if {$slack < 0} {
      fail "$port $delay_type: slack $slack ns"
    }
  }
}
finish
