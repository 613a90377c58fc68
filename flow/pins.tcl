# Stage 3: pins
source [file dirname [info script]]/platform.tcl

read_db $build/2_macros.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]

# Track grids from the platform's track script: offset and pitch
set track(M4) {0.012 0.048}
set track(M5) {0.012 0.048}
set track(M6) {0.016 0.064}
set track(M7) {0.016 0.064}
proc on_track {layer value} {
  lassign $::track($layer) offset pitch
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc place_row {pins edge layer from to} {
  set step [expr {($to - $from) / [llength $pins]}]
  set position [expr {$from + $step / 2}]
  foreach pin $pins {
    switch $edge {
      west  {set location [list 0 [on_track $layer $position]]}
      east  {set location [list $::die_x1 [on_track $layer $position]]}
      south {set location [list [on_track $layer $position] 0]}
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# Tap inputs west, monitor outputs east
# Both edges carry the same order at the same heights over the middle half of
# the die, so bit i of a tap faces bit i of its monitor and the pass-through
# runs straight along the band between the macro rows.
set taps [concat tx_tap_valid tx_tap_frame [bus tx_tap_data 64] rx_tap_valid rx_tap_frame [bus rx_tap_data 64]]
set monitors [string map {_tap_ _mon_} $taps]
set tap_top [expr {0.75 * $die_y1}]
set tap_bottom [expr {0.25 * $die_y1}]
place_row [lreverse $taps] west M4 $tap_bottom $tap_top
place_row [lreverse $monitors] east M4 $tap_bottom $tap_top

# Main clock and reset
# South edge under the middle of the datapath region
set datapath_middle [expr {$core_x0 + ($region_datapath + $region_accumulator) / 2 * $core_width / $region_end}]
place_row clk south M7 [expr {$datapath_middle - 0.5}] [expr {$datapath_middle + 0.5}]
place_row rst_n south M5 [expr {$datapath_middle + 0.5}] [expr {$datapath_middle + 1.5}]

# Fabric, interrupt and scan
# South edge of the east strip, from 2 um east of the last macro on the south
# edge to 2 um short of the core corner.
set strip_west 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] == [$core yMin]} {
    set strip_west [expr {max($strip_west, [[$inst getBBox] xMax] / double($dbu) + 2.0)}]
  }
}
set strip_east [expr {$core_x1 - 2.0}]
set fabric_inputs [concat hsel [bus haddr 12] [bus htrans 2] hwrite [bus hsize 3] [bus hburst 3] \
  [bus hprot 4] hmastlock hready [bus hwdata 32]]
set fabric_outputs [concat [bus hrdata 32] hreadyout hresp irq]
set scan [concat scan_en test_mode [bus scan_in 8] [bus scan_out 8]]
set south_pins [concat hresetn $fabric_inputs $fabric_outputs $scan]
set clock_share [expr {($strip_east - $strip_west) / ([llength $south_pins] + 1)}]
place_row hclk south M7 $strip_west [expr {$strip_west + $clock_share}]
place_row $south_pins south M5 [expr {$strip_west + $clock_share}] $strip_east

# Every port placed
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] ne "FIRM" && [$term getFirstPinPlacementStatus] ne "PLACED"} {
    fail "pin [$term getName] is not placed"
  }
}

write_db $build/3_pins.odb
