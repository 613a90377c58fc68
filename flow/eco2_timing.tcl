# Recovery ECO step 3: each change judged on the flow's extraction of the new
# routes; a change whose paths fall under the guard band is taken back and
# its nets are routed again, for up to three rounds
source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/eco_procs.tcl
source [file dirname [info script]]/eco2_procs.tcl

read_design $build/2_eco2_route.odb
set guard_setup $::env(ECO2_GUARD_SETUP)
set guard_hold $::env(ECO2_GUARD_HOLD)
set report [open $reports/eco2_timing.txt w]

# Start figures on ECO 1's own extraction, which no change may lower
lassign [split [string trim [exec cat $build/eco2_start_slack.txt]]] start_setup start_hold

proc report_stage {file} {
  set out [open $file w]
  foreach {corner side} {slow max fast min} {
    puts $out [format "%-5s %-4s worst %9.2f ps  total %12.2f ps" $corner $side \
      [worst_slack -$side -scene $corner] [total_negative_slack -$side -scene $corner]]
  }
  close $out
  report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded >> $file
  report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# Changes still standing: resized and swapped cells by name, removed buffers
# by the loads they drove
proc read_changes {} {
  set ::changes {}
  foreach line [split [string trim [exec cat $::build/eco2_changes.txt]] \n] {
    lappend ::changes $line
  }
}
proc load_pins {name} {
  set pins {}
  foreach line [split [string trim [exec cat $::build/eco2_removed_loads.txt]] \n] {
    lassign [split $line] buffer pin
    if {$buffer eq $name} {
      lappend pins $pin
    }
  }
  return $pins
}
proc under_guard {pins} {
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$setup < $::guard_setup || $hold < $::guard_hold} {
      return [format "%s setup %.1f hold %.1f" $name $setup $hold]
    }
  }
  return ""
}
proc cell_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL"} {
      lappend pins [get_full_name_of $iterm]
    }
  }
  return $pins
}

# A hold buffer taken back, from what the recovery step recorded of it
proc restore_removed {name} {
  foreach line [split [string trim [exec cat $::build/eco2_removed_places.txt]] \n] {
    lassign [split $line] buffer master x y orient output
    if {$buffer eq $name} {
      return [restore_buffer $name $master $x $y $orient $output [load_pins $name]]
    }
  }
  fail "no place recorded for the removed hold buffer $name"
}

# Nets with a pin over a slew, capacitance or fanout limit
proc electrical_nets {} {
  tee -quiet -variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set nets [dict create]
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin ne ""} {
        dict set nets [get_full_name [get_nets -of_objects $pin]] 1
      }
    }
  }
  return $nets
}
proc on_nets {pins nets} {
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [dict exists $nets [get_full_name [get_nets -of_objects $pin]]]} {
      return 1
    }
  }
  return 0
}

read_changes
for {set round 1} {$round <= 3} {incr round} {
  extract_and_read $build/eco2_timing.spef
  if {$round == 1} {
    report_stage $reports/eco2_timing_before.txt
  }
  set setup [worst_slack -max -scene slow]
  set hold [worst_slack -min -scene fast]
  set over_nets [electrical_nets]
  set bad {}
  foreach change $::changes {
    lassign [split $change] kind name old new
    if {$kind eq "removed"} {
      set pins [load_pins $name]
      set net [get_nets -quiet -of_objects [get_pins -quiet [lindex $pins 0]]]
      if {$net ne ""} {
        lappend pins {*}[lmap pin [get_pins -quiet -of_objects $net -filter "direction==output"] {get_full_name $pin}]
      }
    } else {
      set pins [cell_pins [$block findInst $name]]
    }
    set why [under_guard $pins]
    if {$why eq "" && [on_nets $pins $over_nets]} {
      set why "a limit broken on its net"
    }
    if {$why ne ""} {
      lappend bad $change
      dict set reason $change $why
    }
  }
  puts $report [format "round %d: setup %.2f ps at SS, hold %.2f ps at FF; %d of %d changes with a path under the guard band" \
    $round $setup $hold [llength $bad] [llength $::changes]]
  if {![llength $bad]} {
    break
  }

  # Back to the start's cell; a removed buffer returns before its loads
  set nets [dict create]
  foreach change $bad {
    lassign [split $change] kind name old new
    if {$kind eq "removed"} {
      set inst [restore_removed $name]
    } else {
      set inst [$block findInst $name]
      replace_cell $inst $old
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        dict set nets [[$iterm getNet] getName] 1
      }
    }
    puts $report "  taken back: $change ([dict get $reason $change])"
  }
  set ::changes [lmap change $::changes {expr {$change in $bad ? [continue] : $change}}]
  set file [open $build/eco2_changes_kept.txt w]
  puts $file [join $::changes \n]
  close $file
  global_connect
  if {[llength [dict keys $nets]]} {
    lassign [route_again [dict keys $nets] eco2_timing] routed violations
    puts $report "  $routed nets routed again, $violations router violations"
  }
}
if {[llength $bad]} {
  report_stage $reports/eco2_timing_after.txt
  fail "changes still under the guard band after three rounds, see $reports/eco2_timing.txt"
}

# The start's worst paths keep their slack
if {$setup < $start_setup - 0.05 || $hold < $start_hold - 0.05} {
  report_stage $reports/eco2_timing_after.txt
  fail [format "worst slack fell: setup %.2f ps (start %.2f), hold %.2f ps (start %.2f)" $setup $start_setup $hold $start_hold]
}
tee -quiet -variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
if {[regexp {VIOLATED} $text]} {
  fail "a slew, capacitance or fanout limit is broken: [string range $text 0 400]"
}
report_stage $reports/eco2_timing_after.txt
puts $report [exec head -2 $reports/eco2_timing_after.txt]
drt::check_drc -output_file $reports/eco2_timing_check.rpt
set violations [regexp -all {violation type:} [exec cat $reports/eco2_timing_check.rpt]]
puts $report "router violations $violations"
close $report
puts [exec cat $reports/eco2_timing.txt]
write_db $build/3_eco2_timing.odb
if {$violations > 0} {
  fail "$violations router violations, see $reports"
}
