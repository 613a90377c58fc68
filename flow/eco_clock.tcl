# ECO step 4: clocks of the ECO's registers and gates, chosen on the placed cells
source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/eco_procs.tcl

read_libraries
read_db $build/1_eco_cells.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO_PLAN)
set ::clock_tree_built 1
tee -variable log [list read_sdc $::env(FLOW_SDC)]
foreach line [split $log \n] {
  if {[regexp {WARNING|ERROR} $line] && ![string match *STA-1122* $line]} {
    fail "constraints: $line"
  }
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set report [open $reports/eco_clock.txt w]
set extra_touched {}
proc touch {net} {
  if {$net ne "NULL"} {
    lappend ::extra_touched [$net getName]
  }
}

# Bounds of a group and of a tap (the ECO's clock connection in the ECO method
# document): a gate or a new leaf buffer drives at most ten registers within
# a box of 30 um half perimeter; a driver hangs on a node of the tree that has
# a load within 25 um of its group and has taken fewer than two of the ECO's
# drivers, and pays 0.5 ps for each micron of that distance
set group_box [expr {30 * $dbu}]
set gate_loads 10
set buffer_loads 10
set buffer_master BUFx6f_ASAP7_75t_L
set tap_reach [expr {25 * $dbu}]
set tap_loads 2
# A node with a single load is passed over: its driver was sized for
# that load alone, and one more load moves its arrival by ten picoseconds or more
set node_loads_least 2
set distance_price 0.5

# Start tree
# Arrival of every clock pin at SS on release 1.1's extraction, as the
# project's clock-pin measurement writes it
set tree_nets [dict create]
set net_clock [dict create]
set pin_arrival [dict create]
set register_arrivals [dict create]
set start_registers {}
foreach clock {clk hclk} {
  set file [open $::env(ECO_TREE).$clock]
  while {[gets $file line] >= 0} {
    lassign $line pin slew arrival net
    set split [string last / $pin]
    set inst_name [string range $pin 0 [expr {$split - 1}]]
    set pin_name [string range $pin [expr {$split + 1}] end]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      # cells of the replaced cones are gone
      continue
    }
    dict set pin_arrival $pin $arrival
    dict set net_clock $net $clock
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    lassign [center_of $inst] x y
    dict lappend tree_nets $net [list $inst $x $y $arrival]
    set master [[$inst getMaster] getName]
    if {$pin_name eq "CLK" && [regexp {^(SDF|DFF)} $master]} {
      dict lappend register_arrivals $clock $arrival
      lappend start_registers $inst
    }
  }
  close $file
}
set target [dict create]
dict for {clock arrivals} $register_arrivals {
  dict set target $clock [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $report [format "start registers on %s: %d, mean arrival %.1f ps at SS" $clock [llength $arrivals] \
    [dict get $target $clock]]
}

# Nodes a clock may come from: the leaf nets of registers that share its gates,
# and the nets one and two buffers above them
set node_cache [dict create]
proc node_above {net} {
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[$driver getMaster] getName]]} {
      set parent [[$driver findITerm A] getNet]
      if {$parent ne "NULL" && [dict exists $::tree_nets [$parent getName]]} {
        return $parent
      }
    }
  }
  return ""
}
proc allowed_nodes {peers} {
  if {[dict exists $::node_cache $peers]} {
    return [dict get $::node_cache $peers]
  }
  set nodes [dict create]
  foreach name $peers {
    set net [[find_iterm [find_inst $name] CLK] getNet]
    if {$net eq "NULL" || ![dict exists $::tree_nets [$net getName]]} {
      continue
    }
    dict set nodes [$net getName] leaf
    set parent [node_above $net]
    if {$parent ne ""} {
      dict set nodes [$parent getName] parent
      set grandparent [node_above $parent]
      if {$grandparent ne ""} {
        dict set nodes [$grandparent getName] grandparent
      }
    }
  }
  dict set ::node_cache $peers $nodes
  return $nodes
}

# New registers and gates leave the leaves that the cells step gave them
set start_names [dict create]
foreach line [split [string trim [exec cat $build/start_cells.txt]] \n] {
  dict set start_names [lindex $line 0] 1
}
set gate_regs [dict create]
set free_regs {}
foreach entry $eco_flops {
  lassign $entry name master pins clock
  set inst [find_inst $name]
  [find_iterm $inst CLK] disconnect
  if {[lindex $clock 0] eq "gate"} {
    dict lappend gate_regs [lindex $clock 1] $inst
  } else {
    lappend free_regs [list $inst [lindex $clock 1]]
  }
}
set gate_peers [dict create]
foreach entry $eco_gates {
  lassign $entry name master enable peers net_name
  dict set gate_peers $name $peers
  [find_iterm [find_inst $name] CLK] disconnect
}

# Groups by place
# Registers of a gate merge, closest pair first, while their box and count stay
# within the bounds; each group beyond the first gets a copy of the gate
proc box_of {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [center_of $inst] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::max {*}$ys]]
}
proc half_perimeter {insts} {
  lassign [box_of $insts] x0 y0 x1 y1
  return [expr {$x1 - $x0 + $y1 - $y0}]
}
proc groups_of {insts limit} {
  set groups [lmap inst $insts {list $inst}]
  while {1} {
    set best ""
    for {set i 0} {$i < [llength $groups]} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $groups]} {incr j} {
        set merged [concat [lindex $groups $i] [lindex $groups $j]]
        set size [half_perimeter $merged]
        if {[llength $merged] <= $limit && $size <= $::group_box && ($best eq "" || $size < $best_size)} {
          set best [list $i $j]
          set best_size $size
        }
      }
    }
    if {$best eq ""} {
      return $groups
    }
    lassign $best i j
    set merged [concat [lindex $groups $i] [lindex $groups $j]]
    set groups [lreplace [lreplace $groups $j $j] $i $i $merged]
  }
}

# Gates of one enable and one place in the tree are copies of each other, so
# their registers pool before they are grouped; a gate left without a group
# goes, and a group without a gate gets a copy
set gates {}
set copies {}
set removed_gates {}
set pools [dict create]
foreach entry $eco_gates {
  lassign $entry name master enable peers net_name
  dict lappend pools [list $enable $peers] $name
}
dict for {key names} $pools {
  set peers [lindex $key 1]
  set regs {}
  foreach name $names {
    lappend regs {*}[dict get $gate_regs $name]
  }
  set model [find_inst [lindex $names 0]]
  set index 0
  foreach group [groups_of $regs $gate_loads] {
    if {$index < [llength $names]} {
      set inst [find_inst [lindex $names $index]]
      set net [[$inst findITerm GCLK] getNet]
    } else {
      set inst [odb::dbInst_create $block [$model getMaster] "[$model getName]_$index"]
      foreach pin {ENA SE} {
        attach [$inst findITerm $pin] [[$model findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$model getName]_${index}_clock"]
      [$inst findITerm GCLK] connect $net
      lappend copies $inst
    }
    $net setSigType CLOCK
    foreach reg $group {
      [find_iterm $reg CLK] disconnect
      [find_iterm $reg CLK] connect $net
    }
    lappend gates [list $inst $peers $group gate]
    incr index
  }
  foreach name [lrange $names $index end] {
    set inst [find_inst $name]
    set net [[$inst findITerm GCLK] getNet]
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
        attach $iterm NULL
      }
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    lappend removed_gates $name
  }
}

# Registers without a gate of their own, grouped by the gates above them and
# by place, each group behind a new leaf buffer
set buffers {}
set by_peers [dict create]
foreach item $free_regs {
  lassign $item inst peers
  dict lappend by_peers $peers $inst
}
dict for {peers regs} $by_peers {
  foreach group [groups_of $regs $buffer_loads] {
    set name "eco_clockbuf_[llength $buffers]"
    set inst [odb::dbInst_create $block [find_master $buffer_master] $name]
    set net [odb::dbNet_create $block "${name}_clock"]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    foreach reg $group {
      [find_iterm $reg CLK] connect $net
    }
    lassign [box_of $group] x0 y0 x1 y1
    $inst setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    $inst setPlacementStatus PLACED
    lappend buffers $inst
    lappend gates [list $inst $peers $group buffer]
  }
}

# Taps
# A group's registers arrive at the node's arrival near the group plus the
# driver's own delay; the node is chosen whose sum is nearest the start
# registers' mean arrival. The driver then stands beside the node's nearest
# load, so that the node gains a short stub and its own loads keep their
# arrival, and the driver's own net carries the run to its group.
proc nearest_load {net x y} {
  set best ""
  foreach load [dict get $::tree_nets $net] {
    lassign $load other ox oy arrival
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $arrival $ox $oy]
    }
  }
  return $best
}
proc choose_tap {name x y peers delay} {
  set best ""
  set nearest ""
  dict for {net level} [allowed_nodes $peers] {
    lassign [nearest_load $net $x $y] distance arrival load_x load_y
    set clock [dict get $::net_clock $net]
    set error [expr {$arrival + $delay - [dict get $::target $clock]}]
    set loads [expr {[dict exists $::node_loads $net] ? [dict get $::node_loads $net] : 0}]
    set score [expr {abs($error) + $::distance_price * $distance / $::dbu}]
    set candidate [list $net $level $distance $error $load_x $load_y $score]
    if {$nearest eq "" || $distance < [lindex $nearest 2]} {
      set nearest $candidate
    }
    if {$distance > $::tap_reach || $loads >= $::tap_loads || [llength [dict get $::tree_nets $net]] < $::node_loads_least} {
      continue
    }
    if {$best eq "" || $score < [lindex $best 6]} {
      set best $candidate
    }
  }
  if {$best eq ""} {
    if {$nearest eq ""} {
      fail "no node of the tree for $name"
    }
    puts $::report "no free node within reach for $name: the nearest, [lindex $nearest 0]"
    set best $nearest
  }
  dict incr ::node_loads [lindex $best 0]
  return [lrange $best 0 5]
}
proc pin_arrival_now {inst pin} {
  return [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
}
proc input_pin {kind} {
  return [expr {$kind eq "gate" ? "CLK" : "A"}]
}

# Drivers go to free sites with every other cell locked
proc legalize_drivers {} {
  set drivers [lmap item $::gates {lindex $item 0}]
  set locked {}
  foreach inst [$::block getInsts] {
    if {$inst ni $drivers && [$inst getPlacementStatus] in {PLACED FIRM}} {
      lappend locked [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach item $locked {
    lassign $item inst status
    $inst setPlacementStatus $status
  }
  global_connect
  if {[catch {check_placement -verbose} message]} {
    fail "placement of the ECO's clock gates and buffers is not legal: $message"
  }
}

# Two rounds: the first with a typical delay of the gate or buffer cell, the
# second with each driver's delay as timed on its placed registers
set gate_delay [dict create]
set centre [dict create]
foreach item $gates {
  lassign $item inst peers group kind
  dict set gate_delay $inst [expr {$kind eq "gate" ? 45.0 : 30.0}]
  lassign [box_of $group] x0 y0 x1 y1
  dict set centre $inst [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
set tapped_before [dict create]
set used_delay [dict create]
set taps [dict create]
set stub [expr {3 * $dbu}]
for {set round 1} {$round <= 2} {incr round} {
  set node_loads [dict create]
  foreach item $gates {
    lassign $item inst peers group kind
    set iterm [$inst findITerm [input_pin $kind]]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  if {$round == 1} {
    estimate_parasitics -placement
    foreach inst $start_registers {
      dict set tapped_before $inst [pin_arrival_now $inst CLK]
    }
  }
  foreach item $gates {
    lassign $item inst peers group kind
    lassign [dict get $centre $inst] x y
    set tap [choose_tap [$inst getName] $x $y $peers [dict get $gate_delay $inst]]
    dict set taps $inst $tap
    lassign $tap net level distance error load_x load_y
    set length [expr {abs($x - $load_x) + abs($y - $load_y)}]
    set step [expr {$length > 0 ? min(1.0, double($stub) / $length) : 0.0}]
    $inst setLocation [expr {round($load_x + ($x - $load_x) * $step)}] [expr {round($load_y + ($y - $load_y) * $step)}]
    $inst setPlacementStatus PLACED
  }
  legalize_drivers
  foreach item $gates {
    lassign $item inst peers group kind
    [$inst findITerm [input_pin $kind]] connect [$block findNet [lindex [dict get $taps $inst] 0]]
  }
  estimate_parasitics -placement
  foreach item $gates {
    lassign $item inst peers group kind
    dict set used_delay $inst [dict get $gate_delay $inst]
    set sum 0.0
    foreach reg $group {
      set sum [expr {$sum + [pin_arrival_now $reg CLK]}]
    }
    dict set gate_delay $inst [expr {$sum / [llength $group] - [pin_arrival_now $inst [input_pin $kind]]}]
  }
}

# Record
puts $report [format "%-28s %5s %9s %-34s %-11s %8s %9s %9s %9s" driver loads box_um tap level reach_um \
  delay_ps error_ps slew_ps]
foreach item $gates {
  lassign $item inst peers group
  lassign [dict get $taps $inst] net level distance error
  set error [expr {$error - [dict get $used_delay $inst] + [dict get $gate_delay $inst]}]
  lassign [box_of $group] x0 y0 x1 y1
  set slew 0.0
  foreach reg $group {
    set pin [get_pins "[$reg getName]/CLK"]
    set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  puts $report [format "%-28s %5d %4.0fx%-4.0f %-34s %-11s %8.1f %9.1f %9.1f %9.1f" [$inst getName] [llength $group] \
    [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] $net $level [expr {$distance / double($dbu)}] \
    [dict get $gate_delay $inst] $error $slew]
}
# The start's registers, before and after the taps, on the placement estimate
set tapped [lsort -unique [lmap {inst tap} $taps {lindex $tap 0}]]
set shifts {}
dict for {inst before} $tapped_before {
  if {![dict exists $tree_nets [[[$inst findITerm CLK] getNet] getName]]} {
    continue
  }
  lappend shifts [list [expr {[pin_arrival_now $inst CLK] - $before}] [$inst getName] \
    [[[$inst findITerm CLK] getNet] getName]]
}
set shifts [lsort -real -decreasing -index 0 [lmap item $shifts {lreplace $item 0 0 [expr {abs([lindex $item 0])}]}]]
set over 0
foreach item $shifts {
  if {[lindex $item 0] > 5.0} {
    incr over
  }
}
puts $report ""
puts $report "start registers whose clock arrival moves by more than 5 ps: $over of [llength $shifts] (placement estimate, SS); the largest:"
foreach item [lrange $shifts 0 4] {
  puts $report [format "  %6.1f ps %s on %s" {*}$item]
}
puts $report ""
puts $report "drivers [llength $gates]: gates with [llength $copies] copies and [llength $removed_gates] removed, [llength $buffers] leaf buffers for [llength $free_regs] registers; nodes tapped [llength $tapped]"

# Nets to route again: the tapped nodes and the gates' nets; a node of the start
# that the cells step touched and that kept no ECO load keeps its wires
set touched {}
foreach name [split [string trim [exec cat $build/eco_touched.txt]] \n] {
  if {[dict exists $tree_nets $name] && $name ni $tapped} {
    continue
  }
  lappend touched $name
}
foreach item $gates {
  foreach iterm [[lindex $item 0] getITerms] {
    touch [$iterm getNet]
  }
}
foreach name [concat $tapped $extra_touched] {
  lappend touched $name
}
set file [open $build/eco_clock_touched.txt w]
foreach name [lsort -unique $touched] {
  puts $file $name
}
close $file
set file [open $build/eco_clock_cells.txt w]
foreach name [split [string trim [exec cat $build/eco_cells_placed.txt]] \n] {
  if {$name ni $removed_gates} {
    puts $file $name
  }
}
foreach inst [concat $copies $buffers] {
  puts $file [$inst getName]
}
close $file
close $report
puts [exec tail -2 $reports/eco_clock.txt]
write_db $build/2_eco_clock.odb
