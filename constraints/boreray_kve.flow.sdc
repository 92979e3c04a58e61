# CLOCKS
set clk_period 1111
set ring_period 4000
set tck_period 20000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
create_clock -name tck -period $tck_period [get_ports tck]

# TEST CONTROLS
# The flow repairs all modes in one pass. test_mode is held low as in the system, which also selects ring_clk at the
# ring clock mux, and scan_en is left free, so that the shift paths get their hold repaired, scan_en its buffer tree
# and the scan ports their buffers.
set_case_analysis 0 [get_ports test_mode]

set sdc_dir [file dirname [info script]]
source $sdc_dir/boreray_kve.common.sdc
source $sdc_dir/boreray_kve.system.sdc

# SCAN PORTS
set_input_delay {*}$core -max 445 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
# The chain tails leave through lockup latches that open on the falling edge of clk and carry shift data alone.
# They get the scan budget, and the paths to them are cut here and timed in the scan modes.
set_output_delay {*}$core -max 4000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
set_false_path -to [get_ports scan_out*]
