# Port budgets in functional mode, counted from the mean clock arrival at the registers

source /opt/signoff/sdc.tcl

# Hold allowance on inputs
# Only the flow sets input_hold_allowance; sign-off's minimum input delay is 0.
if {![info exists input_hold_allowance]} {
  set input_hold_allowance 0
}
set input_min [expr {-$input_hold_allowance}]

# Tap inputs and monitor outputs, at the budgets of the speed grade
set clk_edge [at_mean_arrival clk]

set tap_inputs [get_ports {tx_tap_* rx_tap_*}]
set_input_delay {*}$clk_edge -max [dict get $grade tap_input] $tap_inputs
set_input_delay {*}$clk_edge -min $input_min $tap_inputs

set monitor_outputs [get_ports {tx_mon_* rx_mon_*}]
set_output_delay {*}$clk_edge -max [dict get $grade monitor_output] $monitor_outputs
set_output_delay {*}$clk_edge -min 0 $monitor_outputs

# AHB-Lite slave and interrupt
set hclk_edge [at_mean_arrival hclk]

set ahb_input_delay 900
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hready hwdata*}]
set_input_delay {*}$hclk_edge -max $ahb_input_delay $ahb_inputs
set_input_delay {*}$hclk_edge -min $input_min $ahb_inputs

set ahb_outputs [get_ports {hrdata* hreadyout hresp irq}]
set_output_delay {*}$hclk_edge -max 900 $ahb_outputs
set_output_delay {*}$hclk_edge -min 0 $ahb_outputs
