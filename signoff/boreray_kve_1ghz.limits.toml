# 1 GHz GRADE OF THE TOP
kind = "block"
kit = "asap7"
cells = 43000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# SRAM figures grow with the clock: 2.0 and 0.8 mW at 900 MHz.
[power]
macro_mw.fakeram7_64x256 = 2.23
macro_mw.fakeram7_128x64 = 0.89

[timing]

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["scan_shift", "scan_capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "mbist"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "tck"
modes = ["func", "scan_shift", "scan_capture", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

# Command, completion and mapping budgets keep their share of the period:
# 445 and 555 of 1,111 ps, rounded up.
[[timing.port]]
name = "cmd_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.401]
output_ns = [0.0, 0.401]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cpl_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.401]
output_ns = [0.0, 0.401]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "map_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ring_in_*"
modes = ["func", "mbist"]
input_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "ring_out_*"
modes = ["func", "mbist"]
output_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "tms"
modes = ["func", "scan_shift", "scan_capture", "mbist"]
input_ns = [0.0, 9.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "tdi"
modes = ["func", "scan_shift", "scan_capture", "mbist"]
input_ns = [0.0, 9.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "tdo"
modes = ["func", "scan_shift", "scan_capture", "mbist"]
output_ns = [0.0, 9.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "scan_*"
modes = ["scan_shift", "scan_capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_cycles_per_command"
max = 4.0

[[goal]]
figure = "bench_hit_latency_cycles"
max = 16

# OUTLINE
# The 900 MHz grade's outline (229.878 x 411.48 um), so that a chip takes
# either grade in the same place.
[[goal]]
figure = "die_area_um2"
min = 89000.0
max = 95600.0

# WORKLOAD POWER
# The top with its four slices, within the 900 MHz grade's envelope.
[[goal]]
figure = "power_mw"
max = 90.0
