# Stage 1: outline, rows and tracks
source [file dirname [info script]]/platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design gibbon_ske
read_constraints
check_constraints $reports/1_check_setup.txt

# Clock gates that drive nothing
# Synthesis splits a large enable group over several inferred gates and can
# leave one of them without registers once equal registers are merged. Such a
# gate serves no function and would stop the tree builder, so it is removed.
set block [ord::get_db_block]
set removed_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    lappend removed_gates [$inst getName]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}
puts "clock gates without loads removed: [llength $removed_gates] $removed_gates"
odb::dbIntProperty_create $block synthesized_cells [llength [$block getInsts]]

# Area to be placed
# Flip-flops are counted at the size of their scan twins, because the swap
# comes after this stage and would otherwise push the utilization up by
# several points.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [[ord::get_db] findMaster [scan_twin [$master getName]]]
  if {$twin ne "NULL"} {
    set master $twin
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$macro_count != 21} {
  fail "expected 21 macros, found $macro_count"
}

# Core of 2.4:1 at 52% utilization
# A core of n rows and 12n sites is exactly 2.4:1 (12 x 0.054 = 2.4 x 0.27).
# The outline is frozen at RTL freeze by setting FLOW_CORE_ROWS.
set site_width 0.054
set row_height 0.27
set utilization 0.52
set core_target [expr {($cell_area + $macro_area) / $utilization}]
if {[info exists ::env(FLOW_CORE_ROWS)] && $::env(FLOW_CORE_ROWS) ne ""} {
  set rows $::env(FLOW_CORE_ROWS)
} else {
  set rows [expr {round(sqrt($core_target / (12 * $site_width * $row_height)))}]
}
set core_width [expr {12 * $rows * $site_width}]
set core_height [expr {$rows * $row_height}]

# The margins are in the same 2.4:1 ratio, so the die keeps the aspect too.
# 2.16 um is both a row and an M4 track multiple, so macros flush with the
# core edges have their pins on track.
set margin_y 2.16
set margin_x [expr {2.4 * $margin_y}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan \
  -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set summary [open $reports/1_floorplan.txt w]
puts $summary [format "cell area (scan)   %10.1f um2" $cell_area]
puts $summary [format "macro area         %10.1f um2" $macro_area]
puts $summary [format "core               %10.3f x %.3f um, %d rows" $core_width $core_height $rows]
puts $summary [format "die                %10.3f x %.3f um" $die_width $die_height]
puts $summary [format "utilization        %10.1f %%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $summary
puts [exec cat $reports/1_floorplan.txt]

write_db $build/1_floorplan.odb
