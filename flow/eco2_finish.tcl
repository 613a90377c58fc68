# Recovery ECO step 4: fill, final checks and the final views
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
read_db $build/3_eco2_timing.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
tee -variable log [list read_sdc $::env(FLOW_SDC)]
foreach line [split $log \n] {
  if {[regexp {WARNING|ERROR} $line] && ![string match *STA-1122* $line]} {
    fail "constraints: $line"
  }
}
source $platform/setRC.tcl

# Filler cells in the sites that smaller and removed cells freed
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
if {[catch {check_placement -verbose} message]} {
  fail "placement with fill is not legal: $message"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/eco2_grid_$net.rpt} message]} {
    fail "power grid $net: $message"
  }
}

# Final checks
set antennas [check_antennas -report_file $reports/eco2_final_antennas.rpt]
drt::check_drc -output_file $reports/eco2_final_check.rpt
set violations [regexp -all {violation type:} [exec cat $reports/eco2_final_check.rpt]]

# Cells of the start that moved, changed or went, against ECO 1's database
set start_cells [dict create]
set file [open $reports/eco2_final_changes.txt w]
set moved 0
set resized 0
set removed 0
set added 0
set fill_start 0
set fill_now 0
foreach line [split [exec cat $build/start_cells.txt] \n] {
  if {$line eq ""} {
    continue
  }
  lassign $line name master x y
  if {[string match FILLER* $master]} {
    incr fill_start
    continue
  }
  dict set start_cells $name [list $master $x $y]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} {
    incr fill_now
    continue
  }
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] old_master x y
  lassign [$inst getLocation] now_x now_y
  if {$x != $now_x || $y != $now_y} {
    incr moved
    puts $file "moved $name"
  }
  if {$old_master ne $master} {
    incr resized
    puts $file "resized $name $old_master $master"
  }
  dict unset start_cells $name
}
dict for {name item} $start_cells {
  incr removed
  puts $file "removed $name [lindex $item 0]"
}
close $file
set summary [open $reports/eco2_finish.txt w]
puts $summary "cells added $added"
puts $summary "cells removed $removed"
puts $summary "cells resized $resized"
puts $summary "cells moved $moved"
puts $summary "filler cells $fill_start before, $fill_now after"
puts $summary "router violations $violations"
puts $summary "antenna violations $antennas"
close $summary
puts [exec cat $reports/eco2_finish.txt]
if {$violations > 0 || $antennas > 0} {
  fail "$violations router violations and $antennas antenna violations, see $reports"
}
if {$moved > 0} {
  fail "$moved cells of the start moved, see $reports/eco2_final_changes.txt"
}

# Final views
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {FILLER*} $build/final.v

# Routed timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}
set file $reports/eco2_final_timing.txt
set out [open $file w]
foreach {corner side} {slow max fast min} {
  puts $out [format "%-5s %-4s worst %9.2f ps  total %12.2f ps" $corner $side \
    [worst_slack -$side -scene $corner] [total_negative_slack -$side -scene $corner]]
}
close $out
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded >> $file
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
report_clock_skew >> $file
puts [exec head -2 $file]
