# Synthesis, placement, clock tree and repair

set constraints [file dirname [info script]]
source $constraints/clocks_func.sdc

# scan_en and test_mode are left free, so the functional clocks also time the shift
# paths and the reset bypass, and repair fixes their hold.
source $constraints/derates.sdc
source $constraints/boundary.sdc
source $constraints/ports_func.sdc
source $constraints/scan.sdc
source $constraints/crossings.sdc

# scan_en counts from clk and also reaches the scan enables of the hclk registers.
# The mode files hold it still, but here it would be timed against the unrelated hclk
# edges, so it gets the crossing bound of one hclk period, with hold cut.
set_max_delay $hclk_period -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks hclk]
set_false_path -hold -from [get_ports scan_en] -to [get_clocks hclk]
