# Scan ports

source /opt/signoff/sdc.tcl

# Hold allowance on inputs
# Only the flow sets input_hold_allowance; sign-off's minimum input delay is 0.
if {![info exists input_hold_allowance]} {
  set input_hold_allowance 0
}
set input_min [expr {-$input_hold_allowance}]

# The scan ports have no budget in the specification. We give the tester 20% of the
# period each way (2 ns at the 100 MHz shift clock), and keep the same share at the
# functional clocks, where the chains are stitched but idle.
set clk_edge [at_mean_arrival clk]
set clk_budget [expr {0.2 * [get_property [get_clocks clk] period]}]
set hclk_edge [at_mean_arrival hclk]
set hclk_budget [expr {0.2 * [get_property [get_clocks hclk] period]}]

# Chains 0 to 6 on clk
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$clk_edge -max $clk_budget $clk_scan_inputs
set_input_delay {*}$clk_edge -min $input_min $clk_scan_inputs

set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$clk_edge -max $clk_budget $clk_scan_outputs
set_output_delay {*}$clk_edge -min 0 $clk_scan_outputs

# Chain 7 on hclk
set_input_delay {*}$hclk_edge -max $hclk_budget [get_ports {scan_in[7]}]
set_input_delay {*}$hclk_edge -min $input_min [get_ports {scan_in[7]}]
set_output_delay {*}$hclk_edge -max $hclk_budget [get_ports {scan_out[7]}]
set_output_delay {*}$hclk_edge -min 0 [get_ports {scan_out[7]}]

# Scan enable and test mode reach both domains. The mode files hold them by case
# analysis. They count from clk alone, and the flow file bounds all their paths by
# the shift period less the tester's share and cuts the hold of scan_en into hclk
# registers. Counted from hclk, the paths into clk registers would leave the buffer
# tree across the die only about 400 ps.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_edge -max $clk_budget $test_controls
set_input_delay {*}$clk_edge -min $input_min $test_controls
