# Picture of the ECO layout with the ECO's cells marked
source [file dirname [info script]]/platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build/final.def

# Cells that the start did not have, filler aside
set start [dict create]
foreach line [split [exec cat $build/start_cells.txt] \n] {
  if {$line ne ""} {
    dict set start [lindex $line 0] 1
  }
}
set marked 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name] && ![string match FILLER* [[$inst getMaster] getName]]} {
    gui::highlight_inst $name 0
    incr marked
  }
}
puts "cells marked: $marked"

save_image -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  $reports/eco_layout.png
