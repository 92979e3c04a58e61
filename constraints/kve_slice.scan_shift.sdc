# CLOCK
set period 10000
create_clock -name clk -period $period [get_ports clk]

# TEST CONTROLS
# Shift holds test_mode and scan_en high, so only the segments are timed between the flops.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

set sdc_dir [file dirname [info script]]
source $sdc_dir/kve_slice.common.sdc
source $sdc_dir/kve_slice.scan.sdc
