# Views, classes and timing lookups shared by the recovery ECO's steps

# Slow and fast corners with every flavour, the database and the flow's constraints
proc read_design {odb} {
  define_corners slow fast
  foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    foreach vt {RVT LVT SLVT} {
      read_liberty -corner slow $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$stamp
      read_liberty -corner fast $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_$stamp
    }
  }
  foreach master $::macro_masters {
    read_liberty -corner slow $::platform/lib/NLDM/$master.lib
    read_liberty -corner fast $::platform/lib/NLDM/$master.lib
  }
  read_db $odb
  set ::block [ord::get_db_block]
  set ::db [ord::get_db]
  set ::clock_tree_built 1
  tee -variable log [list read_sdc $::env(FLOW_SDC)]
  foreach line [split $log \n] {
    if {[regexp {WARNING|ERROR} $line] && ![string match *STA-1122* $line]} {
      fail "constraints: $line"
    }
  }
  source $::platform/setRC.tcl
  set_routing_layers -signal M2-M7 -clock M4-M7
}

proc read_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# The flow's extraction, as the routed flow and ECO 1 use it
proc extract_and_read {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  read_parasitics $spef
}

proc vt_of {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    return [dict get {R RVT L LVT SL SLVT} $flavour]
  }
  return ""
}

# Nets of the clock network: from each clock port through buffers, inverters and gates
proc clock_nets {} {
  set nets {}
  set front {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set term [$::block findBTerm [get_full_name $source]]
      if {$term ne "NULL" && [$term getNet] ne "NULL"} {
        lappend front [$term getNet]
      }
    }
  }
  set seen [dict create]
  while {[llength $front]} {
    set front [lassign $front net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output ""
      if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        set output [$inst findITerm Y]
      } elseif {[string match ICG* $master]} {
        set output [$inst findITerm GCLK]
      }
      if {$output ne "" && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend front [$output getNet]
      }
    }
  }
  return $seen
}

# Class of a cell for the area and power tables
proc cell_class {inst clock} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} {
    return fill
  }
  if {[string match TAPCELL* $master]} {
    return taps
  }
  if {[string match fake* $master]} {
    return macro
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [dict exists $clock [[$iterm getNet] getName]]} {
      return "clock tree"
    }
  }
  if {[regexp {^(SDF|DFF|DHL|DLL)} $master]} {
    return register
  }
  if {[string match hold* $name]} {
    return "hold buffer"
  }
  if {[regexp {^(rebuffer|split|remap|load_slew|wire)} $name]} {
    return "setup repair"
  }
  if {[regexp {^(port_buffer|scan_out_buffer|input|output)} $name]} {
    return "port buffer"
  }
  return logic
}

# Worst setup slack at SS and hold slack at FF over a cell's signal pins, in ps
proc cell_slacks {inst} {
  set setup 1e6
  set hold 1e6
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet [get_full_name_of $iterm]]
    if {$pin eq ""} {
      continue
    }
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  return [list $setup $hold]
}

proc get_full_name_of {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Nets whose pins changed lose their wires and are routed again; every other
# net keeps its guides and wires. Returns the router's violation count.
proc route_again {names prefix} {
  global_route -start_incremental
  set routed 0
  foreach name $names {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach iterm [$net getITerms] {
      attach $iterm $net
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr routed
  }
  global_route -end_incremental

  # The router stops once its count no longer falls, and a further call goes
  # on from the wires it left
  for {set pass 0} {$pass < 4} {incr pass} {
    detailed_route -output_drc $::reports/${prefix}_drc.rpt -verbose 1
    drt::check_drc -output_file $::reports/${prefix}_check.rpt
    set violations [regexp -all {violation type:} [exec cat $::reports/${prefix}_check.rpt]]
    if {$violations == 0} {
      break
    }
  }
  return [list $routed $violations]
}

# A removed hold buffer returns with its name, cell, place and orientation,
# which no other cell has taken since, in front of its loads
proc restore_buffer {name master x y orient output loads} {
  set iterms [lmap pin $loads {
    set split [string last / $pin]
    [$::block findInst [string range $pin 0 [expr {$split - 1}]]] findITerm [string range $pin [expr {$split + 1}] end]
  }]
  set input [[lindex $iterms 0] getNet]
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {[$::block findNet $output] ne "NULL"} {
    set output ${output}_restored
  }
  set net [odb::dbNet_create $::block $output]
  $net setSigType SIGNAL
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  global_connect
  return $inst
}
