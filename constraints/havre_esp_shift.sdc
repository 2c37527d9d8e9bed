# Havre-ESP scan shift mode

# Shift clock
create_clock -name clk_shift -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.22 [get_clocks clk_shift]
set_clock_uncertainty -hold 0.05 [get_clocks clk_shift]

# Hold scan_mode high while shifting, so that rst_n bypasses u_reset_sync.
set_case_analysis 1 [get_ports scan_mode]
# Hold scan_en high while shifting, so that every clock gate is open and the flip-flops take SCD.
set_case_analysis 1 [get_ports scan_en]

source constraints/havre_esp_ports.sdc

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_shift]

# Scan chains from and to the chip's test pins
set_input_delay {*}$outside -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Stream ports keep their functional budgets so that every endpoint stays constrained while shifting.
set s_axis_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$outside -max 2.9 $s_axis_inputs
set_input_delay {*}$outside -min 0.0 $s_axis_inputs
set_output_delay {*}$outside -max 2.9 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_axis_tready]
set m_axis_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$outside -max 3.6 $m_axis_outputs
set_output_delay {*}$outside -min 0.0 $m_axis_outputs
set_input_delay {*}$outside -max 3.6 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_axis_tready]

# Reset
# The tester drives rst_n from the shift clock with the scan pins' budget, and holds it inactive while shifting,
# so its release is timed for recovery and removal against clk_shift through the scan_mode bypass.
set_input_delay {*}$outside -max 10.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
