# SCAN PORTS
# The segment heads reach only scan inputs, which scan_en = 0 ignores, so they are held low outside the scan modes.
set_case_analysis 0 [get_ports scan_in*]
# The segment tails leave through lockup latches that open on the falling edge of clk and carry shift data alone.
# They get the boundary's output budget, and the paths to them are cut here and timed in the scan modes.
# The cut is safe because the top reads nothing from them while test_mode is 0: SCAN_CFG's muxes then pass
# scan_in and scan_out is held low. The own flat timing check finds no path from the slices' scan_out to any
# top endpoint, timed or not, in the func and mbist modes.
set_output_delay {*}$core -max [expr {0.6 * $period}] [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
set_false_path -to [get_ports scan_out*]
