# spdm_top, functional mode (ps, fF)

# clk: core, 1.2 GHz
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# ring_clk: register ring, 250 MHz
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 120 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# The clock gates' test enable and the scan flops' select are low in functional operation.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] spdm_top_ports.sdc]
