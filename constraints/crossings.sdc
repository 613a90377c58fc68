# Asynchronous inputs and clock domain crossings

# Every crossing is bounded by one period of the clock that captures it. A synchronizer
# first stage then keeps a whole period to resolve, and held handshake data, which is
# taken two edges after its request reaches the first stage, has settled long before.
# Any other path between the clocks is timed as an ordinary one, and fails.
set clk_period [get_property [get_clocks clk] period]
set hclk_period [get_property [get_clocks hclk] period]

# First stages of the ske_sync instances, by the domain that captures them
proc first_stages {clock} {
  set stages {}
  foreach cell [all_registers -clock $clock -cells] {
    if {[string match *meta* [get_full_name $cell]]} {
      lappend stages $cell
    }
  }
  return $stages
}
set clk_first_stages [first_stages clk]
set hclk_first_stages [first_stages hclk]

# rst_n is asserted asynchronously into the reset synchronizer, and in test mode it
# reaches the clk registers directly. It has no clock, so only its delay is bounded.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Synchronizer first stages from hclk (hresetn, the start request and the result
# acknowledge) sample asynchronously by design, so only the delay is bounded.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to $clk_first_stages
set_false_path -hold -from [get_clocks hclk] -to $clk_first_stages

# hresetn enters its clk synchronizer with the input delay of the AHB-Lite ports,
# which is spent outside the block, so its bound is one period on top of that delay.
# Its hold is cut with the other hclk paths above.
set_max_delay [expr {$ahb_input_delay + $clk_period}] -ignore_clock_latency -from [get_ports hresetn] -to $clk_first_stages

# Synchronizer first stages from clk (the main reset flag, the start acknowledge and
# the result request) likewise.
set_max_delay $hclk_period -ignore_clock_latency -from [get_clocks clk] -to $hclk_first_stages
set_false_path -hold -from [get_clocks clk] -to $hclk_first_stages

# Registers held across a handshake, by name. Synthesis appends a cell suffix
# ($_SDFFE_PP0P_ and the like) and may add _q, so each pattern ends in a wildcard.
# A pattern that matches nothing stops here, because its crossing would then be
# timed as an ordinary single-cycle path between unrelated clocks.
proc held_registers {clock patterns {except {}}} {
  set held {}
  foreach pattern $patterns {
    set matched 0
    foreach cell [all_registers -clock $clock -cells] {
      set name [get_full_name $cell]
      if {[string match $pattern $name] && ![string match $except $name]} {
        lappend held $cell
        incr matched
      }
    }
    if {!$matched} {
      error "crossings.sdc: no $clock register matches $pattern"
    }
  }
  return $held
}

# Frame count, band floor and run tag are held by hclk while the start request is
# high, and the sequencer copies them only after its synchronizer has seen the request.
set start_words [held_registers hclk {u_regs.frames* u_regs.band* u_regs.run_tag*}]
set_max_delay $clk_period -ignore_clock_latency -from $start_words -to [get_clocks clk]
set_false_path -hold -from $start_words -to [get_clocks clk]

# Results and their tag are held by clk while the result request is high, and the
# slave takes them only after its synchronizer has seen the request. The request
# itself goes to its first stage above.
set result_words [held_registers clk {u_sequencer.result_*} u_sequencer.result_req*]
set_max_delay $hclk_period -ignore_clock_latency -from $result_words -to [get_clocks hclk]
set_false_path -hold -from $result_words -to [get_clocks hclk]
