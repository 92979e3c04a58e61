# CLOCK
# The slice's timing views hold raw arcs for every port. Drivers, uncertainty, budgets and case analysis are left
# to the top, which applies its own in each mode. The views serve every mode of the top, whose case analysis holds
# the scan pins.
create_clock -name clk -period 1111 [get_ports clk]
