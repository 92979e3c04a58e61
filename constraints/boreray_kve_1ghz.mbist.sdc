# CLOCKS
# March C- runs at the functional clock of the 1 GHz grade while the ring and the TAP stay live.
set clk_period 1000
set ring_period 4000
set tck_period 20000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
create_clock -name tck -period $tck_period [get_ports tck]

# TEST CONTROLS
# BIST is started through the TAP with the scan controls low, as in the system.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# A running March test holds the collar select of both top SRAM wrappers on the controller side. The flop keeps its
# true value, so its QN is low, and the March paths into the macros are timed at speed. The slices are timed by their
# views, which hold both sides of their collars.
set_case_analysis 0 [get_pins u_mbist.running*/QN]

set sdc_dir [file dirname [info script]]
source $sdc_dir/boreray_kve.common.sdc
source $sdc_dir/boreray_kve_1ghz.system.sdc
source $sdc_dir/boreray_kve.scan_idle.sdc
