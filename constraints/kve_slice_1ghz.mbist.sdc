# CLOCK
# March C- runs at the functional clock of the 1 GHz grade.
set period 1000
create_clock -name clk -period $period [get_ports clk]

# TEST CONTROLS
# BIST is started by mbist_start with the scan controls low, as in the system.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# A running March test holds the collar select of every SRAM wrapper on the controller side. The flop keeps its
# true value, so its QN is low, and the March paths into the macros are timed at speed.
set_case_analysis 0 [get_pins u_mbist.running*/QN]

set sdc_dir [file dirname [info script]]
source $sdc_dir/kve_slice.common.sdc
source $sdc_dir/kve_slice.scan_idle.sdc
