# The slice's func constraints with every port budget counted from the clock's edge, as before the tree.
set period 1111
create_clock -name clk -period $period [get_ports clk]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_max_transition -clock_path 80 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_propagated_clock [get_clocks {clk}]
set_input_delay -clock clk -max 444.4 [get_ports {rst_n req_valid req_kind* req_tag* req_set* req_length* req_key* req_location* rsp_credit mbist_start}]
set_input_delay -clock clk -min 0 [get_ports {rst_n req_valid req_kind* req_tag* req_set* req_length* req_key* req_location* rsp_credit mbist_start}]
set_output_delay -clock clk -max 666.6 [get_ports {req_credit rsp_valid rsp_kind* rsp_tag* rsp_hit rsp_last rsp_length* rsp_location* rsp_key* slice_ready mbist_done mbist_fail*}]
set_output_delay -clock clk -min 0 [get_ports {req_credit rsp_valid rsp_kind* rsp_tag* rsp_hit rsp_last rsp_length* rsp_location* rsp_key* slice_ready mbist_done mbist_fail*}]
set_case_analysis 0 [get_ports scan_in*]
set_output_delay -clock clk -max 666.6 [get_ports scan_out*]
set_output_delay -clock clk -min 0 [get_ports scan_out*]
set_false_path -to [get_ports scan_out*]
