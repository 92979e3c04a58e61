# CLOCK
# The 1 GHz grade of the slice. All else is shared with the 900 MHz grade, whose boundary budgets are shares of
# this period.
set period 1000
create_clock -name clk -period $period [get_ports clk]

# TEST CONTROLS
# The system holds both scan controls low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set sdc_dir [file dirname [info script]]
source $sdc_dir/kve_slice.common.sdc
source $sdc_dir/kve_slice.scan_idle.sdc
