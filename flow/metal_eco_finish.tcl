# Metal fix, step 5: checks and views of the patched layout
source [file dirname [info script]]/metal_eco_read.tcl

# Both corners and the constraints, as release 2.0's final stage has them
# when it extracts
define_corners slow fast
foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner slow $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$stamp
    read_liberty -corner fast $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_$stamp
  }
}
foreach master {fakeram7_256x32 fakeregfile_128x64 fakeram_256x64} {
  read_liberty -corner slow $platform/lib/NLDM/$master.lib
  read_liberty -corner fast $platform/lib/NLDM/$master.lib
}
read_def $build/final.def
set ::clock_tree_built 1
read_sdc $::env(METAL_CONSTRAINTS)/gibbon_ske_flow.sdc
source $platform/setRC.tcl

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
