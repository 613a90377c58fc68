# Stage 2: macro placement, halos, row cutting and taps
source [file dirname [info script]]/platform.tcl

read_db $build/1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]

# Macros by name
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_bank([0-7])[./]} $name -> index]} {
    set bank($index) $inst
  } elseif {[regexp {u_acc([0-9]+)[./]} $name -> index]} {
    set acc($index) $inst
  } elseif {[regexp {u_phase[./]} $name]} {
    set phase $inst
  } else {
    fail "macro $name has no place in the floorplan"
  }
}
if {[array size bank] != 8 || [array size acc] != 12 || ![info exists phase]} {
  fail "expected u_bank0-7, u_acc0-11 and u_phase"
}

# Regions from west to east, given for a core 266.4 um wide (platform.tcl)
# and scaled to the real one
set nominal_width $region_end
set scale [expr {$core_width / $nominal_width}]
proc region_x {x} {
  return [expr {$::core_x0 + $x * $::scale}]
}

# Facing pairs
# Every macro has its pins on the west edge (M4). The west macro of a pair is
# mirrored about the y axis so that both pin edges face the channel between
# them, which holds the bank-side registers and their hold buffers.
set channel 8.0
set site_width 0.054
set m4_pitch 0.048

proc snap {value grid origin} {
  return [expr {$origin + round(($value - $origin) / $grid) * $grid}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}

proc place_at {inst x y orientation} {
  lassign [macro_size $inst] width height
  set x [snap $x $::site_width $::core_x0]
  if {$y eq "north"} {
    set y [expr {floor(($::core_y1 - $height) / $::m4_pitch + 1e-6) * $::m4_pitch}]
  } else {
    set y $::core_y0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

proc place_pair {west east center y} {
  lassign [macro_size $west] west_width
  place_at $west [expr {$center - $::channel / 2 - $west_width}] $y MY
  place_at $east [expr {$center + $::channel / 2}] $y R0
}

# Pair pitch within a field
# Pairs sit at the middles of equal shares of their field. Where the scaled
# field is narrower than its pairs, the shares shrink to the pair width plus a
# 1.08 um gap and the field grows away from the datapath, which is the most
# crowded region: the bank field into the west strip and the accumulator field
# into the east strip.
lassign [macro_size $bank(0)] bank_width
lassign [macro_size $acc(0)] acc_width
set pair_gap 1.08
proc pair_centres {x_west x_east pairs macro_width anchor} {
  set least [expr {2 * $macro_width + $::channel + $::pair_gap}]
  set share [expr {max(($x_east - $x_west) / $pairs, $least)}]
  if {$anchor eq "east"} {
    set x_west [expr {$x_east - $pairs * $share}]
  }
  set centres {}
  for {set i 0} {$i < $pairs} {incr i} {
    lappend centres [expr {$x_west + ($i + 0.5) * $share}]
  }
  return $centres
}

# Bank field
# Raw banks 4-7 in the west half and spectra banks 0-3 in the east half.
# Banks 0, 1, 4 and 5 sit on the north edge, 2, 3, 6 and 7 on the south edge.
lassign [pair_centres [region_x $region_bank] [region_x $region_datapath] 2 $bank_width east] raw_centre spectra_centre
place_pair $bank(4) $bank(5) $raw_centre north
place_pair $bank(6) $bank(7) $raw_centre south
place_pair $bank(0) $bank(1) $spectra_centre north
place_pair $bank(2) $bank(3) $spectra_centre south

# Accumulator field
# Set 0 (u_acc0-5) on the north edge and set 1 (u_acc6-11) on the south edge.
set acc_centres [pair_centres [region_x $region_accumulator] [region_x $region_east] 3 $acc_width west]
foreach centre $acc_centres first {0 2 4} {
  place_pair $acc($first) $acc([expr {$first + 1}]) $centre north
  place_pair $acc([expr {$first + 6}]) $acc([expr {$first + 7}]) $centre south
}

# Phase macro
# North edge of the east strip, pins facing the accumulator field across one
# channel width.
set acc_east [expr {[lindex $acc_centres end] + $channel / 2 + $acc_width}]
place_at $phase [expr {$acc_east + $channel}] north R0

# Legality
set macros [list $phase]
foreach index [array names bank] {
  lappend macros $bank($index)
}
foreach index [array names acc] {
  lappend macros $acc($index)
}
set boxes {}
foreach inst $macros {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] lies outside the core"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      fail "[$inst getName] overlaps $other"
    }
  }
  lappend boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Halos, rows and taps
# Rows are cut 1.08 um clear of every macro, and the halo records the same
# keep-out on each macro. ASAP7 needs a tap within 30 um along each well. The
# channels get no placement blockage: soft ones over their outer two thirds
# pushed the bank-side registers and clock gates out of them.
set halo 1.08
set halo_dbu [expr {round($halo * $dbu)}]
foreach {name box} $boxes {
  set inst [$block findInst $name]
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}
tapcell \
  -distance 20 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo \
  -halo_width_y $halo

set summary [open $reports/2_macros.txt w]
puts $summary [format "scale %.4f, bank field %.2f-%.2f um, accumulator field %.2f-%.2f um" \
  $scale [region_x $region_bank] [region_x $region_datapath] [region_x $region_accumulator] [region_x $region_east]]
foreach {name box} $boxes {
  set inst [$block findInst $name]
  lassign $box x0 y0 x1 y1
  puts $summary [format "%-40s %-4s %9.3f %9.3f %9.3f %9.3f" $name [$inst getOrient] \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
close $summary
puts [exec cat $reports/2_macros.txt]

write_db $build/2_macros.odb
