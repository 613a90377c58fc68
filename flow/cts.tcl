# Stage 9: clock trees for clk and hclk
source [file dirname [info script]]/platform.tcl

load_stage $build/placed.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# Clock wires are estimated as M5, where the tree will be routed. The
# platform's clock value (51 ohm/um) is close to M2 and overstates the
# insertion delay by about half.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Instances named like a net
# The scan enable tree of the stitch stage names each buffer like the net it
# drives, which Verilog readers refuse (a cell and a wire of one name). Such
# instances get the suffix _driver here, ahead of the stages that write
# netlists.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename ${name}_driver
    incr renamed
  }
}
puts "instances renamed apart from their nets: $renamed"

# Macro clock pins
# Every macro clock pin must be driven by its own clock gate, so that the tree
# builder meets the macro only as the single load of a gated branch and
# balances that branch with the registers. A macro clocked straight from the
# tree would go onto a separate macro tree.
set gated_macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match *clk [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [[$candidate getInst] getMaster]
      }
    }
    if {$driver eq "" || ![string match ICG* [$driver getName]]} {
      fail "clock pin [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
    }
    incr gated_macros
  }
}
puts "macro clock pins behind clock gates: $gated_macros"

# Tree
# LVT buffers from x4 to x16 only. The skew bound keeps the builder from
# spending skew on data paths, which would move the port registers away from
# the mean arrival that the port budgets count from.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# The skew and slew bounds (30 ps and 60 ps) are options of the router's own
# tree builder; they come from the tool settings in CTS_TOOL_OPTIONS.
set tree_options {}
if {[info exists ::env(CTS_TOOL_OPTIONS)]} {
  set tree_options $::env(CTS_TOOL_OPTIONS)
}
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf BUFx16f_ASAP7_75t_L \
  -apply_ndr none \
  {*}$tree_options

# Legalize the new buffers
detailed_placement
global_connect
if {[catch {check_placement -verbose} message]} {
  fail "placement after the clock tree is not legal: $message"
}

# Tree reports
estimate_parasitics -placement
set report $reports/9_cts_clocks.txt
report_clock_latency > $report
report_clock_skew >> $report
report_clock_skew -hold >> $report
report_worst_slack -max >> $report
report_tns >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
puts [exec cat $report]
report_reset_tree $reports/9_reset_tree.txt

write_db $build/9_cts.odb
