# Slew at every pin of the clock network, for one mode and one corner
# Run in OpenROAD with SLEW_DEF, SLEW_SDC, SLEW_CORNER, SLEW_LIMITS and SLEW_SPEF or SLEW_ESTIMATE set.
# SLEW_LIMITS pairs each clock (or * for every clock) with its list of limits in ps.

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(SLEW_CORNER)
set macro_masters {fakeram7_256x32 fakeregfile_128x64 fakeram_256x64}

suppress_message STA 1212
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}

# The macros have a typical view only, which serves every corner
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
foreach master $macro_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}

read_def $::env(SLEW_DEF)
if {$::env(SLEW_ESTIMATE)} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(SLEW_SPEF)
  set ::clock_tree_built 1
}
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set microns [$block getDefUnits]

# What a clock-net input pin is, and whether the clock goes on through its cell.
# The Liberty decides: a register clock pin ends the walk, a clock pin that is
# not a register's is a clock gate's, and any other cell without a register
# clock pin (buffer, inverter, mux or gate) passes the clock to its outputs.
proc pin_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set key "[$master getName]/[[$iterm getMTerm] getName]"
  if {[info exists ::kinds($key)]} {
    return $::kinds($key)
  }
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  if {$cell eq ""} {
    puts "SLEW-ERROR no Liberty cell for [$master getName]"
    exit 1
  }
  set sequential 0
  foreach lib_pin [get_lib_pins -of_objects $cell] {
    if {[get_property $lib_pin is_register_clock]} {
      set sequential 1
    }
  }
  set lib_pin [get_lib_pins -quiet [get_full_name $cell]/[[$iterm getMTerm] getName]]
  set clock_pin [expr {$lib_pin ne "" && [get_property $lib_pin is_clock]}]
  set register_clock [expr {$lib_pin ne "" && [get_property $lib_pin is_register_clock]}]
  if {[$master isBlock]} {
    set kind [list [expr {$clock_pin ? "macro clock pin" : "macro input"}] 0]
  } elseif {$register_clock} {
    set kind {"register clock pin" 0}
  } elseif {$sequential} {
    set kind {"register data pin" 0}
  } elseif {$clock_pin} {
    set kind {"clock gate" 1}
  } elseif {[get_property $cell is_buffer]} {
    set kind {"buffer input" 1}
  } elseif {[get_property $cell is_inverter]} {
    set kind {"inverter input" 1}
  } else {
    set kind {"logic input" 1}
  }
  set ::kinds($key) $kind
  return $kind
}

# Routed length of a net in microns, summed over the centre lines of its DEF paths
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set previous {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous]} {
        incr length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
      set previous [lrange [$decoder getPoint] 0 1]
    } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    }
  }
  return [expr {double($length) / $::microns}]
}

proc worst_slew {pin} {
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

# Driver, fanout and length of a clock net
proc net_facts {net} {
  set driver "-"
  set driver_master "-"
  set driver_slew 0.0
  set fanout 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set driver [$inst getName]
      set driver_master [[$inst getMaster] getName]
      set driver_slew [worst_slew [get_pins "$driver/[[$iterm getMTerm] getName]"]]
    } elseif {[$iterm isInputSignal]} {
      incr fanout
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [$bterm getName]
      set driver_master "port"
      if {[catch {worst_slew [get_ports [$bterm getName]]} driver_slew]} {
        set driver_slew 0.0
      }
    }
  }
  list $driver $driver_master $fanout [wire_length $net] $driver_slew
}

set kind_order {"cell output" "buffer input" "inverter input" "clock gate" "logic input" "register clock pin" "register data pin" \
  "macro clock pin" "macro input"}
array set limit $::env(SLEW_LIMITS)
set threshold [expr {[info exists ::env(SLEW_OVER)] ? $::env(SLEW_OVER) : ""}]
if {$threshold ne ""} {
  set table [open $::env(SLEW_TABLE) w]
  puts $table [join {clock pin kind rise_ps fall_ps net driver driver_master fanout wire_um driver_slew_ps} \t]
}
set total_over 0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  if {[info exists limit($clock_name)]} {
    set clock_limits $limit($clock_name)
  } elseif {[info exists limit(*)]} {
    set clock_limits $limit(*)
  } else {
    continue
  }

  # Clock network, walked from the clock's port
  set nets {}
  foreach source [get_property $clock sources] {
    set term [$block findBTerm [get_full_name $source]]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      puts "SLEW-ERROR clock $clock_name: source [get_full_name $source] is not a connected port"
      exit 1
    }
    lappend nets [$term getNet]
  }
  set pins {}
  set judged {}
  set visited {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      lappend pins $name
      if {![$iterm isInputSignal]} {
        # The driving pin of every tree net past the port: a buffer's, a
        # gate's or any cell's output, read in its own library's thresholds
        if {[$iterm isOutputSignal]} {
          dict set judged $name [list "cell output" [$net getName]]
        }
        continue
      }
      lassign [pin_kind $iterm] kind through
      dict set judged $name [list $kind [$net getName]]
      if {!$through} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }

  # Every pin's slew, late rising arrival, net and kind (an output pin has the kind
  # "cell output"), for the skew check and the run records
  if {[info exists ::env(SLEW_PINS)] && $::env(SLEW_PINS) ne ""} {
    set dump [open $::env(SLEW_PINS).$clock_name w]
    foreach name [lsort -unique $pins] {
      set pin [get_pins $name]
      set net [get_nets -of_objects $pin]
      set kind [expr {[dict exists $judged $name] ? [lindex [dict get $judged $name] 0] : "output"}]
      puts $dump [format "%s %.2f %.2f %s %s" $name [worst_slew $pin] \
        [get_property $pin arrival_max_rise] [get_full_name $net] $kind]
    }
    close $dump
  }

  # Verdict over every judged pin, once for each limit
  set worst 0.0
  set worst_pin ""
  set slews {}
  set reported {}
  set unreached 0
  array unset count
  foreach name [lsort [dict keys $judged]] {
    lassign [dict get $judged $name] kind net_name
    incr count($kind)
    set pin [get_pins $name]
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    set slew [expr {max($rise, $fall)}]
    if {$slew <= 0.0} {
      incr unreached
      continue
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    lappend slews [list $slew $name $kind]
    if {$threshold ne "" && $slew > $threshold} {
      lappend reported [list $slew $name $kind $rise $fall $net_name]
    }
  }
  set slews [lsort -real -decreasing -index 0 $slews]
  set counts {}
  foreach kind $kind_order {
    if {[info exists count($kind)]} {
      lappend counts "$kind $count($kind)"
    }
  }
  puts [format "SLEW clock %s pins %d worst %.1f at %s unreached %d" \
    $clock_name [dict size $judged] $worst $worst_pin $unreached]
  puts "SLEW kinds $clock_name [join $counts {, }]"

  foreach value $clock_limits {
    set over {}
    array unset over_count
    foreach entry $slews {
      if {[lindex $entry 0] <= $value} {
        break
      }
      lappend over $entry
      incr over_count([lindex $entry 2])
    }
    set over_counts {}
    foreach kind $kind_order {
      if {[info exists over_count($kind)]} {
        lappend over_counts "$kind $over_count($kind)"
      }
    }
    puts "SLEW limit $clock_name $value over [llength $over] kinds [join $over_counts {, }]"
    foreach entry [lrange $over 0 4] {
      puts [format "SLEW over %s %g %.1f %s (%s)" $clock_name $value {*}$entry]
    }
    incr total_over [llength $over]
  }

  # Pins over the report threshold, with the facts of their nets
  if {$threshold ne ""} {
    foreach entry [lsort -real -decreasing -index 0 $reported] {
      lassign $entry slew name kind rise fall net_name
      set facts [net_facts [dict get $visited $net_name]]
      lassign $facts driver driver_master fanout length driver_slew
      puts $table [join [list $clock_name $name $kind [format %.1f $rise] [format %.1f $fall] $net_name \
        $driver $driver_master $fanout [format %.1f $length] [format %.1f $driver_slew]] \t]
    }
    puts "SLEW report $clock_name [llength $reported] pins over $threshold ps"
  }
}
if {$threshold ne ""} {
  close $table
}
puts "SLEW done, $total_over pins over their limits"
