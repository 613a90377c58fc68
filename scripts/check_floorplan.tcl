# Floorplan and scan targets of the placed design and the flow's settings
# Run in OpenROAD: FLOW_DEF=build/flow/placed.def openroad -no_init -exit scripts/check_floorplan.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set def_file [expr {[info exists ::env(FLOW_DEF)] ? $::env(FLOW_DEF) : "build/flow/placed.def"}]
set flow_scripts [expr {[info exists ::env(FLOW_SCRIPTS)] ? $::env(FLOW_SCRIPTS) : "flow"}]
if {![file exists $def_file]} {
  puts "FAIL no DEF at $def_file"
  exit 1
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram7_256x32 fakeregfile_128x64 fakeram_256x64} {
  read_lef $platform/lef/$master.lef
}
read_def $def_file

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
set checks 0

proc report {ok name detail} {
  puts [format "%s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  incr ::checks
  if {!$ok} {
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / $::dbu}]
}

# Utilization before the clock tree
# Cells, taps and macros over the core, as the plan counts it
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ne "CORE_SPACER" && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
report [expr {$utilization >= 50 && $utilization <= 55}] utilization \
  [format "%.1f%% of the core (%.0f um2 cells, %.0f um2 macros, %.0f um2 core), target 50-55%%" \
    $utilization $cell_area $macro_area $core_area]

# Outline of 2.4:1, long side east-west
foreach {name box} [list die $die core $core] {
  set ratio [expr {double([$box dx]) / [$box dy]}]
  report [expr {abs($ratio / 2.4 - 1) <= 0.01}] "$name aspect" \
    [format "%.3f x %.3f um, %.4f:1, target 2.4:1 within 1%%" [um [$box dx]] [um [$box dy]] $ratio]
}

# Macros: count, grid, overlaps and keep-outs
set grid [$tech getManufacturingGrid]
set legal 1
set detail "21 macros inside the core, on the ${grid}-unit grid, apart"
if {[llength $macros] != 21} {
  set legal 0
  set detail "[llength $macros] macros, expected 21"
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] % $grid || [$box yMin] % $grid ||
      [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    set legal 0
    set detail "[$inst getName] is off grid or outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      set legal 0
      set detail "[$inst getName] overlaps [$other getName]"
    }
  }
}
report $legal macros $detail

set keepouts {}
set missing {}
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend missing [$inst getName]
    continue
  }
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}] [$inst getName]]
}
set intruders {}
foreach inst $cells {
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1 name
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend intruders "[$inst getName] in the halo of $name"
    }
  }
}
report [expr {[llength $missing] == 0 && [llength $intruders] == 0}] keep-outs \
  [format "%d macros without a halo, %d cells inside a halo%s" [llength $missing] [llength $intruders] \
    [expr {[llength $intruders] ? ", such as [lindex $intruders 0]" : ""}]]

# Macro arrangement
# Banks 0, 1, 4, 5 and the first accumulator set on the north core edge, the
# rest on the south edge, raw banks 4-7 west of the spectra banks 0-3, and
# every bank and accumulator macro in a facing pair: a mirrored (MY) macro
# whose pin edge looks across an 8 um channel at an unmirrored one.
set placement_faults {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set north [expr {[$core yMax] - [$box yMax] < 0.1 * $dbu}]
  set south [expr {[$box yMin] == [$core yMin]}]
  if {[regexp {u_bank([0-7])[./]} $name -> index]} {
    set role bank
    set want_north [expr {$index in {0 1 4 5}}]
    set group [expr {$index >= 4 ? "raw" : "spectra"}]
    lappend extent($group) [$box xMin] [$box xMax]
  } elseif {[regexp {u_acc([0-9]+)[./]} $name -> index]} {
    set role acc
    set want_north [expr {$index < 6}]
  } elseif {[regexp {u_phase[./]} $name]} {
    set role phase
    set want_north 1
  } else {
    lappend placement_faults "$name is unknown"
    continue
  }
  if {($want_north && !$north) || (!$want_north && !$south)} {
    lappend placement_faults "$name is not on the [expr {$want_north ? "north" : "south"}] edge"
  }
  set pairable($name) [expr {$role ne "phase"}]
  set row($name) [expr {$north ? "north" : "south"}]
  set orient($name) [$inst getOrient]
  set edges($name) [list [$box xMin] [$box xMax]]
}
if {[info exists extent(raw)] && [info exists extent(spectra)] &&
    [tcl::mathfunc::max {*}$extent(raw)] > [tcl::mathfunc::min {*}$extent(spectra)]} {
  lappend placement_faults "raw banks are not west of the spectra banks"
}
set channel [expr {round(8.0 * $dbu)}]
set pairs 0
foreach west [array names pairable] {
  if {!$pairable($west) || $orient($west) ne "MY"} {
    continue
  }
  foreach east [array names pairable] {
    if {$pairable($east) && $orient($east) eq "R0" && $row($east) eq $row($west) &&
        abs([lindex $edges($east) 0] - [lindex $edges($west) 1] - $channel) <= 0.06 * $dbu} {
      set paired($west) $east
      set paired($east) $west
      incr pairs
    }
  }
}
foreach name [array names pairable] {
  if {$pairable($name) && ![info exists paired($name)]} {
    lappend placement_faults "$name ($orient($name)) has no facing partner"
  }
  if {!$pairable($name) && $orient($name) ne "R0"} {
    lappend placement_faults "$name is $orient($name), its pins must face west"
  }
}
report [expr {[llength $placement_faults] == 0}] "macro placement" \
  [expr {[llength $placement_faults] ? [lindex $placement_faults 0] : "$pairs facing pairs, rows and bank halves as planned"}]

# Pins
# Taps on the west edge, monitors on the east edge at the same heights, the
# rest on the south edge; M4 or M6 on the sides, M5 or M7 on the south edge.
set pin_faults {}
set signal_pins 0
foreach term [$block getBTerms] {
  set name [$term getName]
  set bpins [$term getBPins]
  if {[$term getSigType] in {POWER GROUND}} {
    foreach bpin $bpins {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ni {M8 M9}} {
          lappend pin_faults "supply pin $name on [[$box getTechLayer] getName]"
        }
      }
    }
    set supply($name) [llength $bpins]
    continue
  }
  incr signal_pins
  if {[llength $bpins] != 1} {
    lappend pin_faults "$name has [llength $bpins] pins"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } else {
    set edge inside
  }
  if {[string match {*_tap_*} $name]} {
    set want west
    set height($name) [expr {[$box yMin] + [$box yMax]}]
  } elseif {[string match {*_mon_*} $name]} {
    set want east
    set height($name) [expr {[$box yMin] + [$box yMax]}]
  } else {
    set want south
  }
  if {$edge ne $want} {
    lappend pin_faults "$name on the $edge edge, wanted $want"
  }
  if {($want eq "south" && $layer ni {M5 M7}) || ($want ne "south" && $layer ni {M4 M6})} {
    lappend pin_faults "$name on $layer"
  }
}
foreach name [array names height] {
  if {[string match {*_tap_*} $name]} {
    set monitor [string map {_tap_ _mon_} $name]
    if {![info exists height($monitor)] || $height($monitor) != $height($name)} {
      lappend pin_faults "$name does not face $monitor"
    }
  }
}
foreach net {VDD VSS} {
  if {![info exists supply($net)] || $supply($net) == 0} {
    lappend pin_faults "no $net pins"
  }
}
report [expr {[llength $pin_faults] == 0}] pins \
  [expr {[llength $pin_faults] ? "[llength $pin_faults] faults, such as [lindex $pin_faults 0]" : "$signal_pins signal pins on their edges and layers, taps facing monitors, supply pins on M8 and M9"}]

# Scan chains
# Each chain is traced from scan_in[i] over the SI pins (through buffers and
# inverters) to scan_out[i]. Chains 0-6 hold clk flops and chain 7 hclk flops,
# the six clk chains differ by at most 1% in length, every scan flop is in a
# chain, and no chain ends on the first stage of a synchronizer. The spare
# flops are left out of the chains on purpose.
proc through_buffers {net visit} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      } elseif {$visit eq "scan" && $pin eq "SI"} {
        lappend found [list flop $inst]
      }
    }
  }
  return $found
}

proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

set scan_flops 0
set plain_flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
  } elseif {[string match DFF* $master] && ![string match DFFASR* $master] &&
            ![regexp {^spare_[0-9]+_flop[0-9]+$} [$inst getName]]} {
    lappend plain_flops [$inst getName]
  }
}
set chain_faults {}
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
  set length($chain) 0
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] is missing or open"
    continue
  }
  set want [expr {$chain < 7 ? "clk" : "hclk"}]
  set net [$port getNet]
  set last ""
  while {1} {
    set found [through_buffers $net scan]
    set next [lsearch -all -inline -index 0 $found flop]
    if {[llength $next] == 0} {
      if {[lsearch -exact $found [list port "scan_out\[$chain\]"]] < 0} {
        lappend chain_faults "chain $chain breaks after $length($chain) flops"
      }
      break
    }
    if {[llength $next] > 1} {
      lappend chain_faults "chain $chain forks after $length($chain) flops"
      break
    }
    set last [lindex $next 0 1]
    incr length($chain)
    if {[info exists seen($last)] || $length($chain) > $scan_flops} {
      lappend chain_faults "chain $chain loops at [$last getName]"
      break
    }
    set seen($last) $chain
    if {[string match spare_* [$last getName]]} {
      lappend chain_faults "the spare [$last getName] is in chain $chain"
    }
    set clock [clock_port $last]
    if {$clock ne $want} {
      lappend chain_faults "[$last getName] in chain $chain is clocked by '$clock', wanted $want"
    }
    set net [[$last findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend chain_faults "chain $chain ends open at [$last getName]"
      break
    }
  }
  incr chained $length($chain)
  if {$last ne "" && [regexp {(^|[./])meta(\\?\[[0-9]+\\?\])?(\$|$)} [$last getName]]} {
    lappend chain_faults "chain $chain ends on the synchronizer stage [$last getName]"
  }
}
set clk_lengths [lmap chain {0 1 2 3 4 5 6} {set length($chain)}]
set shortest [tcl::mathfunc::min {*}$clk_lengths]
set longest [tcl::mathfunc::max {*}$clk_lengths]
if {$longest - $shortest > max(1, 0.01 * $longest)} {
  lappend chain_faults "clk chains range from $shortest to $longest flops"
}
if {$chained != $scan_flops} {
  lappend chain_faults "[expr {$scan_flops - $chained}] of $scan_flops scan flops are in no chain"
}
if {[llength $plain_flops]} {
  lappend chain_faults "[llength $plain_flops] flops without scan, such as [lindex $plain_flops 0]"
}
report [expr {[llength $chain_faults] == 0}] "scan chains" \
  [expr {[llength $chain_faults] ? "[llength $chain_faults] faults, such as [lindex $chain_faults 0]" : "8 chains of $clk_lengths (clk) and $length(7) (hclk) flops"}]

# Spare cells
# Each group spare_<g>_* has its own tie cell, whose net holds every input of
# the group's free cells except the flops' clocks. No other cell may sit on
# that net, no free spare's output may drive anything, and free flops are
# clocked from clk. A spare that a metal fix has used has every input off the
# tie net and its output driving a load, and a used flop may take hclk. A
# cell between the two is a fault. The spares are ordinary cells, so the
# utilization above counts them.
set spare_kinds {flop0 flop1 inv0 inv1 nand2 nor2 ao21 oa21 ao22 xor2 adder buffer tie}
set spare_faults {}
set spare_area 0.0
set spare_used 0
set spare_used_groups {}
array unset spare_group
array unset spare_count
foreach inst $cells {
  if {![regexp {^spare_([0-9]+)_([a-z0-9]+)$} [$inst getName] -> group kind]} {
    continue
  }
  if {$kind ni $spare_kinds} {
    lappend spare_faults "[$inst getName] is of no spare kind"
    continue
  }
  dict set spare_group($group) $kind $inst
  incr spare_count($kind)
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

foreach group [lsort -integer [array names spare_group]] {
  set members $spare_group($group)
  foreach kind $spare_kinds {
    if {![dict exists $members $kind]} {
      lappend spare_faults "spare_$group has no $kind"
    }
  }
  if {![dict exists $members tie]} {
    continue
  }

  set tie_net "NULL"
  foreach iterm [[dict get $members tie] getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie_net [$iterm getNet]
    }
  }
  if {$tie_net eq "NULL"} {
    lappend spare_faults "spare_${group}_tie drives no net"
    continue
  }
  foreach iterm [$tie_net getITerms] {
    if {![string match "spare_${group}_*" [[$iterm getInst] getName]]} {
      lappend spare_faults "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is on [$tie_net getName]"
    }
  }
  if {[llength [$tie_net getBTerms]]} {
    lappend spare_faults "[$tie_net getName] reaches a port"
  }

  set used_here {}
  dict for {kind inst} $members {
    if {$kind eq "tie"} {
      continue
    }
    set drives 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        set drives 1
      }
    }
    foreach iterm [$inst getITerms] {
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        continue
      } elseif {![$iterm isInputSignal]} {
        continue
      } elseif {[string match flop* $kind] && [[$iterm getMTerm] getName] eq "CLK"} {
        set clock [clock_port $inst]
        if {$clock ne "clk" && !($drives && $clock eq "hclk")} {
          lappend spare_faults "$pin is not clocked from [expr {$drives ? {clk or hclk} : {clk}}]"
        }
      } elseif {$net eq "NULL"} {
        lappend spare_faults "$pin is open"
      } elseif {$drives && $net eq $tie_net} {
        lappend spare_faults "$pin of a used spare is still on [$tie_net getName]"
      } elseif {!$drives && $net ne $tie_net} {
        lappend spare_faults "$pin on [$net getName], not [$tie_net getName]"
      }
    }
    if {$drives} {
      lappend used_here $kind
      incr spare_used
    }
  }
  if {[llength $used_here]} {
    lappend spare_used_groups "$group ([join [lsort $used_here] { }])"
  }
}
if {![array size spare_group]} {
  lappend spare_faults "no spare cells"
}

# Group count of the specification's spare plan, 38 on this outline
set spare_groups_wanted [expr {[info exists ::env(SPARE_GROUPS)] ? $::env(SPARE_GROUPS) : 38}]
if {[array size spare_group] && [array size spare_group] < $spare_groups_wanted} {
  lappend spare_faults "[array size spare_group] spare groups, fewer than the $spare_groups_wanted planned"
}
set spare_total [tcl::mathop::+ 0 {*}[lmap kind $spare_kinds {
  expr {[info exists spare_count($kind)] ? $spare_count($kind) : 0}
}]]
set by_kind [join [lmap kind $spare_kinds {
  format "%s %d" $kind [expr {[info exists spare_count($kind)] ? $spare_count($kind) : 0}]
}] ", "]
report [expr {[llength $spare_faults] == 0}] "spare cells" \
  [expr {[llength $spare_faults] ? "[llength $spare_faults] faults, such as [lindex $spare_faults 0]" : \
    [format "%d groups, %d cells (%s), %d used, %d free with inputs on their tie nets, outputs open, flops on clk, %.1f um2 counted in the utilization" \
      [array size spare_group] $spare_total $by_kind $spare_used [expr {$spare_total - [array size spare_group] - $spare_used}] $spare_area]}]
if {$spare_used} {
  puts "spare cells used by group: [join $spare_used_groups {, }]"
}

# Routing layers in the flow's settings
# Signals and clocks stop at M7, since M8 and M9 belong to the power grid.
set settings {}
foreach script [glob -nocomplain $flow_scripts/*.tcl] {
  set file [open $script]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*set_routing_layers\s+(.*)$} $line -> arguments]} {
      lappend settings [list [file tail $script] $arguments]
    }
  }
  close $file
}
set layer_faults {}
foreach setting $settings {
  lassign $setting script arguments
  foreach {option range} $arguments {
    set top [lindex [split $range -] end]
    set layer [$tech findLayer $top]
    if {$layer eq "NULL" || [$layer getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel]} {
      lappend layer_faults "$script routes $option up to $top"
    }
  }
}
if {[llength $settings] == 0} {
  lappend layer_faults "no set_routing_layers in $flow_scripts"
}
report [expr {[llength $layer_faults] == 0}] "routing layers" \
  [expr {[llength $layer_faults] ? [lindex $layer_faults 0] : "[llength $settings] settings, all at or below M7"}]

if {$failures} {
  puts "check_floorplan: $failures of $checks checks failed"
  exit 1
}
puts "check_floorplan: all $checks checks passed"
