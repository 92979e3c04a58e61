# CLOCKS
# A view holds raw arcs for every port that the mode times, for the chip to constrain. The model writer sets port
# delays and loads aside but counts an input driver into every arc, so only clocks and case analysis are given.
# The ring clock mux selects clk in test mode, so ring_clk has no clock here.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name tck -period 20000 [get_ports tck]

# TEST CONTROLS
# scan_en stays free, so that the view holds its checks at every scan flop.
set_case_analysis 1 [get_ports test_mode]
