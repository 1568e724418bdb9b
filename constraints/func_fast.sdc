# functional mode, 1.1 GHz grade (the fast grade): clk at 909 ps, setup uncertainty 3% of the period.
# The block is implemented against these constraints.
# clocks
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27.27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# ports, derates and crossings, shared by both grades
source [file join [file dirname [info script]] func_interface.sdc]
