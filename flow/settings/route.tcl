# Routing settings

# Tracks on the cells' grid of 0.48 um sites and 0.42 um row pitch, because the platform's tracks miss it
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# Global routing capacity taken from each layer for pin access. With 0.65 on Metal2 and 0.5 on Metal3, short nets
# of the stage 5 twiddle were routed 200 um round (0.1 pF for a 40 um net), and r14's first global route read
# -5.18 ns; with these -3.47 ns and 3% less wire (run r14 notes)
set layer_adjustments {Metal2 0.5 Metal3 0.3 Metal4 0.15 Metal5 0.15}
set congestion_iterations 40

# Repair margins at global routing (%). Five of run r15's six pins over the capacitance limit read 0.21 to 0.27 pF
# when its global routing database was routed again, and 0.30 to 0.34 pF extracted, up to 1.44 times the estimate;
# with 30% the estimate stops at 0.21 pF (run r17)
set groute_slew_margin 10
set groute_cap_margin 30

# Stop at global routing on any overflow
set overflow_allowed 0

# Antennas
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_ratio_margin 20
# Diodes only: jumpers change the guides of routed nets, after which detailed routing refused them (DRT-0352, run
# r12e), and global routing's repair went 40 minutes without output after inserting 60 jumpers (run r13)
set antenna_options -diode_only

# Fill cells without decap, because decap cells break Metal1 spacing (M1.b) on this kit
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Detailed routing rounds, and rounds of antenna repair after it
set route_end_iteration 64
set antenna_rounds 3

# Routed ECO: the buffer that splits a clock net over the fanout limit
set eco_clock_buffer sg13g2_buf_8
