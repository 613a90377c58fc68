# ECO step 5: the nets that the cells and clock steps changed, routed again
source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/eco_procs.tcl

# Slow corner for timing, typical for the clock-pin slew limit
define_corners slow typical
foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner slow $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$stamp
    read_liberty -corner typical $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_$stamp
  }
}
foreach master $macro_masters {
  read_liberty -corner slow $platform/lib/NLDM/$master.lib
  read_liberty -corner typical $platform/lib/NLDM/$master.lib
}
read_db $build/2_eco_clock.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
tee -variable log [list read_sdc $::env(FLOW_SDC)]
foreach line [split $log \n] {
  if {[regexp {WARNING|ERROR} $line] && ![string match *STA-1122* $line]} {
    fail "constraints: $line"
  }
}
source $platform/setRC.tcl
set report [open $reports/eco_route.txt w]

# The global router keeps every other net's guides. A net that changed takes
# its pins again inside the incremental window, so that the router sees it
# change, and loses its wires.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
set routed {}
foreach name [split [string trim [exec cat $build/eco_clock_touched.txt]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  foreach iterm [$net getITerms] {
    attach $iterm $net
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend routed [$net getName]
}
global_route -end_incremental

# Clock pins of the ECO's registers and gates, and of the start's loads on the
# nodes they hang on, on the global routes
estimate_parasitics -global_routing
file copy -force $build/eco_clock_cells.txt $build/eco_cells.txt
set own [dict create]
foreach name [split [string trim [exec cat $build/eco_cells.txt]] \n] {
  dict set own $name 1
}
# The largest slew that the timer reports for the pin at a corner
proc clock_pin_figures {pin} {
  set figures {}
  foreach corner {typical slow} {
    tee -quiet -variable text [list report_slews -scenes $corner -digits 2 $pin]
    set text [string map [list [get_full_name $pin] {}] $text]
    set values [regexp -all -inline {\m\d+\.\d+\M} $text]
    if {![llength $values]} {
      fail "no slew for [get_full_name $pin] at $corner"
    }
    lappend figures [tcl::mathfunc::max {*}$values]
  }
  return $figures
}
puts $report "clock pins on the global routes: slew at TT and SS"
set worst 0.0
set worst_pin ""
set over 0
set counted 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![regexp {clk|clock} [$net getName]]} {
    continue
  }
  set has_own 0
  foreach iterm [$net getITerms] {
    if {[dict exists $own [[$iterm getInst] getName]]} {
      set has_own 1
    }
  }
  if {!$has_own} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {CLK clk}} {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lassign [clock_pin_figures $pin] typical slow
    incr counted
    if {$typical > 60} {
      incr over
      puts $report [format "  over %-50s %6.1f %6.1f" [get_full_name $pin] $typical $slow]
    }
    if {$typical > $worst} {
      set worst $typical
      set worst_pin [get_full_name $pin]
    }
  }
}
puts $report [format "clock pins on nets with ECO loads %d, worst %.1f ps at TT at %s, %d over 60 ps" \
  $counted $worst $worst_pin $over]
puts $report [format "setup %.2f ps at SS on the global routes" [worst_slack -max -scene slow]]

# The router stops once its count no longer falls, and a further call goes on
# from the wires it left
for {set pass 0} {$pass < 4} {incr pass} {
  detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
  drt::check_drc -output_file $reports/eco_route_check.rpt
  set violations [regexp -all {violation type:} [exec cat $reports/eco_route_check.rpt]]
  if {$violations == 0} {
    break
  }
}
set antennas [check_antennas -report_file $reports/eco_antennas.rpt]

set file [open $build/eco_nets.txt w]
foreach name [lsort $routed] {
  puts $file $name
}
close $file
puts $report "nets routed again [llength $routed]"
puts $report "router violations $violations"
puts $report "antenna violations $antennas"
close $report
puts [exec cat $reports/eco_route.txt]
write_db $build/3_eco_route.odb
if {$violations > 0 || $antennas > 0} {
  fail "$violations router violations and $antennas antenna violations, see $reports"
}
