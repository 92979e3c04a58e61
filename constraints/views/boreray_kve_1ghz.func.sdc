# CLOCKS
# A view holds raw arcs for every port that the mode times, for the chip to constrain. The model writer sets port
# delays and loads aside but counts an input driver into every arc, so only clocks and case analysis are given.
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
create_clock -name tck -period 20000 [get_ports tck]

# TEST CONTROLS
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_in*]
