# A weak clock driver into a slice whose clock chain has a 100 um wire.
create_clock -name clk -period 1111 [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
set_max_transition -clock_path 80 [all_clocks]
