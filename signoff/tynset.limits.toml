# Tynset-EC limits, from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 66000

[limits]
ir_drop_pct = 1.6

# Signal wires stay on Metal1 to Metal5. The chip's ports are the bond
# pads' openings on TopMetal2, so the limit is held on the signal wire
# length of each top layer (goals below) rather than on a top layer, which
# would count the ports.
[routing]
top_supply_layer = "TopMetal2"

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[[timing.clock]]
name = "clk_core"
modes = ["func", "mbist"]
period_ns = 7.272
uncertainty_ns = [0.05, 0.219]

[[timing.clock]]
name = "clk_afe"
modes = ["func", "mbist"]
period_ns = 60.38
uncertainty_ns = [0.05, 1.812]

[[timing.clock]]
name = "clk_ring"
modes = ["func", "mbist"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

# The tester drives every clock pin at 25 MHz in scan shift and in capture.
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "afe_*"
modes = ["func", "mbist"]
input_ns = [0.0, 24.0]
output_ns = [0.0, 30.0]
against = "pin"

[[timing.port]]
name = "frm_*"
modes = ["func", "mbist"]
input_ns = [0.0, 27.0]
output_ns = [0.0, 27.0]
against = "pin"

[[timing.port]]
name = ["ring_*", "alarm_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
against = "pin"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 5000

[[goal]]
figure = "bench_echo_pass_cycles"
max = 256

[[goal]]
figure = "wire_length_TopMetal1_um"
max = 0

[[goal]]
figure = "wire_length_TopMetal2_um"
max = 0

# outline fixed at RTL freeze: 2328 um square die at 53% core utilization
[[goal]]
figure = "die_area_um2"
max = 5419584
