# Metal fix, step 5: checks and views of the patched layout
source [file dirname [info script]]/metal_eco_read.tcl
read_def $build/final.def

# Placement and wires
if {[catch {check_placement -verbose} message]} {
  fail "placement is not legal: $message"
}
set antennas [check_antennas -report_file $reports/antennas.rpt]
drt::check_drc -output_file $reports/route_check.rpt
set violations [regexp -all {violation type:} [exec cat $reports/route_check.rpt]]
set summary [open $reports/checks.txt w]
puts $summary "router violations $violations"
puts $summary "antenna violations $antennas"
close $summary
puts [exec cat $reports/checks.txt]
if {$violations > 0 || $antennas > 0} {
  fail "$violations router violations and $antennas antenna violations, see $reports"
}

write_db $build/final.odb
write_verilog -remove_cells {FILLER*} $build/final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
