# Picture of the routed design, from its DEF
source [file dirname [info script]]/platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build/final.def

# Nets off, so that the macros and the cell placement show
save_image -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  $reports/layout.png

# Places of the spare groups, for the marks that layout_image.py draws
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set out [open $reports/spare_places.txt w]
puts $out "die [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]"
set groups [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
    continue
  }
  set box [$inst getBBox]
  if {[dict exists $groups $group]} {
    lassign [dict get $groups $group] x0 y0 x1 y1
    dict set groups $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
dict for {group box} $groups {
  lassign $box x0 y0 x1 y1
  puts $out [format "spare %d %.3f %.3f %.3f %.3f" $group [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] \
    [expr {$x1 / $dbu}] [expr {$y1 / $dbu}]]
}

# Spare cells that a metal fix has joined: their output drives a load
set used 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match *_tie [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      set box [$inst getBBox]
      puts $out [format "used %s %.3f %.3f %.3f %.3f" [$inst getName] [expr {[$box xMin] / $dbu}] \
        [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
      incr used
    }
  }
}
close $out
puts "spare groups: [dict size $groups], spare cells in use: $used"
