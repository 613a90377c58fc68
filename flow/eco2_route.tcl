# Recovery ECO step 2: the nets of resized cells and of removed hold buffers, routed again
source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/eco_procs.tcl
source [file dirname [info script]]/eco2_procs.tcl

read_design $build/1_eco2_recover.odb
set names [split [string trim [exec cat $build/eco2_nets.txt]] \n]
lassign [route_again $names eco2_route] routed violations
set antennas [check_antennas -report_file $reports/eco2_antennas.rpt]

set report [open $reports/eco2_route.txt w]
puts $report "nets routed again $routed"
puts $report "router violations $violations"
puts $report "antenna violations $antennas"
close $report
puts [exec cat $reports/eco2_route.txt]
write_db $build/2_eco2_route.odb
if {$violations > 0 || $antennas > 0} {
  fail "$violations router violations and $antennas antenna violations, see $reports"
}
