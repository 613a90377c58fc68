# ECO step 6: timing on the extracted routes, repaired on the ECO's own cells and nets
source [file dirname [info script]]/platform.tcl

# Both corners
define_corners slow fast
foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner slow $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$stamp
    read_liberty -corner fast $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_$stamp
  }
}
foreach master $macro_masters {
  read_liberty -corner slow $platform/lib/NLDM/$master.lib
  read_liberty -corner fast $platform/lib/NLDM/$master.lib
}
read_db $build/3_eco_route.odb
set block [ord::get_db_block]

# Constraints behind the tree, as in the routed flow
set ::clock_tree_built 1
tee -variable log [list read_sdc $::env(FLOW_SDC)]
foreach line [split $log \n] {
  if {[regexp {WARNING|ERROR} $line] && ![string match *STA-1122* $line]} {
    fail "constraints: $line"
  }
}
source $platform/setRC.tcl
# The ECO's scan flip-flops may be sized, which the routed flow forbids only so
# that repair never turns a plain flop into a scan one
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* *_SL}
set_routing_layers -signal M2-M7 -clock M4-M7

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
proc extract_and_read {} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build/eco_timing.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::build/eco_timing.spef
  }
}
extract_and_read
report_stage $reports/eco_timing_before.txt
puts [exec head -4 $reports/eco_timing_before.txt]

# Paths through the ECO's cells
proc own_cells {} {
  set own [dict create]
  foreach name [split [string trim [exec cat $::build/eco_cells.txt]] \n] {
    dict set own $name 1
  }
  return $own
}
set own [own_cells]
set out [open $reports/eco_timing_own.txt w]
foreach {corner side} {slow max fast min} {
  set worst 1e9
  set worst_end ""
  foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 100] {
    set end [get_full_name [get_property $path endpoint]]
    set inst [lindex [split $end /] 0]
    if {[dict exists $own [string map {\\ {}} $inst]] || [dict exists $own $inst]} {
      if {[get_property $path slack] < $worst} {
        set worst [get_property $path slack]
        set worst_end $end
      }
    }
  }
  puts $out [format "%-5s %-4s worst at the ECO's registers and gates %9.2f ps  %s" $corner $side $worst $worst_end]
}
close $out
puts [exec cat $reports/eco_timing_own.txt]

# Repair
# Every cell of the start is dont_touch, so the repair can only size the
# ECO's cells and buffer their nets. New buffers go into free sites beside
# their loads with every other cell locked, and their nets are routed again.
set report [open $reports/eco_timing.txt w]

# Up to three rounds, each on the routes and extraction of the one before
# The router's own settings for the repair come from the tool settings
if {[info exists ::env(ECO_REPAIR_SETTINGS)] && $::env(ECO_REPAIR_SETTINGS) ne ""} {
  eval $::env(ECO_REPAIR_SETTINGS)
}
set hold_options {}
if {[info exists ::env(HOLD_TOOL_OPTIONS)]} {
  set hold_options $::env(HOLD_TOOL_OPTIONS)
}
for {set round 1} {$round <= 3} {incr round} {
set own [own_cells]
set setup [worst_slack -max -scene slow]
set hold [worst_slack -min -scene fast]
puts $report [format "round %d, before repair: setup %.2f ps at SS, hold %.2f ps at FF" $round $setup $hold]
if {$setup < 0 || $hold < 0} {
  set before [dict create]
  set marked {}
  set locked {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $own [$inst getName]]} {
      continue
    }
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend marked $inst
    }
    if {[$inst getPlacementStatus] in {PLACED FIRM}} {
      lappend locked [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  set count [llength [$block getInsts]]
  repair_design
  puts $report "repair_design: [expr {[llength [$block getInsts]] - $count}] cells"
  set count [llength [$block getInsts]]
  if {$setup < 0} {
    repair_timing -setup -setup_margin 5
  }
  puts $report "setup repair: [expr {[llength [$block getInsts]] - $count}] cells"
  set count [llength [$block getInsts]]
  # Only the ends under the margin take buffers; the router's option for that
  # comes from the tool settings, as in the routed flow's hold stage
  if {[worst_slack -min -scene fast] < 0} {
    repair_timing -hold -hold_margin 10 {*}$hold_options
  }
  puts $report "hold repair: [expr {[llength [$block getInsts]] - $count}] cells"
  set fresh {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend fresh [$inst getName]
    }
  }
  if {[llength $fresh]} {
    set_placement_padding -instances $fresh -left 2 -right 2
  }
  detailed_placement
  if {[llength $fresh]} {
    set_placement_padding -instances $fresh -left 0 -right 0
  }
  foreach item $locked {
    lassign $item inst status
    $inst setPlacementStatus $status
  }
  global_connect
  if {[catch {check_placement -verbose} message]} {
    fail "placement after the ECO's repair is not legal: $message"
  }
  set nets {}
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    if {![dict exists $before $name]} {
      incr added
      set file [open $build/eco_cells.txt a]
      puts $file $name
      close $file
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set file [open $build/eco_nets.txt a]
    puts $file [$net getName]
    close $file
  }
  global_route -end_incremental

  # The router stops once its count no longer falls, and a further call goes
  # on from the wires it left
  for {set pass 0} {$pass < 4} {incr pass} {
    detailed_route -output_drc $reports/eco_timing_drc.rpt -verbose 1
    drt::check_drc -output_file $reports/eco_timing_check.rpt
    if {[regexp -all {violation type:} [exec cat $reports/eco_timing_check.rpt]] == 0} {
      break
    }
  }
  foreach inst $marked {
    $inst setDoNotTouch 0
  }
  puts $report "repair: $added cells added, [llength $nets] nets routed again"
  extract_and_read
}
}
# Hold buffers by path class: what drives the chain and what it feeds
set own [own_cells]
proc cell_class {inst} {
  set master [[$inst getMaster] getName]
  set kind [expr {[dict exists $::own [$inst getName]] ? "ECO" : "start"}]
  if {[regexp {^(SDF|DFF)} $master]} {
    return "$kind register"
  }
  if {[string match fake* $master]} {
    return "macro"
  }
  if {[string match ICG* $master]} {
    return "$kind clock gate"
  }
  return "$kind logic"
}
proc is_hold_buffer {inst} {
  return [string match hold* [$inst getName]]
}
set classes [dict create]
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst] || ![dict exists $own [$inst getName]]} {
    continue
  }
  set source ""
  set current $inst
  while {$source eq ""} {
    set net [[$current findITerm A] getNet]
    set source "port"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        if {[is_hold_buffer [$iterm getInst]]} {
          set current [$iterm getInst]
          set source ""
        } else {
          set source [cell_class [$iterm getInst]]
        }
      }
    }
  }
  set sinks {}
  set front [list [[$inst findITerm Y] getNet]]
  while {[llength $front]} {
    set front [lassign $front net]
    if {[llength [$net getBTerms]]} {
      lappend sinks port
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_hold_buffer [$iterm getInst]]} {
        lappend front [[[$iterm getInst] findITerm Y] getNet]
      } else {
        lappend sinks [cell_class [$iterm getInst]]
      }
    }
  }
  foreach sink [lsort -unique $sinks] {
    dict incr classes "$source to $sink"
  }
}
puts $report "hold buffers by path class (a buffer that feeds two classes counts in each):"
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $classes] {
  puts $report [format "  %5d %s" $count $class]
}

report_stage $reports/eco_timing_after.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $reports/eco_timing_ends_after.txt
puts $report [exec head -4 $reports/eco_timing_after.txt]
drt::check_drc -output_file $reports/eco_timing_check.rpt
set violations [regexp -all {violation type:} [exec cat $reports/eco_timing_check.rpt]]
puts $report "router violations $violations"
close $report
puts [exec cat $reports/eco_timing.txt]
write_db $build/4_eco_timing.odb
if {$violations > 0} {
  fail "$violations router violations, see $reports"
}
