# Stage 11: global route, timing repair on the routes, antennas, detailed route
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
read_db $build/10_cts_repair.odb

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

proc report_stage {file} {
  set out [open $file w]
  foreach {corner side} {slow max fast min} {
    puts $out [format "%-5s %-4s worst %9.2f ps  total %12.2f ps" $corner $side \
      [worst_slack -$side -scene $corner] [total_negative_slack -$side -scene $corner]]
  }
  close $out
  report_checks -path_delay max -scenes slow -group_path_count 1 -format end >> $file
  report_checks -path_delay min -scenes fast -group_path_count 1 -format end >> $file
  report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded >> $file
  report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# Pin access at the macros
# The macro pins are 24 nm squares on M4, and the supply bars of the macro end
# 24 nm behind them. A V4 dropped onto a pin from an M5 track that crosses it
# reaches within the spacing of those bars, which the router cannot mend
# (about 1,300 markers at the first accumulator pair). A strip of M5 blockage
# over each pin edge makes the router leave the pin on M4 and go up in the
# channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[ord::get_db_tech] findLayer M5]
set inside [expr {round(0.100 * $dbu)}]
set outside [expr {round(0.006 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {[$box xMax] - $inside}]
    set x1 [expr {[$box xMax] + $outside}]
  } else {
    set x0 [expr {[$box xMin] - $outside}]
    set x1 [expr {[$box xMin] + $inside}]
  }
  odb::dbObstruction_create $block $m5 $x0 [$box yMin] $x1 [$box yMax]
}

# Global route
# Signals stay on M2 to M7 and clocks on M4 to M7. M1 holds the cell pins and
# rails, and M8 and M9 carry only the supply straps. The router accepts a
# route with overflow, so the total of its final congestion report is checked
# here. The route takes seconds, so it is run whole again after the repair.
set_routing_layers -signal M2-M7 -clock M4-M7
proc route_globally {name} {
  tee -variable log [list global_route -congestion_report_file $::reports/$name.rpt -verbose]
  if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+ /\s+\d+ /\s+(\d+)\s*$} $log -> overflow]} {
    fail "global route $name gave no congestion report"
  }
  puts "global route $name overflow: $overflow"
  if {$overflow > 0} {
    fail "global route $name leaves an overflow of $overflow, see $::reports/$name.rpt"
  }
}
route_globally 11_global_route
estimate_parasitics -global_routing
report_stage $reports/11_global_route_timing.txt
puts [exec head -4 $reports/11_global_route_timing.txt]

# Repair on the global routes
# Hold first, then setup on the failing paths alone (the router's option in
# ROUTE_SETUP_TOOL_OPTIONS), so that paths which met keep their cells
set setup_options {}
if {[info exists ::env(ROUTE_SETUP_TOOL_OPTIONS)]} {
  set setup_options $::env(ROUTE_SETUP_TOOL_OPTIONS)
}
repair_design
repair_hold $hold_margin
repair_timing -setup -setup_margin 5 {*}$setup_options
detailed_placement
global_connect
if {[catch {check_placement -verbose} message]} {
  fail "placement after repair on the global routes is not legal: $message"
}
route_globally 11_global_route_repair
estimate_parasitics -global_routing
report_stage $reports/11_global_route_repair_timing.txt
puts [exec head -4 $reports/11_global_route_repair_timing.txt]
report_reset_tree $reports/11_reset_tree.txt {slow fast}

# Detailed routing needs timing nearly met, because setup moves by tens of ps
# at most from here and a miss beyond that calls for a new placement instead
# of a long route. ROUTE_SLACK_FLOOR is in ps.
set floor [expr {[info exists ::env(ROUTE_SLACK_FLOOR)] ? $::env(ROUTE_SLACK_FLOOR) : -45}]
set setup [worst_slack -max -scene slow]
if {$setup < $floor} {
  fail "setup slack at SS is $setup ps on the global routes, under $floor ps: not routed"
}

# Antennas
# The ASAP7 technology LEF states no antenna rules, so this normally finds
# nothing. Should it find something, bridges are used, since the kit has no
# diode cell.
set antennas [check_antennas -report_file $reports/11_antennas_global.rpt]
puts "antenna violations on the global routes: $antennas"
if {$antennas > 0} {
  repair_antennas -jumper_only
}

# Detailed route
# The violations left after the router's last iteration fail the stage.
detailed_route -output_drc $reports/11_route_drc.rpt -verbose 1
drt::check_drc -output_file $reports/11_route_check.rpt
set violations [regexp -all {violation type:} [exec cat $reports/11_route_check.rpt]]
puts "router violations: $violations"
set antennas [check_antennas -report_file $reports/11_antennas.rpt]
puts "antenna violations: $antennas"

check_slvt_share 11_route
write_db $build/11_route.odb
if {$violations > 0 || $antennas > 0} {
  fail "$violations router violations and $antennas antenna violations left, see $reports"
}
