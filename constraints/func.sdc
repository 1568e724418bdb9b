# functional mode, 1.0 GHz grade (the released grade): clk at 1000 ps, setup uncertainty 3% of the period
# clocks
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# ports, derates and crossings, shared by both grades
source [file join [file dirname [info script]] func_interface.sdc]
