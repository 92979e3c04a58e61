# SCAN PORTS
# The segments are stitched after global placement. Until then scan_out is tied low and its delays bound nothing.
set_input_delay {*}$core -max 4000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 4000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
