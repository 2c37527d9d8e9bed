# Utilization check

source [expr {[info exists ::env(CHECK_LIMITS)] ? $::env(CHECK_LIMITS) : "scripts/check_limits.tcl"}]

set failures 0

proc fail {message} {
  global failures
  puts "utilization: FAIL $message"
  incr failures
}

# Sum instance areas by kind over the core of one database
proc measure {path} {
  if {![file exists $path]} {
    fail "no database $path"
    return {}
  }
  puts "utilization: reading $path"
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $path} message]} {
    fail "cannot read $path: $message"
    return {}
  }
  set block [[$database getChip] getBlock]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  if {$core_area <= 0} {
    fail "$path has no core area"
    return {}
  }
  set areas [dict create cells 0.0 macros 0.0 taps 0.0 fill 0.0]
  set counts [dict create cells 0 macros 0 taps 0 fill 0 unplaced 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set kind macros
    } elseif {[$master isFiller]} {
      set kind fill
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set kind taps
    } else {
      set kind cells
    }
    dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight]}]
    dict incr counts $kind
    if {![$inst isPlaced]} {
      dict incr counts unplaced
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set square [expr {double($dbu) * $dbu}]
  set result [dict create core_um2 [expr {$core_area / $square}] counts $counts]
  dict for {kind area} $areas {
    dict set result ${kind}_um2 [expr {$area / $square}]
  }
  odb::dbDatabase_destroy $database
  return $result
}

proc judge {name figure band} {
  lassign $band low high
  if {$figure < $low || $figure > $high} {
    fail [format "%s utilization %.2f%% outside %.1f%% to %.1f%%" $name $figure $low $high]
  } else {
    puts [format "utilization: ok   %s utilization %.2f%%, within %.1f%% to %.1f%%" $name $figure $low $high]
  }
}

# Floorplan: cells left after synthesis and the macros, over the core
set floorplan_path [expr {[info exists ::env(UTIL_FLOORPLAN_DB)] ? $::env(UTIL_FLOORPLAN_DB) : "build/flow/2_floorplan.odb"}]
set floorplan [measure $floorplan_path]
if {[dict size $floorplan]} {
  set counts [dict get $floorplan counts]
  puts [format "utilization: floorplan core %.0f um2, %d cells %.0f um2, %d macros %.0f um2" \
    [dict get $floorplan core_um2] [dict get $counts cells] [dict get $floorplan cells_um2] \
    [dict get $counts macros] [dict get $floorplan macros_um2]]
  if {[dict get $counts macros] != 8} {
    fail "the floorplan has [dict get $counts macros] macros, the design has 8"
  }
  if {[dict get $counts fill] || [dict get $counts taps]} {
    fail "the floorplan already holds [dict get $counts fill] fill and [dict get $counts taps] tap cells"
  }
  set figure [expr {100.0 * ([dict get $floorplan cells_um2] + [dict get $floorplan macros_um2]) / [dict get $floorplan core_um2]}]
  judge floorplan $figure $utilization_floorplan_band
}

# Placement: cells, taps and macros over the core, fill and decap left out
set placed_path [expr {[info exists ::env(UTIL_PLACED_DB)] ? $::env(UTIL_PLACED_DB) : "build/flow/5_place.odb"}]
set placed [measure $placed_path]
if {[dict size $placed]} {
  set counts [dict get $placed counts]
  puts [format "utilization: placed core %.0f um2, %d cells %.0f um2, %d taps %.0f um2, %d macros %.0f um2, %d fill left out" \
    [dict get $placed core_um2] [dict get $counts cells] [dict get $placed cells_um2] [dict get $counts taps] \
    [dict get $placed taps_um2] [dict get $counts macros] [dict get $placed macros_um2] [dict get $counts fill]]
  if {[dict get $counts unplaced]} {
    fail "[dict get $counts unplaced] instances of $placed_path are not placed"
  }
  if {[dict size $floorplan] && abs([dict get $placed core_um2] - [dict get $floorplan core_um2]) > 0.01} {
    fail "the placed core differs from the floorplan's"
  }
  set figure [expr {100.0 * ([dict get $placed cells_um2] + [dict get $placed taps_um2] + [dict get $placed macros_um2]) / [dict get $placed core_um2]}]
  judge placed $figure $utilization_placed_band
}

# Verdict
if {$failures} {
  puts "utilization: FAILED, $failures [expr {$failures == 1 ? {problem} : {problems}}]"
  exit 1
}
puts "utilization: PASSED"
