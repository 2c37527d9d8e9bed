# Wire extraction for the routed ECO

if {[catch {
  set_thread_count $::env(EXTRACT_THREADS)
  read_db $::env(EXTRACT_DB)
  set tech [ord::get_db_tech]

  # Restore the technology LEF's via resistances (ohms per cut), because the platform's setRC.tcl stores a tenth of them
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $layer] setResistance $ohms
  }

  # Extract with the kit's rules
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(EXTRACT_SPEF)
} message]} {
  puts "extract: $message"
  exit 1
}
