# Havre-ESP functional mode

# Core clock
create_clock -name clk_core -period 7.27 [get_ports clk_core]
set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Hold scan_mode low in functional mode, so that the reset goes through u_reset_sync.
set_case_analysis 0 [get_ports scan_mode]
# Hold scan_en low in functional mode, so that the clock gates follow their enables and the flip-flops take D.
set_case_analysis 0 [get_ports scan_en]

source constraints/havre_esp_ports.sdc

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Input stream from the receiver interface block
set s_axis_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$outside -max 2.9 $s_axis_inputs
set_input_delay {*}$outside -min 0.0 $s_axis_inputs
set_output_delay {*}$outside -max 2.9 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_axis_tready]

# Output stream to the science data formatter
set m_axis_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$outside -max 3.6 $m_axis_outputs
set_output_delay {*}$outside -min 0.0 $m_axis_outputs
set_input_delay {*}$outside -max 3.6 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_axis_tready]

# Scan ports carry no data in this mode. They get the output stream's budget so that every endpoint stays constrained.
set_input_delay {*}$outside -max 3.6 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 3.6 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Scan controls are static in every mode and held here by case analysis, so they get no outside delay. The flow frees them, and the delay then bounds their buffer trees.
set_input_delay {*}$outside -max 0.0 [get_ports {scan_mode scan_en}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_mode scan_en}]

# Reset
# While clk_core runs, rst_n falls at most 1.5 ns after a clk_core edge, as from a register of the chip (interface,
# Reset). Its fall reaches s_axis_tready, m_axis_tvalid and m_axis_tlast through one gate each and is timed to them
# against their output budgets, so that the neighbors see the handshake fall before their next edge.
set_input_delay {*}$outside -max 1.5 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Bound rst_n to one period at the reset synchronizer, because it asserts asynchronously and u_reset_sync times its
# release. In this mode the pin reaches no other clear.
set_max_delay -ignore_clock_latency 7.27 -from [get_ports rst_n] -to [all_registers -async_pins]
# Keep removal on rst_n. The synchronizer makes it needless in this mode, but the same pin reaches the synchronizer's
# flip-flops in shift mode, where it is timed against clk_shift, and the flow repairs hold in this mode only.
