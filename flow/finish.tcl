# Stage 13: fill, final checks, the final views and the routed timing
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
read_db $build/12_hold_eco.odb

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

# Filler cells
# Every gap in the rows is filled, because the n-wells of the rows must run
# unbroken to their taps, and the placer takes the filler of the threshold
# voltage beside each gap. Plain fillers only: decap cells placed after
# routing can break the spacing to the wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
if {[catch {check_placement -verbose} message]} {
  fail "placement with fill is not legal: $message"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/13_grid_$net.rpt} message]} {
    fail "power grid $net: $message"
  }
}

# Final checks
set antennas [check_antennas -report_file $reports/13_antennas.rpt]
drt::check_drc -output_file $reports/13_route_check.rpt
set violations [regexp -all {violation type:} [exec cat $reports/13_route_check.rpt]]
set summary [open $reports/13_checks.txt w]
puts $summary "router violations $violations"
puts $summary "antenna violations $antennas"
close $summary
puts [exec cat $reports/13_checks.txt]
if {$violations > 0 || $antennas > 0} {
  fail "$violations router violations and $antennas antenna violations, see $reports"
}

# Final views
# Written before extraction, which drops the router's patches from the
# database.
check_slvt_share 13_finish
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {FILLER*} $build/final.v

# Routed timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}
set file $reports/13_final_timing.txt
set out [open $file w]
# Hold at SS too. With both corners loaded the macros' hold check takes FF's
# derate (55 ps) here as well, so SS's 80 ps check is read only at sign-off
foreach {corner side} {slow max fast min slow min} {
  puts $out [format "%-5s %-4s worst %9.2f ps  total %12.2f ps" $corner $side \
    [worst_slack -$side -scene $corner] [total_negative_slack -$side -scene $corner]]
}
close $out
report_checks -path_delay max -scenes slow -group_path_count 1 -format end >> $file
report_checks -path_delay min -scenes fast -group_path_count 1 -format end >> $file
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded >> $file
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
report_clock_skew >> $file
report_clock_latency >> $file
puts [exec head -2 $file]
report_reset_tree $reports/13_reset_tree.txt {slow fast}
