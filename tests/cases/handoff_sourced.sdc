# A mode's constraints that take their budgets from the sign-off installation's sdc.tcl, which the hand-off does not hold.
create_clock -name clk -period 1111 [get_ports clk]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 445 [get_ports {cmd_valid cmd_data* cmd_last cpl_ready}]
set_input_delay {*}$core -min 0 [get_ports {cmd_valid cmd_data* cmd_last cpl_ready}]
set_output_delay {*}$core -max 445 [get_ports {cmd_ready cpl_valid cpl_data* cpl_last}]
set_output_delay {*}$core -min 0 [get_ports {cmd_ready cpl_valid cpl_data* cpl_last}]
