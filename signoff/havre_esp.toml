# Havre-ESP sign-off, flat block
include = "signoff/havre_esp.limits.toml"
design = "design.json"
patience = 4

# hand-off folder; another one can be named with -D handoff=NAME
[vars]
handoff = "havre_esp"

[files]
synth = "build/$handoff/synth.v"
odb = "build/$handoff/final.odb"
gds = "build/$handoff/final.gds"

# functional mode
[[mode]]
name = "func"
sdc = ["constraints/havre_esp_func.sdc"]

# scan shift at 25 MHz
[[mode]]
name = "shift"
sdc = ["constraints/havre_esp_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after synthesis; functional mode holds scan_en and scan_mode low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through the two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizer so that the chains see the pin; rst_n is held inactive while shifting"

# Budgets in the modes that the specification leaves open, as the SDC gives them
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

# the chip launches the fall of the reset from a clk_core register while the neighbors run
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 1.5]

# the tester drives the reset with the scan pins' budget while shifting
[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 10.0]

# the kit's extra rules as well as its main ones, which drc leaves out by default above 10,000 cells
[decks]
extra_rules = true
