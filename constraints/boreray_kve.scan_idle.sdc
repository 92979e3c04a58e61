# SCAN PORTS
# The chain heads reach only scan inputs, which scan_en = 0 ignores, so they are held low outside the scan modes.
set_case_analysis 0 [get_ports scan_in*]
# The chain tails are held low while test_mode is 0, so these modes time no path to them, and the scan modes
# time them at the tester's budget. The bench checks scan_out low whenever test_mode is low, on the RTL and on
# every netlist.
set_output_delay {*}$core -max 4000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
