# Power grid

source flow/scripts/open.tcl
source flow/settings/pdn.tcl

# Connect cell and SRAM supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid; its TopMetal1 straps are the block's supply pins
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $topmetal1_strap_width \
  -pitch $topmetal1_strap_pitch -offset [expr {$topmetal1_strap_pitch / 4}]
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# Cross every SRAM's Metal4 supply pins with Metal5 straps
set sram_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend sram_masters [$master getName]
    }
  }
}
define_pdn_grid -name sram_grid -macro -cells $sram_masters -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid sram_grid -layer Metal5 -width $macro_strap_width \
  -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

source flow/scripts/check_supplies.tcl

write_stage
