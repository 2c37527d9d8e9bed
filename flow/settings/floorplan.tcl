# Floorplan settings

# Outline, fixed at RTL freeze, and the starting utilization that it must give within one point. The outline gave
# 52.06% at the freeze, and the twiddle pipeline added after it brings the netlist to 53.4%.
set die_size {2270.40 1277.64}
set utilization 0.53
set core_margin_x 10.08
set core_margin_y 11.34

# Keep-outs
set halo_side 5.0
set halo_pin_edge 10.0

# Least space between two macros' outlines. The kit's SRAMs draw NWell on their outline and Metal2 0.03 um inside
# it, so two abutting macros break NW.b (0.62 um) and M2.b (0.21 um). One row height also clears NW.b1, the 1.8 um
# of PWell between NWells of different nets, and keeps a bank's offset from the rows that of abutment.
set macro_space 3.78

# Open core in front of every macro's pin edge, checked at the floorplan
set pin_face_depth 80.0

# Macros by role, each an instance name expression and a master
set macro_roles {
  fft_ring0       {^u_fft/stage[^0-9]*0[^0-9].*u_ring/ RM_IHPSG13_2P_256x32_c2_bm_bist}
  fft_ring1       {^u_fft/stage[^0-9]*1[^0-9].*u_ring/ RM_IHPSG13_2P_256x32_c2_bm_bist}
  slice_table     {^u_slicer/                          RM_IHPSG13_1P_256x64_c2_bm_bist}
  reference_table {^u_refgen/                          RM_IHPSG13_1P_256x32_c2_bm_bist}
  bank0           {^u_accum/g_bank[^0-9]*0[^0-9]       RM_IHPSG13_2P_256x32_c2_bm_bist}
  bank1           {^u_accum/g_bank[^0-9]*1[^0-9]       RM_IHPSG13_2P_256x32_c2_bm_bist}
  bank2           {^u_accum/g_bank[^0-9]*2[^0-9]       RM_IHPSG13_2P_256x32_c2_bm_bist}
  bank3           {^u_accum/g_bank[^0-9]*3[^0-9]       RM_IHPSG13_2P_256x32_c2_bm_bist}
}

# North row, west to east, against the core's north edge with the pins facing south. Its length sets the core width.
set north_row {fft_ring0 fft_ring1 slice_table}
set north_row_gap 20.0

# Reference table in the south-west corner, pins facing north, next to the input stream
set corner_macro reference_table

# Bank islands, west to east, each two banks back to back, macro_space apart, so that their pins face the open
# core on both sides. The lower bank faces south and the upper one north. A corridor east of each island, kept free of cells, lets
# nets cross the island row on Metal2 and Metal4.
set bank_islands {
  {bank0 bank1}
  {bank2 bank3}
}
set island_gap 80.0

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
