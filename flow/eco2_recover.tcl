# Recovery ECO step 1: smaller and slower cells where slack allows, on ECO 1's
# routed database with its extraction. Nothing is routed here.
source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/eco_procs.tcl
source [file dirname [info script]]/eco2_procs.tcl

read_design $::env(ECO2_START)
read_parasitics $::env(ECO2_START_SPEF)
set guard_setup $::env(ECO2_GUARD_SETUP)
set guard_hold $::env(ECO2_GUARD_HOLD)

# The changed nets are judged here on their old wires; after routing they
# came out up to 1 ps lower in hold and 3 ps lower in setup, so a change must
# clear the guard band by this much more
set route_setup 10
set route_hold 3
set report [open $reports/eco2_recover.txt w]
set start_setup [worst_slack -max -scene slow]
set start_hold [worst_slack -min -scene fast]
set file [open $build/eco2_start_slack.txt w]
puts $file "$start_setup $start_hold"
close $file
puts $report [format "start: setup %.2f ps at SS, hold %.2f ps at FF; guard band setup %s ps, hold %s ps" \
  $start_setup $start_hold $guard_setup $guard_hold]

# Start cells, for the change report of the last step
set file [open $build/start_cells.txt w]
foreach inst [$block getInsts] {
  puts $file [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
}
close $file

# Electrical limits in the flow's timer, which must not gain a violation
proc electrical_pins {} {
  tee -quiet -variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
set start_electrical [electrical_pins]
puts $report "start: [llength $start_electrical] pins over a slew, capacitance or fanout limit"

# Families of like cells: the same function at other drives. The flow's
# excluded cells stay excluded, and nothing becomes SLVT.
set families [dict create]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![regexp {^(.*?)x(\d+p?\d*f?)_ASAP7_75t_R$} $name -> family drive]} {
      continue
    }
    if {[regexp {x1p|xp|^ICG|^DFF|^SDF|^DHL|^DLL|^TAP|^FILL|^DECAP|^TIE} $name]} {
      continue
    }
    dict lappend families $family $master
  }
}
proc signal_pins {master} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend names [$mterm getName]
    }
  }
  return [lsort $names]
}
proc master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

# The smallest regular-Vt cell of the family that fits the cell's own sites,
# or the cell's regular-Vt twin
proc target_master {master} {
  set name [$master getName]
  if {![regexp {^(.*?)x(\d+p?\d*f?)_ASAP7_75t_(R|L)$} $name -> family drive flavour]} {
    return ""
  }
  set best ""
  if {[dict exists $::families $family]} {
    foreach other [dict get $::families $family] {
      if {[$other getWidth] > [$master getWidth] || [master_area $other] >= [master_area $master]} {
        continue
      }
      if {[signal_pins $other] ne [signal_pins $master]} {
        continue
      }
      if {$best eq "" || [master_area $other] < [master_area $best]} {
        set best $other
      }
    }
  }
  if {$best eq "" && $flavour eq "L"} {
    set best [$::db findMaster [string range $name 0 end-1]R]
    if {$best eq "NULL"} {
      set best ""
    }
  }
  return $best
}

# Nets of every path under the guard band (the three worst paths to each such
# end), and the side inputs of its cells. A cell on one of them stays as it
# is: a change of its load moves that path, and a slower side input slows the
# slew that the path's cell passes on.
proc guarded_nets {} {
  set nets [dict create]
  set cells [dict create]
  foreach {side scene guard} [list max slow $::guard_setup min fast $::guard_hold] {
    foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 \
      -endpoint_path_count 3 -slack_max $guard] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
          dict set nets [get_full_name [get_nets -of_objects $pin]] 1
          continue
        }
        dict set cells [get_full_name [get_property $pin instance]] 1
      }
    }
  }
  foreach name [dict keys $cells] {
    foreach iterm [[$::block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] 1
      }
    }
  }
  return $nets
}
proc guarded {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $::guarded [$net getName]]} {
      return 1
    }
  }
  return 0
}
set guarded [guarded_nets]
puts $report "nets on paths under the guard band: [dict size $guarded]"

# Cells that may change: logic and repair cells off the clock network, not
# marked dont_touch (port buffers and the scan enable tree are)
set clock [clock_nets]
proc on_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $::clock [$net getName]]} {
      return 1
    }
  }
  return 0
}
set candidates {}
foreach inst [$block getInsts] {
  set class [cell_class $inst $clock]
  if {$class ni {logic "setup repair" "hold buffer"} || [$inst isDoNotTouch] || [on_clock $inst] || [guarded $inst]} {
    continue
  }
  set target [target_master [$inst getMaster]]
  if {$target eq ""} {
    continue
  }
  lassign [cell_slacks $inst] setup hold
  if {$setup < $guard_setup + $route_setup + 10} {
    continue
  }
  lappend candidates [list $inst $target $setup]
}
set candidates [lsort -real -decreasing -index 2 $candidates]
puts $report "candidates for a smaller or regular-Vt cell: [llength $candidates]"

# Batches in order of setup slack, each timed as a whole. A change whose paths
# fall under the guard band, or whose net breaks a limit, is taken back.
set changed [dict create]
proc change_back {inst} {
  replace_cell $inst [dict get $::changed [$inst getName]]
  dict unset ::changed [$inst getName]
}
proc violators {insts} {
  set bad {}
  set electrical [electrical_pins]
  set over [dict create]
  foreach pin $electrical {
    if {$pin ni $::start_electrical} {
      dict set over [lindex [split $pin /] 0] 1
      set object [get_pins -quiet $pin]
      if {$object ne ""} {
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $object] -filter "direction==output"] {
          dict set over [get_name [get_property $driver instance]] 1
        }
      }
    }
  }
  foreach inst $insts {
    if {![dict exists $::changed [$inst getName]]} {
      continue
    }
    lassign [cell_slacks $inst] setup hold
    if {$setup < $::guard_setup + $::route_setup || $hold < $::guard_hold + $::route_hold
        || [dict exists $over [$inst getName]]} {
      lappend bad $inst
    }
  }
  return $bad
}
set batch_size 400
set taken_back 0
for {set first 0} {$first < [llength $candidates]} {incr first $batch_size} {
  set batch {}
  set chosen {}
  foreach item [lrange $candidates $first [expr {$first + $batch_size - 1}]] {
    lassign $item inst target
    lassign [cell_slacks $inst] setup hold
    if {$setup >= $guard_setup + $route_setup + 10} {
      lappend chosen [list $inst $target]
    }
  }
  foreach item $chosen {
    lassign $item inst target
    dict set changed [$inst getName] [[$inst getMaster] getName]
    replace_cell $inst [$target getName]
    lappend batch $inst
  }
  for {set pass 0} {$pass < 6} {incr pass} {
    set bad [violators $batch]
    if {![llength $bad]} {
      break
    }
    foreach inst $bad {
      change_back $inst
      incr taken_back
    }
  }
  if {[llength [violators $batch]]} {
    foreach inst $batch {
      if {[dict exists $changed [$inst getName]]} {
        change_back $inst
        incr taken_back
      }
    }
  }
}
puts $report "sizes and flavours changed: [dict size $changed], taken back on the way: $taken_back"

# Hold buffers that their paths no longer need: removed where the hold slack
# after them exceeds the guard band by twice their own delay at FF, one at a
# time on the timer. Only a buffer with a short output net goes, so that its
# driver's load hardly grows: the merged net has no parasitics until it is
# routed.
set removal_reach 10
proc hold_candidates {} {
  set list {}
  foreach inst [$::block getInsts] {
    if {![string match hold* [$inst getName]] || [$inst isDoNotTouch] || [dict exists $::changed [$inst getName]]
        || [guarded $inst]} {
      continue
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]] || [llength [$input getBTerms]]} {
      continue
    }
    if {[$output getWire] eq "NULL" || [[$output getWire] getLength] > $::removal_reach * [$::block getDbUnitsPerMicron]} {
      continue
    }
    set name [$inst getName]
    set delay [expr {[get_property [get_pins $name/Y] arrival_min] - [get_property [get_pins $name/A] arrival_min]}]
    set hold [get_property [get_pins $name/Y] slack_min]
    set setup [get_property [get_pins $name/Y] slack_max]
    if {$hold >= $::guard_hold + $::route_hold + 2 * $delay && $setup >= $::guard_setup + $::route_setup} {
      lappend list [list $inst [expr {$hold - $::guard_hold - 2 * $delay}]]
    }
  }
  return [lsort -real -decreasing -index 1 $list]
}
set removed {}
set merged {}
set restored 0
foreach item [hold_candidates] {
  set inst [lindex $item 0]
  set name [$inst getName]
  set delay [expr {[get_property [get_pins $name/Y] arrival_min] - [get_property [get_pins $name/A] arrival_min]}]
  if {[get_property [get_pins $name/Y] slack_min] < $guard_hold + $route_hold + 2 * $delay} {
    continue
  }
  set driver ""
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [get_full_name_of $iterm]
    }
  }
  if {$driver eq ""} {
    continue
  }
  set master [[$inst getMaster] getName]
  set place [list {*}[$inst getLocation] [$inst getOrient]]
  set input [[[$inst findITerm A] getNet] getName]
  set output [[[$inst findITerm Y] getNet] getName]
  set loads [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? [get_full_name_of $iterm] : [continue]}
  }]
  if {[catch {remove_buffers [get_cells $name]} message] || [$block findInst $name] ne "NULL"} {
    puts $report "hold buffer $name stays: $message"
    continue
  }
  set bad 0
  foreach load [concat $loads [list $driver]] {
    set pin [get_pins -quiet $load]
    if {$pin ne "" && ([get_property $pin slack_min] < $guard_hold + $route_hold
        || [get_property $pin slack_max] < $guard_setup + $route_setup)} {
      set bad 1
    }
  }
  if {$bad} {
    set inst [restore_buffer $name $master {*}$place $output $loads]
    foreach pin {A Y} {
      lappend merged [[[$inst findITerm $pin] getNet] getName]
    }
    incr restored
    continue
  }
  set net [$block findNet $input]
  if {$net eq "NULL"} {
    set net [$block findNet $output]
  }
  lappend removed [list $name $master $loads $place $output]
  lappend merged [$net getName]
}
puts $report "hold buffers removed: [llength $removed], put back after the timer saw a path under the guard band: $restored"
set electrical [electrical_pins]
set new_electrical [lmap pin $electrical {expr {$pin in $start_electrical ? [continue] : $pin}}]
if {[llength $new_electrical]} {
  fail "pins over a limit after the removals: [lrange $new_electrical 0 9]"
}

# No path under the guard band may lose slack: changes on the nets of such
# paths, found again after all changes, are taken back
for {set pass 0} {$pass < 5} {incr pass} {
  set setup [worst_slack -max -scene slow]
  set hold [worst_slack -min -scene fast]
  set guarded [guarded_nets]
  set back 0
  foreach name [dict keys $changed] {
    set inst [$block findInst $name]
    if {[guarded $inst]} {
      change_back $inst
      incr back
    }
  }
  puts $report [format "check %d: setup %.2f ps, hold %.2f ps, %d changes on paths under the guard band taken back" \
    [expr {$pass + 1}] $setup $hold $back]
  if {!$back} {
    break
  }
}
if {$setup < $start_setup - 0.05 || $hold < $start_hold - 0.05} {
  close $report
  report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {capacitance slew fanout} >> $reports/eco2_recover.txt
  report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {capacitance slew fanout} >> $reports/eco2_recover.txt
  fail [format "worst slack fell: setup %.2f ps (start %.2f), hold %.2f ps (start %.2f)" $setup $start_setup $hold $start_hold]
}

# What changed, and the nets whose pins changed shape
set file [open $build/eco2_changes.txt w]
set nets [dict create]
dict for {name old} $changed {
  set inst [$block findInst $name]
  set new [[$inst getMaster] getName]
  set kind [expr {[string range $old 0 end-1] eq [string range $new 0 end-1] ? "swapped" : "resized"}]
  puts $file "$kind $name $old $new"
  if {$kind eq "resized"} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] 1
      }
    }
  }
}
foreach item $removed {
  puts $file "removed [lindex $item 0] [lindex $item 1]"
}
close $file
set file [open $build/eco2_removed_loads.txt w]
foreach item $removed {
  foreach load [lindex $item 2] {
    puts $file "[lindex $item 0] $load"
  }
}
close $file
set file [open $build/eco2_removed_places.txt w]
foreach item $removed {
  lassign $item name master loads place output
  puts $file "$name $master $place $output"
}
close $file
foreach name $merged {
  dict set nets $name 1
}
set file [open $build/eco2_nets.txt w]
puts $file [join [dict keys $nets] \n]
close $file

set counts [dict create swapped 0 resized 0]
foreach line [split [string trim [exec cat $build/eco2_changes.txt]] \n] {
  dict incr counts [lindex $line 0]
}
puts $report [format "changed: %d swapped to regular Vt, %d resized, %d hold buffers removed; %d nets to route again" \
  [dict get $counts swapped] [dict get $counts resized] [llength $removed] [dict size $nets]]
puts $report [format "on ECO 1's extraction: setup %.2f ps at SS, hold %.2f ps at FF" \
  [worst_slack -max -scene slow] [worst_slack -min -scene fast]]
close $report
puts [exec cat $reports/eco2_recover.txt]
write_db $build/1_eco2_recover.odb
