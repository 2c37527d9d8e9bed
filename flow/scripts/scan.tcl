# Scan flip-flops

source flow/scripts/open.tcl
source flow/settings/scan.tcl

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan: port scan_en has no net"
}

# Swap each flip-flop for its scan twin in place, keeping its name and connections.
# scan_replace is not used because it crashes once the grid is built on this kit.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_masters $master_name]} {
    if {[[$inst getMaster] isSequential]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [[ord::get_db] findMaster [dict get $scan_masters $master_name]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flip-flops swapped for scan flip-flops"

# Clock gates and SRAMs stay off the chains; anything else sequential is an error
set unexpected {}
foreach entry $kept {
  if {![string match {*sg13g2_slgcp_1*} $entry] && ![string match {*RM_IHPSG13_*} $entry]} {
    lappend unexpected $entry
  }
}
puts "scan: [llength $kept] sequential instances left as they are"
if {[llength $unexpected]} {
  puts [join [lrange $unexpected 0 19] "\n"]
  error "scan: [llength $unexpected] sequential cells have no scan twin"
}

global_connect
write_stage
