# A session of the ECO stage on a written database: antenna rounds (ECO_TASK=antenna) or timing of the
# extracted wires (ECO_TASK=judge). Figures go to ECO_RESULT.

set ::clock_tree_built 1
set ::constraints_after_extraction [expr {$::env(ECO_TASK) eq "judge"}]
source flow/scripts/open.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl

set threads 8
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads
set reports $::env(FLOW_REPORTS)
source flow/scripts/eco_procs.tcl

switch -- $::env(ECO_TASK) {
  antenna {
    set_routing_layers -signal Metal2-$max_routing_layer
    foreach {layer adjustment} $layer_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    proc diode_count {} {
      set count 0
      foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::antenna_diode} {
          incr count
        }
      }
      return $count
    }
    set diodes_before [diode_count]
    set drc_count 0
    set rounds 0
    check_antennas -report_file $reports/${::eco_prefix}_antennas.rpt
    for {set round 1} {$round <= $antenna_rounds && [ant::antenna_violation_count] > 0} {incr round} {
      puts "eco: antenna round $round, [ant::antenna_violation_count] nets"
      remove_fillers
      repair_antennas $antenna_diode {*}$antenna_options -iterations $antenna_iterations \
        -ratio_margin $antenna_ratio_margin
      filler_placement $fill_cells
      global_connect
      set drc_count [route_detailed $reports/${::eco_prefix}_drc.rpt]
      incr rounds
      check_antennas -report_file $reports/${::eco_prefix}_antennas.rpt
    }
    write_db $::env(STAGE_OUTPUT)
    write_result $::env(ECO_RESULT) [dict create rounds $rounds drc_count $drc_count \
      antenna_nets [ant::antenna_violation_count] diodes [expr {[diode_count] - $diodes_before}]]
  }
  judge {
    read_extracted $::env(STAGE_INPUT) $::env(STAGE_OUTPUT)
    read_constraints
    report_checks -path_delay max -group_path_count 20 -format end > $reports/${::eco_prefix}_after_ends.rpt
    report_checks -path_delay max -fields {fanout cap slew} -digits 3 > $reports/${::eco_prefix}_after_setup.rpt
    report_checks -path_delay min -fields {fanout cap slew} -digits 3 > $reports/${::eco_prefix}_after_hold.rpt
    write_result $::env(ECO_RESULT) [eco_figures "after the ECO" $reports/${::eco_prefix}_limits_after.rpt]
  }
  default {
    error "eco: unknown task $::env(ECO_TASK)"
  }
}
