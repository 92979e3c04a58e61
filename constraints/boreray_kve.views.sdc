# CLOCKS
# The top's timing views hold raw arcs for every port in every mode, for the chip to constrain. The model writer sets
# port delays, loads and derates aside but counts an input driver into every arc, so only the clocks are given here.
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
create_clock -name tck -period 20000 [get_ports tck]
