# TESTER PORTS
# The tester drives and strobes every core port at 100 MHz, the ring ports too, because the ring runs on clk here.
# The chains are stitched after global placement. Until then scan_out is tied low and its delays bound nothing.
set inputs [get_ports {cmd_valid cmd_data* cmd_last cpl_ready map_req_ready map_rsp_valid map_rsp_data* ring_in_data* ring_in_frame scan_en scan_in*}]
set outputs [get_ports {cmd_ready cpl_valid cpl_data* cpl_last map_req_valid map_req_data* map_rsp_ready ring_out_data* ring_out_frame scan_out*}]
set_input_delay {*}$core -max 4000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 4000 $outputs
set_output_delay {*}$core -min 0 $outputs
