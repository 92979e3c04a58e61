# CLOCK
# The slice's timing views hold raw arcs for every port. Drivers, derates, uncertainty, budgets and case analysis
# are left to the top, which applies its own in each mode.
create_clock -name clk -period 1111 [get_ports clk]
