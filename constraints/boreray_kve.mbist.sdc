# CLOCKS
# March C- runs at the functional clock while the ring and the TAP stay live.
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
create_clock -name tck -period 20000 [get_ports tck]

# TEST CONTROLS
# BIST is started through the TAP with the scan controls low, as in the system.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set sdc_dir [file dirname [info script]]
source $sdc_dir/boreray_kve.common.sdc
source $sdc_dir/boreray_kve.system.sdc
