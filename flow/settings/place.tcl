# Placement settings

set place_density 0.60
set max_routing_layer Metal5

# Bank datapath fences, each the macro role of its bank and an instance name expression, in a band of this depth (um)
set bank_fences {
  {bank0 {^u_accum/g_bank[^0-9]*0[^0-9]}}
  {bank1 {^u_accum/g_bank[^0-9]*1[^0-9]}}
  {bank2 {^u_accum/g_bank[^0-9]*2[^0-9]}}
  {bank3 {^u_accum/g_bank[^0-9]*3[^0-9]}}
}
set fence_depth 100.0

# Units that global placement may spread over both sides of the island row, each an instance name prefix; each is
# brought to the side where most of the cells it shares nets with stand
set gathered_units {
  {u_fft/stage\[5\].rotation.u_twiddle/}
}

# Path classes for the placement report, each a title and the arguments that select its paths
set path_classes {
  "all paths" {list}
  "SRAM read into capture registers" {list -from [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]}
  "accumulate loop" {list -from [get_cells -hierarchical {*g_bank*read_register* *g_bank*bypass*}] -to [get_cells -hierarchical {*g_bank*bypass*}]}
  "input stream" {list -from [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]}
  "input ready" {list -to [get_ports s_axis_tready]}
  "output stream" {list -to [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]}
  "output ready" {list -from [get_ports m_axis_tready]}
  "mixer multiplier" {list -to [get_cells -hierarchical {u_mixer/*}]}
  "twiddle multipliers" {list -to [get_cells -hierarchical {*u_twiddle/*}]}
  "scan enable" {list -from [get_ports scan_en]}
}

# Most loads on a signal net after repair; the kit's Liberty gives a fanout limit of 8, and repair leaves the
# reset and enable trees within it, so anything far above it is a net that repair never saw
set max_signal_fanout 32
