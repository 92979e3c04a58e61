# UNCERTAINTY
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# CLOCK SLEW
set_max_transition -clock_path 80 [all_clocks]

# DERATES
# The timing views are written with the same file, so it stands alone.
source $sdc_dir/boreray_kve.derates.sdc

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {cmd_ready cpl_valid cpl_data* cpl_last map_req_valid map_req_data* map_rsp_ready}]
set_load 10 [get_ports {ring_out_data* ring_out_frame tdo scan_out*}]

# Port budgets count from the mean arrival of each clock at its registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# TAP
set tap [at_mean_arrival tck]
set_input_delay {*}$tap -max 9000 [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max 9000 [get_ports tdo]
set_output_delay {*}$tap -min 0 [get_ports tdo]

# RESET INPUTS
# Each reset asserts asynchronously and is released through a synchronizer of its own domain (trst_n straight at the
# TAP flops), so it is bounded by one period of that domain in place of a budget, and its removal is not timed.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_max_delay $tck_period -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports {rst_n ring_rst_n trst_n}]

# TAP AND CORE
# Requests and acknowledges cross through two-flop synchronizers and the data stays put until the acknowledge, so
# these paths are bounded by one period of the capturing clock and their hold is not timed.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay $tck_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
