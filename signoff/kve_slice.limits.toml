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
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["scan_shift", "scan_capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

[power]
macro_mw.fakeram_256x128 = 1.6

# OUTLINE
# At 56% utilization with the gated netlist, its spare cells and the stacked
# way SRAMs' height; was 113.454 x 170.64 um at 53.9%.
[[goal]]
figure = "die_area_um2"
min = 18400.0
max = 18950.0
