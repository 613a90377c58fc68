# Stage 6: global placement, design repair and the first timing
source [file dirname [info script]]/platform.tcl

load_stage $build/5_scan_swap.odb
global_connect
set_routing_layers -signal M2-M7 -clock M4-M7

# The reset mux cells are kept as they are from here on. Timed placement
# would otherwise size them or fold the inverter into the AO22.
lassign [reset_cells] reset_mux reset_inverter reset_sync
set_dont_touch [list [$reset_mux getName] [$reset_inverter getName]]

# The free area is about 40% full. A target density of 0.6 lets the datapath
# fill to its 57% without pulling cells into the channels.
global_placement -timing_driven -routability_driven -density 0.6

# Clock gates at their macros
# A gate drives nothing but the clock pin of its macro, so it is moved to just
# outside the halo in front of that pin, where the clock tree will meet it.
# The placer alone left some bank gates 20-50 um away. Detailed placement
# legalizes them later.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set clearance [expr {round(1.3 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    foreach driver [$net getITerms] {
      set gate [$driver getInst]
      if {![$driver isOutputSignal] || ![string match ICG* [[$gate getMaster] getName]]} {
        continue
      }
      set pin [$iterm getBBox]
      if {[$inst getOrient] eq "MY"} {
        set x [expr {[$pin xMax] + $clearance}]
      } else {
        set x [expr {[$pin xMin] - $clearance - [[$gate getMaster] getWidth]}]
      }
      $gate setLocation $x [$pin yMin]
      $gate setPlacementStatus PLACED
    }
  }
}

# Reset mux beside the reset synchronizer
# The sync flop of u_reset_sync, the AO22 and the test_mode inverter go side
# by side into the nearest row with room, on legal sites, and stay there as
# FIRM cells. The synchronized reset then leaves from one place, and every
# later repair buffers it from there.
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc free_span {x0 y0 x1 y1} {
  foreach box $::fixed_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}

set reset_group [list $reset_sync $reset_mux $reset_inverter]
set group_width 0
foreach inst $reset_group {
  incr group_width [[$inst getMaster] getWidth]
}
lassign [$reset_sync getLocation] sync_x sync_y
set rows [lsort -integer -index 0 [lmap row [$block getRows] {
  list [expr {abs([[$row getBBox] yMin] - $sync_y)}] $row
}]]
set spot ""
foreach entry [lrange $rows 0 19] {
  set row [lindex $entry 1]
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set start [expr {[$box xMin] + round(double($sync_x - [$box xMin]) / $site) * $site}]
  for {set step 0} {$step < 400 && $spot eq ""} {incr step} {
    set x [expr {$start + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site}]
    if {$x >= [$box xMin] && $x + $group_width <= [$box xMax] &&
        [free_span $x [$box yMin] [expr {$x + $group_width}] [$box yMax]]} {
      set spot [list $x [$box yMin] [$row getOrient]]
    }
  }
  if {$spot ne ""} {
    break
  }
}
if {$spot eq ""} {
  fail "reset mux: no free row span near [$reset_sync getName]"
}
lassign $spot x y orient
foreach inst $reset_group {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr x [[$inst getMaster] getWidth]
}

# Synthesis buffered the mux output for a placement it did not know. Its
# buffers and inverters come out, the loads that took the inverted reset move
# to one new inverter beside the mux, and repair_design builds both trees
# from there.
set reset_net [[$reset_mux findITerm Y] getNet]
lassign [tree_loads $reset_net] reset_loads reset_repeaters
foreach load $reset_loads {
  [lindex $load 0] disconnect
}
foreach inst $reset_repeaters {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
set inverted_loads {}
foreach load $reset_loads {
  lassign $load iterm inverted
  if {$inverted} {
    lappend inverted_loads $iterm
  } else {
    $iterm connect $reset_net
  }
}
if {[llength $inverted_loads]} {
  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx3_ASAP7_75t_R] reset_inverter]
  set inverted_net [odb::dbNet_create $block reset_inverted]
  [$inverter findITerm A] connect $reset_net
  [$inverter findITerm Y] connect $inverted_net
  foreach iterm $inverted_loads {
    $iterm connect $inverted_net
  }
  lassign [$reset_mux getLocation] x y
  $inverter setLocation $x [expr {$y + [[$reset_mux getMaster] getHeight]}]
  $inverter setPlacementStatus PLACED
}
puts "reset mux: [llength $reset_loads] loads ([llength $inverted_loads] inverted), [llength $reset_repeaters] buffers and inverters of synthesis removed"

estimate_parasitics -placement
repair_design
global_connect

# Setup repair with a margin
# Stitching the chains after this stage loads every QN with the next SI pin,
# which cost the worst clk paths about 30 ps in the first placements, so this
# repair aims 3% of the period beyond zero. The detailed placement stage
# repairs again once the chains are in.
set setup_margin [expr {0.03 * [get_property [get_clocks clk] period]}]
repair_timing -setup -setup_margin $setup_margin
global_connect

# Registers and clock gates at their macros
# Each macro input is traced back through buffers and inverters to the
# register or clock gate that drives it, and its distance from the pin edge of
# the macro is reported. They should sit in or near the channel in front of it.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc source_cell {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

set summary [open $reports/6_macro_neighbours.txt w]
puts $summary [format "%-36s %9s %8s %8s %8s" macro registers mean_um max_um gate_um]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set edge_x [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  array unset registers
  set gate_distance -
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set source [source_cell $net]
    if {$source eq ""} {
      continue
    }
    lassign [$source getLocation] x y
    set distance [expr {(abs($x - $edge_x) + max(0, [$box yMin] - $y, $y - [$box yMax])) / $dbu}]
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      set gate_distance [format %.1f $distance]
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      set registers([$source getName]) $distance
    }
  }
  set distances [lmap name [array names registers] {set registers($name)}]
  set count [llength $distances]
  set mean [expr {$count ? [tcl::mathop::+ {*}$distances] / $count : 0}]
  puts $summary [format "%-36s %9d %8.1f %8.1f %8s" [$inst getName] $count $mean \
    [tcl::mathfunc::max 0 {*}$distances] $gate_distance]
}
close $summary

# Timing at the slow corner
report_timing_stage $reports/6_global_place_timing.txt
report_reset_tree $reports/6_reset_tree.txt

# Density by region
# The regions of the floorplan, scaled to the core width as the macro stage
# does, with the planned cell density of each. A cell counts in the region of
# its centre, and the free area is the region less its macros and halos.
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_height [expr {[$core dy] / $dbu}]
set scale [expr {[$core dx] / $dbu / 266.4}]
set regions [list \
  west_strip        $region_west $region_bank 25 \
  bank_field        $region_bank $region_datapath 20 \
  datapath          $region_datapath $region_accumulator 57 \
  accumulator_field $region_accumulator $region_east 35 \
  east_strip        $region_east $region_end 30]
set bounds {}
foreach {name from to planned} $regions {
  lappend bounds $name [expr {$core_x0 + $from * $scale * $dbu}] [expr {$core_x0 + $to * $scale * $dbu}]
  set cell_area($name) 0.0
  set blocked($name) 0.0
  set region_registers($name) 0
}
proc region_of {x} {
  foreach {name x0 x1} $::bounds {
    if {$x < $x1} {
      return $name
    }
  }
  return [lindex $::bounds end-2]
}

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set halo [$inst getHalo]
    set y_extent [expr {([$box dy] + [$halo yMin] + [$halo yMax]) / $dbu}]
    foreach {name x0 x1} $bounds {
      set overlap [expr {min($x1, [$box xMax] + [$halo xMax]) - max($x0, [$box xMin] - [$halo xMin])}]
      if {$overlap > 0} {
        set blocked($name) [expr {$blocked($name) + $overlap / $dbu * $y_extent}]
      }
    }
    continue
  }
  set region [region_of [expr {([$box xMin] + [$box xMax]) / 2}]]
  set cell_area($region) [expr {$cell_area($region) + [$box dx] * [$box dy] / $dbu / $dbu}]
  if {[regexp {^(SDF|DFF)} [$master getName]]} {
    incr region_registers($region)
    set unit [lindex [split [$inst getName] .] 0]
    if {![info exists unit_registers($unit)]} {
      foreach {other x0 x1} $bounds {
        set unit_registers($unit,$other) 0
      }
      set unit_registers($unit) 0
    }
    incr unit_registers($unit)
    incr unit_registers($unit,$region)
  }
}

set summary [open $reports/6_density.txt w]
puts $summary [format "%-18s %8s %9s %9s %9s %8s %8s" region x_um free_um2 cells_um2 registers density planned]
foreach {name from to planned} $regions {
  set free [expr {($to - $from) * $scale * $core_height - $blocked($name)}]
  puts $summary [format "%-18s %8s %9.0f %9.0f %9d %7.0f%% %7d%%" $name \
    [format %.0f-%.0f [expr {$from * $scale}] [expr {$to * $scale}]] $free $cell_area($name) $region_registers($name) \
    [expr {100 * $cell_area($name) / $free}] $planned]
}
puts $summary ""
puts $summary "registers of each unit by region (%)"
puts $summary [format "%-24s %9s %6s %6s %6s %6s %6s" unit registers west bank data acc east]
foreach unit [lsort [array names unit_registers -regexp {^[^,]+$}]] {
  set shares {}
  foreach {name x0 x1} $bounds {
    lappend shares [expr {100.0 * $unit_registers($unit,$name) / $unit_registers($unit)}]
  }
  puts $summary [format "%-24s %9d %6.0f %6.0f %6.0f %6.0f %6.0f" $unit $unit_registers($unit) {*}$shares]
}
close $summary
puts [exec cat $reports/6_density.txt]

write_db $build/6_global_place.odb

# Congestion estimate
# A global route of the placed cells, after the checkpoint is written so that
# its routes stay out of it. The unbuffered clocks are left out, since the
# clock tree replaces them.
tee -file $reports/6_congestion.txt [list global_route -skip_large_fanout_nets 1000 -allow_congestion -verbose \
  -congestion_report_file $reports/6_congestion.rpt]
