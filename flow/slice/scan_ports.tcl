# The functional constraints hold scan_en and the segment heads at 0, so no
# step would see their paths, which sign-off times in the scan modes. Freed
# here with the boundary's input budget, they get port buffers, a buffer tree
# for scan_en and hold repair against the clock's mean arrival.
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
