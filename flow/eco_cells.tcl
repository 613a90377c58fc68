# ECO step 3: the plan's cells and registers in the routed database, placed in
# free sites
source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/eco_procs.tcl

read_libraries
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO_PLAN)
set report [open $reports/eco_cells.txt w]

# Nets that the step changes, routed again by the route step
set touched {}
proc touch {net} {
  if {$net ne "NULL"} {
    lappend ::touched [$net getName]
  }
}

# Cells of the start, as they stand; the finish step compares with the list
set start_insts [dict create]
set file [open $build/start_cells.txt w]
foreach inst [$block getInsts] {
  dict set start_insts $inst 1
  puts $file [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
}
close $file

# New nets
set new_nets [dict create]
foreach name $eco_nets {
  dict set new_nets $name [odb::dbNet_create $block $name]
}

# A reference names a net of the start, a new net, or a constant. Each
# constant input gets a tie cell of its own beside its load.
set ties {}
proc reference_net {reference} {
  lassign $reference kind value
  switch -- $kind {
    start {
      return [find_net $value]
    }
    new {
      return [dict get $::new_nets $value]
    }
    port {
      # an input port, with a net of its own if nothing read it before
      set bterm [$::block findBTerm [db_name $value]]
      if {$bterm eq "NULL"} {
        set bterm [$::block findBTerm $value]
      }
      if {$bterm eq "NULL"} {
        fail "no port $value in the routed database"
      }
      set net [$bterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $value]
        $bterm connect $net
      }
      return $net
    }
    pin {
      # an output pin of a register or macro of the start
      lassign $value inst_name pin_name
      set iterm [find_iterm [find_inst $inst_name] $pin_name]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[[$iterm getInst] getName]_$pin_name"]
        $iterm connect $net
      }
      return $net
    }
    tie {
      set master [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
      set name "eco_tie_[llength $::ties]"
      set inst [odb::dbInst_create $::block [find_master $master] $name]
      set net [odb::dbNet_create $::block "${name}_net"]
      [$inst findITerm [expr {$value ? "H" : "L"}]] connect $net
      lappend ::ties $inst
      return $net
    }
  }
  fail "reference $reference"
}

# Cells
set new_insts {}
foreach entry $eco_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [find_master $master] $name]
  lappend new_insts $inst
  foreach {pin reference} $pins {
    attach [find_iterm $inst $pin] [reference_net $reference]
  }
}

# Registers as scan flip-flops; clocks, SE and SI follow below
set new_flops {}
foreach entry $eco_flops {
  lassign $entry name master pins clock
  set twin [scan_twin $master]
  if {$twin eq ""} {
    fail "register $name ($master) has no scan twin"
  }
  set inst [odb::dbInst_create $block [find_master $twin] [db_name $name]]
  lappend new_insts $inst
  lappend new_flops [list $inst $clock]
  foreach {pin reference} $pins {
    attach [find_iterm $inst $pin] [reference_net $reference]
  }
}

# Clock gates that the plan adds
set new_gates [dict create]
# A new gate drives its registers without a buffer of the tree, so it takes a
# stronger cell of the same function than synthesis's ICGx1 (the clock-pin
# slew limit is 60 ps at TT)
foreach entry $eco_gates {
  lassign $entry name master enable peers net_name
  set inst [odb::dbInst_create $block [find_master [string map {ICGx1_ ICGx5_} $master]] $name]
  lappend new_insts $inst
  attach [$inst findITerm ENA] [reference_net $enable]
  set net [odb::dbNet_create $block $net_name]
  [$inst findITerm GCLK] connect $net
  dict set new_gates $name [list $inst $net $peers]
}

proc nearest {inst names} {
  lassign [center_of $inst] x y
  set best ""
  set best_distance 1e30
  foreach name $names {
    set other [find_inst $name]
    lassign [center_of $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

# Reconnections: changed registers and ports
set old_nets {}
foreach entry $eco_rewire {
  lassign $entry kind name pin reference
  switch -- [lindex $reference 0] {
    gate {
      # a register that synthesis now clocks through a new gate
      set net [lindex [dict get $new_gates [lindex $reference 1]] 1]
    }
    peers {
      set net [[[nearest [find_inst $name] [lindex $reference 1]] findITerm CLK] getNet]
    }
    default {
      set net [reference_net $reference]
    }
  }
  if {$kind eq "inst"} {
    set iterm [[find_inst $name] findITerm $pin]
    lappend old_nets [$iterm getNet]
    touch [$iterm getNet]
    attach $iterm $net
    touch $net
  } else {
    set bterm [$block findBTerm [db_name $name]]
    if {$bterm eq "NULL"} {
      set bterm [$block findBTerm $name]
    }
    set port_net [$bterm getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    # The port's own buffer stays, and takes the new function at its input
    set driver_inst [$driver getInst]
    if {[regexp {^BUF} [[$driver_inst getMaster] getName]]} {
      set iterm [$driver_inst findITerm A]
      lappend old_nets [$iterm getNet]
      touch [$iterm getNet]
      attach $iterm $net
      touch $net
    } else {
      # The port leaves the old net, whose driver then drives nothing and
      # goes with the dead logic below
      lappend old_nets $port_net
      $bterm disconnect
      $bterm connect $net
      touch $net
    }
  }
}

# Old logic that drives nothing any more, back to registers and ports
set removed 0
proc drives_nothing {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}
proc remove_dead {net} {
  if {$net eq "NULL" || ![drives_nothing $net]} {
    return
  }
  set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG|fake)} $master]} {
      continue
    }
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
    puts $::report "removed [$inst getName] $master"
    set names [lmap input $inputs {$input getName}]
    odb::dbInst_destroy $inst
    incr ::removed
    foreach name $names {
      set input [$::block findNet $name]
      if {$input ne "NULL"} {
        remove_dead $input
      }
    }
    foreach name $names {
      set input [$::block findNet $name]
      if {$input ne "NULL"} {
        touch $input
      }
    }
  }
}
foreach name [lsort -unique [lmap net $old_nets {$net getName}]] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_dead $net
  }
}

# Starting places
# Each new cell goes to the mean place of the cells on its nets, over a few
# rounds so that chains of new cells settle between their fixed ends.
set placed [dict create]
foreach inst $new_insts {
  dict set placed $inst 0
}
proc neighbours_mean {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[dict exists $::placed $other_inst] && ![dict get $::placed $other_inst]} {
        continue
      }
      lassign [center_of $other_inst] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst [concat $new_insts $ties] {
    set place [neighbours_mean $inst]
    if {$place ne {}} {
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
      dict set placed $inst 1
    }
  }
}
foreach inst [concat $new_insts $ties] {
  if {![dict exists $placed $inst] || ![dict get $placed $inst]} {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      fail "[$inst getName] has no connected cell to be placed beside"
    }
  }
}

# Clocks of the new registers: the clock net of the nearest register that
# shares their gates, or the output of a new gate. A new gate hangs on the
# clock net of the nearest register that shares the gates above it.
# A leaf of the tree takes few new loads, so that the registers of the start
# that it clocks keep their arrival: of the sixty nearest registers that
# share the gates, the one whose clock net has taken the fewest new loads,
# and of those the one with the strongest driver.
set leaf_loads [dict create]
proc clock_peer_for {inst names} {
  lassign [center_of $inst] x y
  set ranked {}
  foreach name $names {
    set other [find_inst $name]
    lassign [center_of $other] ox oy
    lappend ranked [list [expr {abs($ox - $x) + abs($oy - $y)}] $other]
  }
  set best ""
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 59] {
    set other [lindex $entry 1]
    set net [[$other findITerm CLK] getNet]
    set loads [expr {[dict exists $::leaf_loads [$net getName]] ? [dict get $::leaf_loads [$net getName]] : 0}]
    set drive 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        regexp {x([0-9]+)} [[[$iterm getInst] getMaster] getName] -> drive
      }
    }
    if {$best eq "" || $loads < $best_loads || ($loads == $best_loads && $drive > $best_drive)} {
      set best $other
      set best_loads $loads
      set best_drive $drive
    }
  }
  dict incr ::leaf_loads [[[$best findITerm CLK] getNet] getName]
  return $best
}
dict for {name gate} $new_gates {
  lassign $gate inst net peers
  set peer [clock_peer_for $inst $peers]
  attach [$inst findITerm CLK] [[$peer findITerm CLK] getNet]
  touch [[$peer findITerm CLK] getNet]
}
set clock_peer [dict create]
foreach item $new_flops {
  lassign $item inst clock
  lassign $clock kind value
  if {$kind eq "peers"} {
    set peer [clock_peer_for $inst $value]
    attach [$inst findITerm CLK] [[$peer findITerm CLK] getNet]
    touch [[$peer findITerm CLK] getNet]
    dict set clock_peer $inst $peer
  } else {
    lassign [dict get $new_gates $value] gate net peers
    attach [$inst findITerm CLK] $net
    dict set clock_peer $inst [nearest $inst $peers]
  }
}

# Test enables of new gates: the scan enable net of the nearest existing gate
foreach name [dict keys $new_gates] {
  set inst [lindex [dict get $new_gates $name] 0]
  set best ""
  set best_distance 1e30
  lassign [center_of $inst] x y
  foreach other [$block getInsts] {
    if {![dict exists $start_insts $other] || ![string match ICG* [[$other getMaster] getName]]} {
      continue
    }
    lassign [center_of $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  attach [$inst findITerm SE] [[$best findITerm SE] getNet]
  touch [[$best findITerm SE] getNet]
}

# Scan enable of a new register: the net of the nearest scan register of the
# start whose net has taken the fewest new loads, so that no leaf of the scan
# enable tree takes a whole run of new registers
set scan_enable_loads [dict create]
set scan_registers {}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts $inst] && [string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_registers $inst
  }
}
proc scan_enable_net {inst} {
  lassign [center_of $inst] x y
  set ranked {}
  foreach other $::scan_registers {
    lassign [center_of $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < 40 * $::dbu} {
      lappend ranked [list $distance $other]
    }
  }
  set best ""
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 59] {
    set net [[[lindex $entry 1] findITerm SE] getNet]
    set loads [expr {[dict exists $::scan_enable_loads [$net getName]] ? [dict get $::scan_enable_loads [$net getName]] : 0}]
    if {$best eq "" || $loads < $best_loads} {
      set best $net
      set best_loads $loads
    }
  }
  if {$best eq ""} {
    fail "no scan register near [$inst getName]"
  }
  dict incr ::scan_enable_loads [$best getName]
  touch $best
  return $best
}

# Scan chains
# The chains are traced from their scan_in ports. The new registers of a
# clock are ordered by their clock gate and place and cut into one run for
# each chain of that clock, sized so that the chains stay within one of each
# other. A run goes into its chain after the chain's register nearest to the
# run's first register, so the registers of one gate follow each other and
# only the two ends of a run cross clock branches. Each register's SE pin
# takes the scan enable net of that chain register.
# The SI pin that a net reaches directly or through buffers (the port
# buffers, hold buffers and inverters that the repairs put on the scan path)
proc scan_successor {net} {
  set front [list $net]
  for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
    set next_front {}
    foreach current $front {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          return $iterm
        }
        set inst [$iterm getInst]
        if {$pin eq "A" && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next_front $output
          }
        }
      }
    }
    set front $next_front
  }
  return ""
}
set chains [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
  set members {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {[set si [scan_successor $net]] ne ""} {
    set inst [$si getInst]
    if {![dict exists $start_insts $inst]} {
      break
    }
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
  }
  dict set chains $chain $members
}
proc chain_clock {chain} {
  return [expr {$chain < 7 ? "clk" : "hclk"}]
}
set member_chain [dict create]
dict for {chain members} $chains {
  foreach inst $members {
    dict set member_chain $inst $chain
  }
}
set lengths [dict create]
dict for {chain members} $chains {
  dict set lengths $chain [llength $members]
}

# New registers by clock, keyed by their clock net and place
set by_clock [dict create]
foreach item $new_flops {
  set inst [lindex $item 0]
  set peer [dict get $clock_peer $inst]
  if {![dict exists $member_chain $peer]} {
    fail "clock peer [$peer getName] of [$inst getName] is in no chain"
  }
  set clock [chain_clock [dict get $member_chain $peer]]
  lassign [center_of $inst] x y
  dict lappend by_clock $clock [list [[[$inst findITerm CLK] getNet] getName] $x $y $inst]
}

dict for {clock entries} $by_clock {
  # gates in the order of their mean x, registers of a gate by y
  set gate_x [dict create]
  foreach entry $entries {
    lassign $entry gate x y inst
    dict lappend gate_x $gate $x
  }
  set keyed {}
  foreach entry $entries {
    lassign $entry gate x y inst
    set xs [dict get $gate_x $gate]
    lappend keyed [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $gate $y $inst]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set ordered [lmap entry $keyed {lindex $entry 3}]

  # quotas that keep the chains of this clock within one of each other
  set quota [dict create]
  set clock_chains {}
  dict for {chain length} $lengths {
    if {[chain_clock $chain] eq $clock} {
      lappend clock_chains $chain
      dict set quota $chain 0
    }
  }
  foreach inst $ordered {
    set shortest ""
    foreach chain $clock_chains {
      set length [expr {[dict get $lengths $chain] + [dict get $quota $chain]}]
      if {$shortest eq "" || $length < $best} {
        set shortest $chain
        set best $length
      }
    }
    dict incr quota $shortest
  }

  # one run for each chain, in chain order, which follows x
  set first 0
  foreach chain [lsort -integer $clock_chains] {
    set count [dict get $quota $chain]
    if {$count == 0} {
      continue
    }
    set run [lrange $ordered $first [expr {$first + $count - 1}]]
    incr first $count
    set after [nearest [lindex $run 0] [lmap m [dict get $chains $chain] {$m getName}]]
    set net [[$after findITerm QN] getNet]
    set next [scan_successor $net]
    if {$next ne ""} {
      # The run takes the successor's place behind any hold buffers, and the
      # successor follows its last register
      set net [$next getNet]
    }
    touch $net
    set previous $net
    foreach inst $run {
      set own [[$inst findITerm QN] getNet]
      if {$own eq "NULL"} {
        set own [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $own
      }
      attach [$inst findITerm SI] $previous
      attach [$inst findITerm SE] [scan_enable_net $inst]
      touch $own
      set previous $own
      puts $report "scan [$inst getName] chain $chain after [$after getName]"
    }
    if {$next ne ""} {
      attach $next $previous
    } else {
      # the last register of the chain hands the scan-out buffer over
      foreach iterm [$net getITerms] {
        if {[string match scan_out_buffer* [[$iterm getInst] getName]]} {
          attach $iterm $previous
        }
      }
    }
    touch [[$after findITerm SE] getNet]
    dict set lengths $chain [expr {[dict get $lengths $chain] + $count}]
  }
}
dict for {chain length} $lengths {
  puts $report "chain $chain [chain_clock $chain] $length"
}

# Room in the rows
# The filler cells give way (the finish step fills the rows again), every
# other cell is locked, and the legalizer moves only the new cells. Each new
# cell keeps three sites free on either side, so that a cone of new cells
# spreads over the free sites around its loads instead of packing one spot,
# which left more nets than tracks there.
set fillers_removed 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fillers_removed
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts $inst] && [$inst getPlacementStatus] in {PLACED FIRM}} {
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}

# The new cells are spread by the global placer from their starting places,
# with every start cell fixed, so that they take free sites where the rows
# have room instead of piling up beside their loads. The padding then keeps
# them apart in the legalization.
global_placement -incremental -density 0.8 -skip_io

# Each new clock gate goes to the centre of its registers before the
# legalization, so that its unbuffered output stays short
dict for {name gate} $new_gates {
  lassign $gate inst net peers
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [center_of [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count} {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  }
}
set_placement_padding -instances [lmap inst [concat $new_insts $ties] {$inst getName}] -left 2 -right 2
detailed_placement
set_placement_padding -instances [lmap inst [concat $new_insts $ties] {$inst getName}] -left 0 -right 0
foreach item $locked {
  lassign $item inst status
  $inst setPlacementStatus $status
}
global_connect
if {[catch {check_placement -verbose} message]} {
  fail "placement of the ECO's cells is not legal: $message"
}

# Nets to route again
# Every net on a pin of a new cell, and every net that gained or lost a pin;
# the clock step adds its own and the route step routes them
foreach inst [concat $new_insts $ties] {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
set file [open $build/eco_touched.txt w]
foreach name [lsort -unique $touched] {
  puts $file $name
}
close $file
set file [open $build/eco_cells_placed.txt w]
foreach inst [concat $new_insts $ties] {
  puts $file [$inst getName]
}
close $file
puts $report "cells added [llength $new_insts]"
puts $report "tie cells added [llength $ties]"
puts $report "cells removed $removed"
puts $report "filler cells removed $fillers_removed"
close $report
puts [exec tail -4 $reports/eco_cells.txt]
write_db $build/1_eco_cells.odb
