# UNCERTAINTY
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# CLOCK SLEW
set_max_transition -clock_path 80 [all_clocks]

# DERATES
# The timing views are written with the same file, so it stands alone.
source $sdc_dir/kve_slice.derates.sdc

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean arrival of clk at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# BOUNDARY WITH THE TOP
# Both sides of the boundary are registered. The sending level has the first 40% of the cycle for clock to output
# and wire, and the receiving level the other 60% for wire and setup, so each level closes alone.
set inputs [get_ports {rst_n req_valid req_kind* req_tag* req_set* req_length* req_key* req_location* rsp_credit mbist_start}]
set outputs [get_ports {req_credit rsp_valid rsp_kind* rsp_tag* rsp_hit rsp_last rsp_length* rsp_location* rsp_key* slice_ready mbist_done mbist_fail*}]
set_input_delay {*}$core -max [expr {0.4 * $period}] $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max [expr {0.6 * $period}] $outputs
set_output_delay {*}$core -min 0 $outputs
