# CLOCKS
# The 1 GHz grade of the top. The ring and the TAP keep their clocks, and the host and mapping budgets are in the
# grade's system file.
set clk_period 1000
set ring_period 4000
set tck_period 20000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
create_clock -name tck -period $tck_period [get_ports tck]

# TEST CONTROLS
# The system holds both scan controls low, which also selects ring_clk at the ring clock mux.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set sdc_dir [file dirname [info script]]
source $sdc_dir/boreray_kve.common.sdc
source $sdc_dir/boreray_kve_1ghz.system.sdc
source $sdc_dir/boreray_kve.scan_idle.sdc
