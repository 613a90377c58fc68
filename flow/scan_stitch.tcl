# Stage 7: scan chains and the scan enable tree
source [file dirname [info script]]/platform.tcl

load_stage $build/6_global_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Scan flops by clock
set flops(clk) {}
set flops(hclk) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![info exists flops($port)]} {
    fail "[$inst getName] is clocked from '$port', not from clk or hclk"
  }
  lappend flops($port) $inst
}

# Order along a serpentine
# The die is cut into vertical stripes, and the order runs up one stripe and
# down the next (lsort is stable), so that equal pieces of it are compact.
# Items are cells or cell pins.
proc serpentine_order {items stripes} {
  set die [$::block getDieArea]
  set width [expr {double([$die dx]) / $stripes}]
  set keyed {}
  foreach item $items {
    if {[string match *dbITerm* $item]} {
      lassign [[$item getInst] getLocation] x y
    } else {
      lassign [$item getLocation] x y
    }
    set stripe [expr {min($stripes - 1, int(($x - [$die xMin]) / $width))}]
    if {$stripe % 2} {
      set y [expr {-$y}]
    }
    lappend keyed [list $stripe $y $item]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

# Chains 0-6 share the clk flops in equal pieces, chain 7 takes the hclk flops
set clk_order [serpentine_order $flops(clk) 28]
set clk_chains 7
set total [llength $clk_order]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * $total / $clk_chains}]
  set last [expr {($chain + 1) * $total / $clk_chains - 1}]
  set members($chain) [lrange $clk_order $first $last]
}
set members(7) [serpentine_order $flops(hclk) 4]

# No chain may end on the first stage of a synchronizer, whose output would
# then reach a port. Such a flop trades places with its predecessor.
proc first_stage {inst} {
  return [regexp {(^|[./])meta(\\?\[[0-9]+\\?\])?(\$|$)} [$inst getName]]
}
for {set chain 0} {$chain < 8} {incr chain} {
  set length [llength $members($chain)]
  if {$length < 2} {
    fail "chain $chain has $length flops"
  }
  set last [expr {$length - 1}]
  while {$last > 0 && [first_stage [lindex $members($chain) end]]} {
    set tail [lindex $members($chain) end]
    set members($chain) [lreplace $members($chain) end end]
    set members($chain) [linsert $members($chain) $last-1 $tail]
    incr last -1
  }
  if {[first_stage [lindex $members($chain) end]]} {
    fail "chain $chain can only end on a synchronizer"
  }
}

# Drivers of a net that no longer has loads are removed, back to the tie cell
proc remove_dead_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {$used} {
      continue
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_net $input
    }
  }
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Stitch
# QN feeds the next SI, so every step of a chain inverts.
set listing [open $reports/7_scan_chains.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $previous
  }
  foreach inst $members($chain) {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # The last flop drives its port through a buffer beside it, so that the long
  # wire to the south edge does not load its functional output
  set last [lindex $members($chain) end]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_R] "scan_out_buffer_$chain"]
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  set net [odb::dbNet_create $block "scan_out_$chain"]
  $port connect $net
  [$buffer findITerm Y] connect $net
  if {$old ne "NULL"} {
    remove_dead_net $old
  }
  set clock [expr {$chain < 7 ? "clk" : "hclk"}]
  puts $listing "chain $chain $clock [llength $members($chain)]"
  foreach inst $members($chain) {
    puts $listing "  [$inst getName]"
  }
}
close $listing

# Scan enable tree
# Buffering that earlier repairs put on scan_en is taken out first, and every
# SE pin of a scan flop and every test enable of a clock gate then hangs on a
# tree of its own, 24 flops or 6 gates to a buffer. Two wide levels came out
# faster than four narrow ones, since most of the delay is the wire from the
# south-east corner. Buffers sit at the centres of their loads and
# repair_design sizes them.
proc collect_loads {net inverted} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      lappend ::scan_en_buffers $inst
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        collect_loads $next [expr {$inverted ^ [regexp {^(INV|CKINV)} $master]}]
      }
    } elseif {$inverted} {
      fail "scan_en reaches [$inst getName] inverted"
    } else {
      lappend ::scan_en_loads $iterm
    }
  }
}

set scan_en [[$block findBTerm scan_en] getNet]
set scan_en_buffers {}
set scan_en_loads {}
collect_loads $scan_en 0
foreach iterm $scan_en_loads {
  $iterm disconnect
}
foreach inst $scan_en_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}
set gate_enables {}
foreach iterm $scan_en_loads {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gate_enables $iterm
  } elseif {![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
    fail "scan_en drives [[$iterm getInst] getName], neither a scan flop nor a clock gate"
  }
}
set flop_enables {}
foreach chain [array names members] {
  foreach inst $members($chain) {
    lappend flop_enables [$inst findITerm SE]
  }
}

proc build_tree {sinks leaf_fanout fanout name} {
  set leaf [$::db findMaster BUFx4f_ASAP7_75t_R]
  set upper [$::db findMaster BUFx12f_ASAP7_75t_R]
  set level 0
  while {[llength $sinks] > ($level ? $fanout : $leaf_fanout)} {
    if {$level} {
      set group_size $fanout
    } else {
      set group_size $leaf_fanout
    }
    set ordered [serpentine_order $sinks 16]
    set drivers {}
    for {set first 0} {$first < [llength $ordered]} {incr first $group_size} {
      set group [lrange $ordered $first [expr {$first + $group_size - 1}]]
      set buffer_name "${name}_${level}_[expr {$first / $group_size}]"
      set inst [odb::dbInst_create $::block [expr {$level ? $upper : $leaf}] $buffer_name]
      set net [odb::dbNet_create $::block $buffer_name]
      [$inst findITerm Y] connect $net
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        $iterm connect $net
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $inst setPlacementStatus PLACED
      lappend drivers [$inst findITerm A]
    }
    set sinks $drivers
    incr level
  }
  foreach iterm $sinks {
    $iterm connect [[$::block findBTerm scan_en] getNet]
  }
  return $level
}
set flop_levels [build_tree $flop_enables 24 24 scan_en_flops]
set gate_levels [build_tree $gate_enables 6 6 scan_en_gates]

global_connect
estimate_parasitics -placement
repair_design
global_connect

# Tree kept from the timing repairs
# The constraints bound scan_en by the shift period, so the later timing
# repairs have nothing to gain on it, and left free they rebuilt the tree into
# chains up to 16 buffers deep with a third more buffers. Every net below the
# port is marked dont_touch once repair_design has met the electrical limits.
# The buffers can still be resized, and the port net stays free.
proc mark_tree {net} {
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set next [[$inst findITerm Y] getNet]
    if {$next ne "NULL"} {
      $next setDoNotTouch 1
      incr count [expr {1 + [mark_tree $next]}]
    }
  }
  return $count
}
set kept_nets [mark_tree [[$block findBTerm scan_en] getNet]]
puts "scan enable nets kept from the timing repairs: $kept_nets"

# Chain summary
set summary [open $reports/7_scan_stitch.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
  puts $summary [format "chain %d  %-4s %5d flops  %s ... %s" $chain [expr {$chain < 7 ? "clk" : "hclk"}] \
    [llength $members($chain)] [[lindex $members($chain) 0] getName] [[lindex $members($chain) end] getName]]
}
puts $summary "scan enable: [llength $flop_enables] flop pins behind $flop_levels levels, [llength $gate_enables] clock gates behind $gate_levels"
close $summary
puts [exec cat $reports/7_scan_stitch.txt]
report_reset_tree $reports/7_reset_tree.txt

write_db $build/7_scan_stitch.odb
