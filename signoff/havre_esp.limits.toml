# Havre-ESP, hardened as one flat block on IHP SG13G2
kind = "block"
kit = "ihp-sg13g2"

# planned size: the estimate of 34,000 cells, taken twice; synthesis may give 1.5 times this
cells = 68000

[limits]
ir_drop_pct = 3.0

# signals on Metal1 to Metal5; the grid on Metal5 and TopMetal1; TopMetal2 left to the chip
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.27
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk_shift"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# input stream: the receiver interface block abuts the block
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 10

# output stream: the science data formatter is across the die
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 30

# scan chains in shift mode, from and to the chip's test pins
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 30

# every other port, clock and reset included
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_2"
load_ff = 10

# sustained workload: one echo of N samples with its header every N + 8 cycles, no backpressure (N = 128 at RTL freeze)
[[goal]]
figure = "bench_echo_cycles"
max = 136

[[goal]]
figure = "bench_stall_cycles"
max = 0

# pulse start: the first sample mixed no more than 12 cycles after the header's last beat
[[goal]]
figure = "bench_max_pulse_start_cycles"
max = 12

# outline fixed at RTL freeze: 2270.40 x 1277.64 um, 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 2900700
max = 2900800
