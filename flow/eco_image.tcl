# Places of the ECO layout's cells for its picture: macros, the start's cells
# and the ECO's cells (those that release 1.1's database did not have)
source [file dirname [info script]]/platform.tcl

read_db $build/final.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set start [dict create]
foreach line [split [exec cat $build/start_cells.txt] \n] {
  if {$line ne ""} {
    dict set start [lindex $line 0] 1
  }
}
set out [open $reports/eco_cells_places.txt w]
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
  } elseif {[dict exists $start [$inst getName]]} {
    set kind start
  } else {
    set kind eco
    incr marked
  }
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
close $out
puts "cells marked: $marked"
