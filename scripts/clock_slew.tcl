# Slew at every clock pin of a register, gate or macro, for one mode and one corner
# Run in OpenROAD with SLEW_DEF, SLEW_SDC, SLEW_CORNER, SLEW_LIMITS and SLEW_SPEF or SLEW_ESTIMATE set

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

# Clock network, walked from each clock's port through buffers, inverters and clock gates
set block [ord::get_db_block]
array set limit $::env(SLEW_LIMITS)
set total_over 0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  if {![info exists limit($clock_name)]} {
    continue
  }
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
  set sinks {}
  set visited {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
      set output ""
      if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        set output [$inst findITerm Y]
      } elseif {[string match ICG* $master]} {
        set output [$inst findITerm GCLK]
      }
      if {$output ne "" && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }

  # Every pin's slew and arrival, for the ECO's clock records
  if {[info exists ::env(SLEW_PINS)] && $::env(SLEW_PINS) ne ""} {
    set dump [open $::env(SLEW_PINS).$clock_name w]
    foreach name [lsort -unique $pins] {
      set pin [get_pins $name]
      set net [get_nets -of_objects $pin]
      puts $dump [format "%s %.2f %.2f %s" $name \
        [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}] \
        [get_property $pin arrival_max_rise] [get_full_name $net]]
    }
    close $dump
  }

  set worst 0.0
  set worst_pin ""
  set over {}
  set unreached 0
  foreach name [lsort -unique $sinks] {
    set pin [get_pins $name]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= 0.0} {
      incr unreached
      continue
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {$slew > $limit($clock_name)} {
      lappend over [list $slew $name]
    }
  }
  puts [format "SLEW clock %s pins %d worst %.1f at %s limit %g over %d unreached %d" \
    $clock_name [llength [lsort -unique $sinks]] $worst $worst_pin $limit($clock_name) [llength $over] $unreached]
  foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 4] {
    puts [format "SLEW over %s %.1f %s" $clock_name {*}$entry]
  }
  incr total_over [llength $over]
}
puts "SLEW done, $total_over pins over their limit"
