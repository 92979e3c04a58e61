# CLOCKS
# The ring clock mux selects clk in test mode, so the ring domain runs on clk and ring_clk has no clock here.
set clk_period 10000
set ring_period $clk_period
set tck_period 20000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period $tck_period [get_ports tck]

# TEST CONTROLS
# Shift holds test_mode and scan_en high, so only the chains are timed between the flops.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

set sdc_dir [file dirname [info script]]
source $sdc_dir/boreray_kve.common.sdc
source $sdc_dir/boreray_kve.scan.sdc
