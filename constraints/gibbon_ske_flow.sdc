# Synthesis, placement, clock tree and repair
# One layout serves both grades, so it is built at the 1.25 GHz grade's period
# and budgets, which are the tighter ones.

set speed_grade 1250

# Hold on input ports
# Sign-off times each corner in a session of its own and counts the input
# delays from that corner's mean clock arrival, which read hold on input paths
# 5 ps lower at FF than the flow does with both corners loaded (run record
# 223: +9.2 ps on scan_in[4] where the flow read +14.0). The flow therefore
# repairs inputs as if they arrived 6 ps earlier.
set input_hold_allowance 6
set constraints [file dirname [info script]]
source $constraints/clocks_func.sdc

# scan_en and test_mode have no case analysis here, so the functional clocks also
# time the scan chains and the reset bypass, and repair fixes their hold.
source $constraints/derates.sdc
source $constraints/boundary.sdc
source $constraints/ports_func.sdc
source $constraints/scan.sdc
source $constraints/crossings.sdc

# Output slew
# A port's driver is sized for the neighbour's 4 fF and the wire to the pin.
# Without a limit repair left an INVx1 at hrdata[0] with 132 ps at SS, whose
# arc the timing model missed by 7 ps.
set_max_transition 60 [all_outputs]

# Test controls bounded by the shift period
# scan_en and test_mode are held in functional operation and change only while
# shifting, at 100 MHz. Their paths are bounded by the shift period less the
# tester's 20% rather than by a clk cycle, so that repair sizes their trees for
# the electrical limits alone. The bound replaces the crossing bounds on these
# paths too, and their hold checks stay.
set shift_period 10000
set_max_delay [expr {0.8 * $shift_period}] -from [get_ports {scan_en test_mode}]

# scan_en also reaches the scan enables of the hclk registers. It counts from clk,
# so its hold against the unrelated hclk edges is cut.
set_false_path -hold -from [get_ports scan_en] -to [get_clocks hclk]
