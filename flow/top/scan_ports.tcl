# The functional constraints hold scan_en and the chain heads at 0, so no
# step would see their paths, which sign-off times in the scan modes. Freed
# here with 40% of the cycle as their input budget, they get port buffers, a
# buffer tree for scan_en, limits on the wires of the chain muxes that the
# heads feed, and hold repair against the clock's mean arrival.
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_period [get_property [get_clocks clk] period]
unset_case_analysis $scan_inputs
set_input_delay {*}[at_mean_arrival clk] -max [expr {0.4 * $scan_period}] $scan_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $scan_inputs
# scan_en moves only between shift and capture, and sign-off times it in the
# scan modes at 10 ns. Behind a clock gate's test enable it meets the gate's
# early clock, so its setup takes eight cycles here and its hold stays at the
# same edge.
set_multicycle_path -setup 8 -from [get_ports scan_en]
set_multicycle_path -hold 7 -from [get_ports scan_en]
# With the heads freed, the SCAN_CFG muxes pass the top segments' tails to
# the slices' scan inputs, and the router would time them at the system clock
# from the lockups' falling edge. They are live only under test_mode, where
# sign-off times them in the scan modes at 10 ns; in the system, test_mode
# selects the heads, which are held low there.
set_false_path -setup -to [get_pins u_slice_*/scan_in*]
