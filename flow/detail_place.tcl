# Stage 8: timing repair, detailed placement and the placed views
source [file dirname [info script]]/platform.tcl

load_stage $build/7_scan_stitch.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Setup repair on the stitched chains
# Each QN now also drives the next SI, and the scan enable tree is in. We aim
# a share of the period beyond zero (FLOW_PLACE_MARGIN_PCT, 5% by default),
# about what skew, the derates on the unshared clock branches and the later
# stages will take. Each part sets its own from its plan.
estimate_parasitics -placement
set margin_pct 5.0
if {[info exists ::env(FLOW_PLACE_MARGIN_PCT)] && $::env(FLOW_PLACE_MARGIN_PCT) ne ""} {
  set margin_pct $::env(FLOW_PLACE_MARGIN_PCT)
}
set setup_margin [expr {$margin_pct / 100.0 * [get_property [get_clocks clk] period]}]
repair_timing -setup -setup_margin $setup_margin
global_connect

# Spare cells
# A metal-only fix needs gates of the kinds the logic is made of, close to the
# logic it changes. One group holds two registers, two inverters, a NAND2, a
# NOR2, an AO21, an OA21, an AO22, an XOR2, a full adder and a buffer, in
# about the shares of the synthesized netlist, with a tie cell for their
# inputs. The groups are laid on a square grid over the standard-cell area,
# with a pitch that gives about 1% of the synthesized cells in all. The
# gates and ties are dont_touch. The registers are not, because the tree
# builder must hang them on clk; they are left out of the scan chains, which
# are stitched by now, and the clock tree stage marks them once it is built.
set spare_kinds {
  flop0 DFFHQNx1_ASAP7_75t_R flop1 DFFHQNx1_ASAP7_75t_R inv0 INVx2_ASAP7_75t_R inv1 INVx2_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R ao21 AO21x1_ASAP7_75t_R oa21 OA21x2_ASAP7_75t_R
  ao22 AO22x1_ASAP7_75t_R xor2 XOR2x1_ASAP7_75t_R adder FAx1_ASAP7_75t_R buffer BUFx2_ASAP7_75t_R
}
set synthesized_cells [[odb::dbIntProperty_find $block synthesized_cells] getValue]
set spare_target [expr {round(0.01 * $synthesized_cells)}]
set groups_wanted [expr {round(double($spare_target) / ([llength $spare_kinds] / 2))}]

# Free area: the core less every macro and its halo, with 2 um more so that a
# group is not pressed against a macro edge
set core [$block getCoreArea]
set keepouts {}
set macro_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set margin [expr {round(2.0 * $dbu)}]
  lappend keepouts [list [expr {[$box xMin] - [$halo xMin] - $margin}] [expr {[$box yMin] - [$halo yMin] - $margin}] \
    [expr {[$box xMax] + [$halo xMax] + $margin}] [expr {[$box yMax] + [$halo yMax] + $margin}]]
  set macro_area [expr {$macro_area + ([$box dx] + [$halo xMin] + [$halo xMax]) * ([$box dy] + [$halo yMin] + [$halo yMax])}]
}
set free_area [expr {[$core dx] * [$core dy] - $macro_area}]

proc in_keepout {x y keepouts} {
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

proc grid_points {core pitch keepouts} {
  set points {}
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
      if {![in_keepout $x $y $keepouts]} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

# The grid's phase against the macro rows decides how many points fall
# outside them, so the pitch shrinks in steps of 0.1 um from the one that the
# free area gives until the grid holds the groups wanted
set pitch [expr {round(sqrt($free_area / $groups_wanted))}]
while {[llength [grid_points $core $pitch $keepouts]] < $groups_wanted} {
  incr pitch [expr {-round(0.1 * $dbu)}]
}

set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set clock_net [[$block findBTerm clk] getNet]
set spare_cells {}
set spare_flops {}
set group 0
foreach point [grid_points $core $pitch $keepouts] {
  lassign $point x y
  set tie [odb::dbInst_create $block $tie_master spare_${group}_tie]
  set tie_net [odb::dbNet_create $block spare_${group}_low]
  [$tie findITerm L] connect $tie_net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  lappend spare_cells $tie
  foreach {kind master_name} $spare_kinds {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${group}_$kind]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect $tie_net
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {[string match flop* $kind]} {
      lappend spare_flops $inst
    } else {
      lappend spare_cells $inst
    }
  }
  set_dont_touch $tie_net
  incr group
}
foreach inst $spare_cells {
  set_dont_touch $inst
}
global_connect
puts [format "spare cells: %d groups at a pitch of %.1f um, %d cells and %d ties (target %d cells, 1%% of %d)" \
  $group [expr {$pitch / $dbu}] [expr {[llength $spare_cells] - $group + [llength $spare_flops]}] $group \
  $spare_target $synthesized_cells]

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
check_slvt_share 8_detail_place

write_db $build/placed.odb
write_def $build/placed.def
write_verilog $build/placed.v
