# Places of the recovery ECO's cells for its picture: macros, unchanged cells,
# and the cells that it resized, swapped or removed
source [file dirname [info script]]/platform.tcl

read_db $build/final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set changed [dict create]
foreach line [split [string trim [exec cat $reports/eco2_final_changes.txt]] \n] {
  lassign [split $line] kind name master
  dict set changed $name $kind
}
set out [open $reports/eco2_cells_places.txt w]
set die [$block getDieArea]
puts $out "die [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]"
set marked 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match TAPCELL* $master]} {
    continue
  }
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {[dict exists $changed [$inst getName]]} {
    set kind eco
    incr marked
  } else {
    set kind start
  }
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

# Removed cells where they stood in ECO 1's layout
foreach line [split [string trim [exec cat $build/start_cells.txt]] \n] {
  lassign $line name master x y
  if {![dict exists $changed $name] || [dict get $changed $name] ne "removed"} {
    continue
  }
  set cell [$db findMaster $master]
  puts $out [format "eco %.3f %.3f %.3f %.3f" [expr {$x / $dbu}] [expr {$y / $dbu}] \
    [expr {($x + [$cell getWidth]) / $dbu}] [expr {($y + [$cell getHeight]) / $dbu}]]
  incr marked
}
close $out
puts "cells marked: $marked"
