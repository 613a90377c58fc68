# Stage 12: hold repair on the extracted routes, rerouting only what it touches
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
read_db $build/11_route.odb

# Constraints behind the tree
# Port budgets count from the mean arrival of the built tree. The FF view of
# the RVT simple cells lacks a few XOR and XNOR arcs (STA-1122), which
# sign-off reads the same way, so that warning alone is let through.
set ::clock_tree_built 1
tee -variable log [list read_sdc $::env(FLOW_SDC)]
foreach line [split $log \n] {
  if {[regexp {WARNING|ERROR} $line] && ![string match *STA-1122* $line]} {
    fail "constraints: $line"
  }
}
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_SL}
set_routing_layers -signal M2-M7 -clock M4-M7

proc report_stage {file} {
  set out [open $file w]
  foreach {corner side} {slow max fast min} {
    puts $out [format "%-5s %-4s worst %9.2f ps  total %12.2f ps" $corner $side \
      [worst_slack -$side -scene $corner] [total_negative_slack -$side -scene $corner]]
  }
  close $out
  report_checks -path_delay max -scenes slow -group_path_count 1 -format end >> $file
  report_checks -path_delay min -scenes fast -group_path_count 20 -format end >> $file
  report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# Extracted timing at each corner
# The estimate of the global routes overstates the launch clock and the data
# wire into the macros by about 9 ps at FF, so hold is judged here on the
# extracted routes. Nets that the repair changes are estimated from their
# global routes, and every other net keeps its extracted values.
proc extract_and_read {} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build/12_hold_eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::build/12_hold_eco.spef
  }
}
estimate_parasitics -global_routing
extract_and_read
report_stage $reports/12_before_hold_eco.txt
puts [exec head -4 $reports/12_before_hold_eco.txt]

# Ends under the platform's margin
set ends [find_timing_paths -path_delay min -scenes fast -slack_max $hold_margin \
  -group_path_count 100000 -endpoint_path_count 1]
set out [open $reports/12_hold_ends.txt w]
foreach end $ends {
  puts $out [format "%9.2f  %s" [get_property $end slack] [get_full_name [get_property $end endpoint]]]
}
close $out
puts "hold ends under $hold_margin ps at FF: [llength $ends]"

# Repair
# Every cell that stood before is LOCKED for the legalization, so that only
# new and resized cells move. Nets on the pins of those cells lose their
# wires and are routed again.
set block [ord::get_db_block]
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}
set before [cell_state]

# The repair keeps to the ends under the margin (repair_hold in the
# platform script).
global_route -start_incremental
if {[llength $ends]} {
  repair_hold $hold_margin
}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
set status {}
foreach inst [$block getInsts] {
  if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend status $inst
  }
}
detailed_placement
foreach inst $status {
  $inst setPlacementStatus PLACED
}
global_connect
if {[catch {check_placement -verbose} message]} {
  fail "placement after the hold repair is not legal: $message"
}

# Nets to route again
set after [cell_state]
set added 0
set resized 0
set moved 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne [dict get $after $name]} {
    if {[lindex [dict get $before $name] 0] ne [lindex [dict get $after $name] 0]} {
      incr resized
    } else {
      incr moved
    }
  } else {
    continue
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
}
global_route -end_incremental
puts "hold repair: $added cells added, $resized resized, $moved moved, [llength $nets] nets routed again"
set summary [open $reports/12_hold_eco.txt w]
puts $summary "hold ends under $hold_margin ps at FF [llength $ends]"
puts $summary "cells added $added"
puts $summary "cells resized $resized"
puts $summary "cells moved $moved"
puts $summary "nets routed again [llength $nets]"
close $summary

# Detailed route
detailed_route -output_drc $reports/12_route_drc.rpt -verbose 1
drt::check_drc -output_file $reports/12_route_check.rpt
set violations [regexp -all {violation type:} [exec cat $reports/12_route_check.rpt]]
puts "router violations: $violations"
set antennas [check_antennas -report_file $reports/12_antennas.rpt]
puts "antenna violations: $antennas"

extract_and_read
report_stage $reports/12_after_hold_eco.txt
puts [exec head -4 $reports/12_after_hold_eco.txt]

check_slvt_share 12_hold_eco
write_db $build/12_hold_eco.odb
if {$violations > 0 || $antennas > 0} {
  fail "$violations router violations and $antennas antenna violations left, see $reports"
}
