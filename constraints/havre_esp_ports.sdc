# Port drivers, loads and derates

# Drive every input from the neighbors' buffer
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]

# Load the outputs
set_load 0.010 [all_outputs]
set_load 0.030 [get_ports {m_axis_* scan_out*}]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
