# CLOCK
set period 10000
create_clock -name clk -period $period [get_ports clk]

# TEST CONTROLS
# Capture holds test_mode high. scan_en is left free with its tester budget, so that its fall before the capture
# edge and its rise after it are timed at every scan flop.
set_case_analysis 1 [get_ports test_mode]

set sdc_dir [file dirname [info script]]
source $sdc_dir/kve_slice.common.sdc
source $sdc_dir/kve_slice.scan.sdc
