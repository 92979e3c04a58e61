# 1 GHz GRADE OF THE SLICE
kind = "block"
kit = "asap7"
cells = 19000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"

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
name = "*"
uncertainty_ns = [0.008, 0.030]

# SRAM figures grow with the clock: 1.6 mW at 900 MHz.
[power]
macro_mw.fakeram_256x128 = 1.78

# OUTLINE
# The 900 MHz grade's outline (109.944 x 170.64 um), so that a chip takes
# either grade in the same place.
[[goal]]
figure = "die_area_um2"
min = 18400.0
max = 18950.0

# WORKLOAD POWER
# The 900 MHz grade's envelope holds at 1 GHz.
[[goal]]
figure = "power_mw"
max = 18.0
