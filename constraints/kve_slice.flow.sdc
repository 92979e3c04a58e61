# CLOCK
set period 1111
create_clock -name clk -period $period [get_ports clk]

# TEST CONTROLS
# The flow repairs all modes in one pass. test_mode is held low as in the system, and scan_en is left free, so that
# the shift paths get their hold repaired, scan_en its buffer tree and the scan ports their buffers.
set_case_analysis 0 [get_ports test_mode]

set sdc_dir [file dirname [info script]]
source $sdc_dir/kve_slice.common.sdc

# SCAN PORTS
set_input_delay {*}$core -max [expr {0.4 * $period}] [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
# The segment tails leave through lockup latches that open on the falling edge of clk and carry shift data alone.
# They get the boundary's output budget, and the paths to them are cut here and timed in the scan modes.
set_output_delay {*}$core -max [expr {0.6 * $period}] [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
set_false_path -to [get_ports scan_out*]
