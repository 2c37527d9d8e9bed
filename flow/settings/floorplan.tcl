# Floorplan settings

# Core
set utilization 0.52
set core_aspect [expr {1950.0 / 1350.0}]
set core_margin_x 10.08
set core_margin_y 11.34

# Channels and keep-outs
set channel_height 100.0
set halo_side 5.0
set halo_pin_edge 10.0

# Macro columns from the south, each entry an instance name expression and a master
set west_column {
  {^u_refgen/                          RM_IHPSG13_1P_256x32_c2_bm_bist}
  {^u_fft/stage[^0-9]*0[^0-9].*u_ring/ RM_IHPSG13_2P_256x32_c2_bm_bist}
  {^u_fft/stage[^0-9]*1[^0-9].*u_ring/ RM_IHPSG13_2P_256x32_c2_bm_bist}
}
set east_column {
  {^u_accum/g_bank[^0-9]*0[^0-9]       RM_IHPSG13_2P_256x32_c2_bm_bist}
  {^u_accum/g_bank[^0-9]*1[^0-9]       RM_IHPSG13_2P_256x32_c2_bm_bist}
  {^u_accum/g_bank[^0-9]*2[^0-9]       RM_IHPSG13_2P_256x32_c2_bm_bist}
  {^u_accum/g_bank[^0-9]*3[^0-9]       RM_IHPSG13_2P_256x32_c2_bm_bist}
  {^u_slicer/                          RM_IHPSG13_1P_256x64_c2_bm_bist}
}

# Pins in the neighbors' order, west to east on the south edge and south to north on the west edge
set pin_pitch 3.36
set south_pin_layer Metal2
set west_pin_layer Metal3
set input_stream_pins [list s_axis_tvalid s_axis_tlast s_axis_tready]
for {set bit 0} {$bit < 32} {incr bit} {
  lappend input_stream_pins "s_axis_tdata\[$bit\]"
}
set output_stream_pins [list m_axis_tvalid m_axis_tlast m_axis_tready]
for {set bit 0} {$bit < 64} {incr bit} {
  lappend output_stream_pins "m_axis_tdata\[$bit\]"
}
set west_pins [list clk_core rst_n scan_mode scan_en]
for {set chain 0} {$chain < 8} {incr chain} {
  lappend west_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
