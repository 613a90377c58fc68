# Stage 8: timing repair, detailed placement and the placed views
source [file dirname [info script]]/platform.tcl

load_stage $build/7_scan_stitch.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Setup repair on the stitched chains
# Each QN now also drives the next SI, and the scan enable tree is in. We aim
# 5% of the period beyond zero, about what skew and the derates on the
# unshared clock branches will take once the tree is built.
estimate_parasitics -placement
set setup_margin [expr {0.05 * [get_property [get_clocks clk] period]}]
repair_timing -setup -setup_margin $setup_margin
global_connect

detailed_placement
global_connect
if {[catch {check_placement -verbose} message]} {
  fail "placement is not legal: $message"
}

# Every supply pin on its net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}

# Timing at the slow corner, with the scan paths now stitched
check_constraints $reports/8_check_setup.txt
estimate_parasitics -placement
report_timing_stage $reports/8_detail_place_timing.txt
report_reset_tree $reports/8_reset_tree.txt

# Area, utilization and threshold voltages
# Utilization counts cells, taps and macros over the core, as the plan does.
# The specification allows SLVT on at most 25% of the standard cells.
set cell_area 0.0
set macro_area 0.0
set cells 0
array set flavour {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[regexp {_(R|L|SL)$} [$master getName] -> vt]} {
    incr flavour($vt)
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set summary [open $reports/8_summary.txt w]
puts $summary [format "cells              %10d" $cells]
puts $summary [format "cell area          %10.1f um2" $cell_area]
puts $summary [format "utilization        %10.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
foreach vt {R L SL} {
  puts $summary [format "vt %-15s %10d %9.1f %%" $vt $flavour($vt) [expr {100.0 * $flavour($vt) / $cells}]]
}
set file [open $reports/8_detail_place_timing.txt]
set timing [read $file]
close $file
foreach {label pattern} {"setup wns" {worst slack max (\S+)} "setup tns" {tns max (\S+)} "hold wns" {worst slack min (\S+)}} {
  if {![regexp $pattern $timing -> value]} {
    fail "no '$label' in the timing report"
  }
  puts $summary [format "%-18s %10.2f ps" $label $value]
}
close $summary
puts [exec cat $reports/8_summary.txt]
if {$flavour(SL) > 0.25 * $cells} {
  fail "SLVT cells are [format %.1f [expr {100.0 * $flavour(SL) / $cells}]]% of all cells, above 25%"
}

write_db $build/placed.odb
write_def $build/placed.def
write_verilog $build/placed.v
