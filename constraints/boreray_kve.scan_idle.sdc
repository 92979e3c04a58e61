# SCAN PORTS
# The chain heads reach only scan inputs, which scan_en = 0 ignores, so they are held low outside the scan modes.
set_case_analysis 0 [get_ports scan_in*]
# The chain tails leave through lockup latches that open on the falling edge of clk and carry shift data alone.
# They get the scan budget, and the paths to them are cut here and timed in the scan modes.
set_output_delay {*}$core -max 4000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
set_false_path -to [get_ports scan_out*]
