# The bad case's clock, with data_in counted from the register that sign-off
# chose and data_out from a slice register named by hand.
create_clock -name clk -period 150 [get_ports clk]
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports data_in]
set_output_delay -clock clk -reference_pin [get_pins u_slice_0/capture/CLK] 0 [get_ports data_out]
