# SCAN PORTS
# The segment heads reach only scan inputs, which scan_en = 0 ignores, so they are held low outside the scan modes.
set_case_analysis 0 [get_ports scan_in*]
# The segment tails leave through lockup latches that open on the falling edge of clk and carry shift data alone, so
# they are timed only in the scan modes.
set_false_path -to [get_ports scan_out*]
