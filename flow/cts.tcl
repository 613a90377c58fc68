# Stage 9: clock trees for clk and hclk
source [file dirname [info script]]/platform.tcl

load_stage $build/placed.odb
set block [ord::get_db_block]
set db [ord::get_db]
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

# A macro clock pin loads its gate with 25 fF, as much as 40 register clock
# pins, so each gate is moved next to its pin, where the wire adds nothing.
set dbu [$block getDbUnitsPerMicron]
set macro_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_gates $inst
    }
  }
}
foreach gate $macro_gates {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set pin_box [$iterm getBBox]
      $gate setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    }
  }
}
detailed_placement

# Macro clocks ahead of the registers
# Every macro input asks for 50 ps of hold, 55 ps at FF with the derate, and
# with the macros clocked at the registers' mean arrival 1,173 of their inputs
# missed hold before repair, by up to 57 ps, so that repair put one or two
# buffers on each (5,137 hold buffers in all, 54.7% utilization). The macro
# clock should instead come early by about that much. The tree builder
# balances the time behind the design's own gates and buffers, so each macro
# gate is given a chain of buffers to its macro while the tree is built, and
# the chain is taken out afterwards: the builder feeds the gate earlier by the
# chain's delay, and the macro clock pin keeps that lead. A BUFx12f drives
# each macro clock pin, since a macro pin loads its gate with 25 fF, which
# even an ICGx5 brings only to 85 ps at SS. The reads out of the
# macros start earlier too, and the writes into them are one short wire from
# a bank-side register.
set chain_length 4
set chain_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set driver_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set chains {}
foreach gate $macro_gates {
  set gclk_net [[$gate findITerm GCLK] getNet]
  foreach iterm [$gclk_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro_pin $iterm
    }
  }
  lassign [$gate getLocation] x y
  set previous $gclk_net
  set cells {}
  for {set link 0} {$link < $chain_length} {incr link} {
    set buffer [odb::dbInst_create $block $chain_master macro_delay_[$gate getId]_$link]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block macro_delay_[$gate getId]_$link]
    [$buffer findITerm Y] connect $previous
    lappend cells $buffer
  }
  set driver [odb::dbInst_create $block $driver_master macro_clock_driver_[$gate getId]]
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  [$driver findITerm A] connect $previous
  set driver_net [odb::dbNet_create $block macro_clock_[$gate getId]]
  $driver_net setSigType CLOCK
  $macro_pin disconnect
  $macro_pin connect $driver_net
  [$driver findITerm Y] connect $driver_net
  lappend chains [list $gate $driver $cells]
}
global_connect
detailed_placement

# Clock gates beside their registers
# The placer leaves out nets of high fanout, so a unit gate with a thousand
# registers lands wherever its enable pulls it. Each gate with more than one
# load is moved to the centroid of its loads and legalized from there, so
# that its branch of the tree starts where its registers are.
proc gate_loads_centroid {inst} {
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    fail "clock gate [$inst getName] drives nothing"
  }
  set loads 0
  set x_sum 0.0
  set y_sum 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
    incr loads
  }
  return [list $loads [expr {$x_sum / $loads}] [expr {$y_sum / $loads}]]
}

set clock_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_gates $inst
  }
}
set moved_gates 0
foreach inst $clock_gates {
  lassign [gate_loads_centroid $inst] loads x y
  if {$loads > 1} {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    incr moved_gates
  }
}
detailed_placement
puts "clock gates moved to the centroid of their loads: $moved_gates"

set units [$block getDbUnitsPerMicron]
set gate_report [open $reports/9_clock_gates.txt w]
puts $gate_report [format "%-60s %6s %9s" gate loads "distance_um"]
set distance_sum 0.0
set distance_worst 0.0
foreach inst $clock_gates {
  lassign [gate_loads_centroid $inst] loads x y
  lassign [$inst getLocation] gate_x gate_y
  set distance [expr {(abs($gate_x - $x) + abs($gate_y - $y)) / $units}]
  puts $gate_report [format "%-60s %6d %9.1f" [$inst getName] $loads $distance]
  set distance_sum [expr {$distance_sum + $distance}]
  set distance_worst [expr {max($distance_worst, $distance)}]
}
puts $gate_report [format "gates %d, mean distance from the loads' centroid %.1f um, largest %.1f um" \
  [llength $clock_gates] [expr {[llength $clock_gates] ? $distance_sum / [llength $clock_gates] : 0}] $distance_worst]
close $gate_report
puts [exec tail -1 $reports/9_clock_gates.txt]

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
# No cell of the tree drives more than 40 um of wire. Release 1.1's top net
# ran 211 um from one BUFx8 and reached 106 ps at TT.
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf BUFx16f_ASAP7_75t_L \
  -apply_ndr none \
  -distance_between_buffers 40 \
  {*}$tree_options

# Macro chains out
# The macro pins go back on their gates' outputs. The lead they keep is
# written to the report of the tree.
# The tree may have buffered a chain's nets too, so every buffer between the
# gate and the macro's driver goes with the chain.
proc remove_buffers_below {net} {
  set removed 0
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match BUF* [[$load getMaster] getName]] || \
        [string match macro_clock_driver_* [$load getName]]} {
      continue
    }
    set output [[$load findITerm Y] getNet]
    if {$output ne "NULL"} {
      incr removed [remove_buffers_below $output]
      odb::dbNet_destroy $output
    }
    odb::dbInst_destroy $load
    incr removed
  }
  return $removed
}
estimate_parasitics -placement
set chain_delays {}
set chain_cells_removed 0
foreach chain $chains {
  lassign $chain gate driver cells
  lappend chain_delays [expr {[get_property [get_pins "[$driver getName]/A"] arrival_max_rise] - \
    [get_property [get_pins "[$gate getName]/GCLK"] arrival_max_rise]}]
  [$driver findITerm A] disconnect
  set gclk_net [[$gate findITerm GCLK] getNet]
  incr chain_cells_removed [remove_buffers_below $gclk_net]
  [$driver findITerm A] connect $gclk_net
}
set chain_delays [lsort -real $chain_delays]
puts [format "macro clock chains removed: %d with %d buffers, delay %.1f to %.1f ps at SS" [llength $chains] \
  $chain_cells_removed [lindex $chain_delays 0] [lindex $chain_delays end]]

# Clock gates sized to their loads
# The tree leaves a small group of registers on its gate's own output, and an
# ICGx1 with six registers brings their clock pins to 62 ps at SS. A gate
# whose loads see more than 50 ps takes the next size, up to ICGx5, which
# leaves room under the SDC's limit for the routed wires.
proc worst_load_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}
set gate_sizes {}
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set resized 0
  foreach inst [$block getInsts] {
    if {![regexp {^ICGx([1-4])_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> size vt]} {
      continue
    }
    if {[worst_load_slew $inst] > 50.0} {
      replace_cell $inst ICGx[expr {$size + 1}]_ASAP7_75t_$vt
      incr resized
    }
  }
  lappend gate_sizes $resized
  if {$resized == 0} {
    break
  }
}
puts "clock gates resized by round: $gate_sizes"


# Spare registers are kept as they are from here on
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set_dont_touch $inst
  }
}

# Every input of every cell must be on a net
set open_inputs {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend open_inputs "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_inputs]} {
  fail "[llength $open_inputs] inputs on no net after the tree, such as [lindex $open_inputs 0]"
}

# Legalize the new buffers and gates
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

check_slvt_share 9_cts
write_db $build/9_cts.odb
