# Functional clocks

source [file dirname [info script]]/grades.sdc

create_clock -name clk -period [dict get $grade clk_period] [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Clock-tree slew
# 75 ps at SS keeps every tree pin within 60 ps at TT where at most 28 ps of
# its slew comes from the wire, since the cells' part is 1.47 times slower at SS
set_max_transition -clock_path 75 [get_clocks {clk hclk}]
