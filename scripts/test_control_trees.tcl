# Buffer trees of scan_en and test_mode on a layout, run in OpenROAD with CONTROL_DEF and, optionally, CONTROL_POWER

set platform $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram7_256x32 fakeregfile_128x64 fakeram_256x64}

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

if {![info exists ::env(CONTROL_DEF)] || ![file exists $::env(CONTROL_DEF)]} {
  fail "no layout in CONTROL_DEF"
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
read_def $::env(CONTROL_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Power of each instance from sign-off's power report
set power_read 0
if {[info exists ::env(CONTROL_POWER)] && $::env(CONTROL_POWER) ne ""} {
  if {![file exists $::env(CONTROL_POWER)]} {
    fail "no power report at $::env(CONTROL_POWER)"
  }
  set file [open $::env(CONTROL_POWER)]
  set header [split [gets $file] \t]
  set name_column [lsearch -exact $header instance]
  set total_column [lsearch -exact $header total_w]
  if {$name_column < 0 || $total_column < 0} {
    fail "power report has no instance or total_w column"
  }
  set total_power 0.0
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    set watts [lindex $fields $total_column]
    if {![string is double -strict $watts]} {
      fail "power report line not read: $line"
    }
    set power([lindex $fields $name_column]) $watts
    set total_power [expr {$total_power + $watts}]
  }
  close $file
  set power_read 1
}

# Repeaters and loads behind a net
# Buffers, inverters and hold buffers are followed to their outputs. Every
# other cell input is a load.
proc walk {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [$inst findITerm Y]
    if {[regexp {^(BUF|INV|HB)} $master] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend ::repeaters [list $inst $depth]
      walk [$output getNet] [expr {$depth + 1}]
    } else {
      lappend ::loads [list $iterm $depth]
    }
  }
}

# Origin of a repeater by its name: the stitch stage's tree, the port buffer
# or one of the repairs
proc origin {name} {
  foreach {pattern label} {
    {^scan_en_(flops|gates)_} stitch
    {^port_buffer} port
    {^hold} hold
    {^(rebuffer|split|gate_clone)} timing
    {^(wire|max_cap|max_length|fanout|load_slew)} design
  } {
    if {[regexp $pattern $name]} {
      return $label
    }
  }
  return other
}

# Standard-cell area without macros, taps and fill
set all_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^(FILLER|TAPCELL)} [$master getName]]} {
    set all_area [expr {$all_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
}

foreach port {scan_en test_mode} {
  set term [$block findBTerm $port]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    fail "port $port is missing or unconnected"
  }
  set repeaters {}
  set loads {}
  walk [$term getNet] 1

  set buffers 0
  set inverters 0
  set area 0.0
  set watts 0.0
  set unpowered {}
  set depth 0
  array unset by_master
  array unset by_origin
  foreach entry $repeaters {
    lassign $entry inst level
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[string match INV* $master_name]} {
      incr inverters
    } else {
      incr buffers
    }
    set cell_area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    set area [expr {$area + $cell_area}]
    incr by_master($master_name)
    incr by_origin([origin [$inst getName]])
    set depth [expr {max($depth, $level)}]
    if {$power_read} {
      if {[info exists power([$inst getName])]} {
        set watts [expr {$watts + $power([$inst getName])}]
      } else {
        lappend unpowered [$inst getName]
      }
    }
  }
  array unset load_kinds
  foreach entry $loads {
    set iterm [lindex $entry 0]
    regsub {x[0-9a-z]+_ASAP7.*$} [[[$iterm getInst] getMaster] getName] {} kind
    incr load_kinds($kind/[[$iterm getMTerm] getName])
  }

  puts [format "TREE %-9s loads %5d  buffers %4d  inverters %3d  levels %d  area %7.2f um2 (%.2f%% of cell area)" \
    $port [llength $loads] $buffers $inverters $depth $area [expr {100.0 * $area / $all_area}]]
  puts "TREE $port loads by pin: [join [lmap kind [lsort [array names load_kinds]] {format %s:%d $kind $load_kinds($kind)}]]"
  puts "TREE $port cells: [join [lmap name [lsort [array names by_master]] {format %s:%d $name $by_master($name)}]]"
  puts "TREE $port origin: [join [lmap name [lsort [array names by_origin]] {format %s:%d $name $by_origin($name)}]]"
  if {$power_read} {
    if {[llength $unpowered]} {
      fail "$port: [llength $unpowered] repeaters missing from the power report, such as [lindex $unpowered 0]"
    }
    puts [format "TREE %-9s power %.4f mW (%.3f%% of %.2f mW)" $port [expr {1e3 * $watts}] \
      [expr {100.0 * $watts / $total_power}] [expr {1e3 * $total_power}]]
  }
}
puts [format "TREE standard-cell area %.1f um2" $all_area]
