# BUDGETS OF THE 1 GHZ GRADE
# The host-interface block and the mapping engine run at the grade's clock, so their external delays keep their
# share of the period: 445 and 555 of 1,111 ps become 401 and 500 of 1,000, rounded up. The ring keeps its clock
# and budget.

# COMMAND AND COMPLETION
set_input_delay {*}$core -max 401 [get_ports {cmd_valid cmd_data* cmd_last cpl_ready}]
set_input_delay {*}$core -min 0 [get_ports {cmd_valid cmd_data* cmd_last cpl_ready}]
set_output_delay {*}$core -max 401 [get_ports {cmd_ready cpl_valid cpl_data* cpl_last}]
set_output_delay {*}$core -min 0 [get_ports {cmd_ready cpl_valid cpl_data* cpl_last}]

# MAPPING ENGINE
set_input_delay {*}$core -max 500 [get_ports {map_req_ready map_rsp_valid map_rsp_data*}]
set_input_delay {*}$core -min 0 [get_ports {map_req_ready map_rsp_valid map_rsp_data*}]
set_output_delay {*}$core -max 500 [get_ports {map_req_valid map_req_data* map_rsp_ready}]
set_output_delay {*}$core -min 0 [get_ports {map_req_valid map_req_data* map_rsp_ready}]

# RING
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 1800 [get_ports {ring_in_data* ring_in_frame}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_data* ring_in_frame}]
set_output_delay {*}$ring -max 1800 [get_ports {ring_out_data* ring_out_frame}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_data* ring_out_frame}]

# RING AND CORE
# Ring writes and mirror refreshes cross by request and acknowledge through two-flop synchronizers, with the data
# held until the acknowledge, so these paths are bounded by one period of the capturing clock and their hold is not
# timed.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $ring_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
