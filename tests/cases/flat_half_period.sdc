source constraints/neuse_mrg.func.sdc

# CLK AT HALF ITS PERIOD
create_clock -name clk -period [expr {[get_property [get_clocks clk] period] / 2}] [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
