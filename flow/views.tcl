# Hand-off views of the routed block and their checks

# Read the whole file with source, and end the session there. The layout tool
# and the timer read a script one command at a time as they run it, so an edit
# saved over this file during a run would otherwise hand them the new text from
# the old offset.
if {![info exists ::views_script_read]} {
  set ::views_script_read 1
  source [info script]
  exit
}

set views $::env(VIEWS_DIR)
set step $::env(VIEWS_STEP)
set top gibbon_ske

# The timing checks run in OpenSTA alone and the table in tclsh, which lack
# the layout commands of the platform script. The macros are the platform
# script's.
if {[info commands read_db] eq ""} {
  proc fail {message} {
    puts "FLOW-ERROR: $message"
    exit 1
  }
  set platform $::env(FLOW_HOME)/platforms/asap7
  set macro_masters {fakeram7_256x32 fakeregfile_128x64 fakeram_256x64}
  if {[info commands suppress_message] ne ""} {
    source $platform/liberty_suppressions.tcl
  }
} else {
  source [file dirname [info script]]/platform.tcl
}

# Cell Liberty of one corner (SS, TT or FF), all three threshold voltages.
# The macros have a typical view only, which serves every corner.
proc corner_liberty {corner} {
  set files {}
  foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    foreach vt {RVT LVT SLVT} {
      lappend files $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$stamp
    }
  }
  foreach master $::macro_masters {
    lappend files $::platform/lib/NLDM/$master.lib
  }
  return $files
}

# The kit's clock gates carry a condition on their clock arc (ENA or SE),
# which OpenSTA drops once case analysis holds SE at 1, as scan_en does in
# shift mode: no clock then passes a gate, and every register behind one goes
# untimed. The sessions that resolve and check the hand-off SDC read a copy
# of the sequential Liberty without that condition, so that shift mode times
# the gated registers as sign-off does. The models, which are functional
# only, read the kit's files.
proc timing_liberty {file} {
  if {![string match *_SEQ_* [file tail $file]]} {
    return $file
  }
  set copy $::views/liberty/[file tail $file]
  set text [read_file_text $file]
  set count [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$} $text {} text]
  if {$count == 0} {
    fail "no clock gate condition in $file"
  }
  file mkdir [file dirname $copy]
  write_file_text $copy.[pid] $text
  file rename -force $copy.[pid] $copy
  return $copy
}

proc read_file_text {name} {
  set file [open $name]
  set text [read $file]
  close $file
  return $text
}

proc write_file_text {name text} {
  set file [open $name w]
  puts -nonewline $file $text
  close $file
}

# The writer's own first line gives way to the project's header, so that two
# builds from one layout give the same bytes and a committed view names no tool.
proc stamp_view {written view comment_format} {
  set lines [split [read_file_text $written] \n]
  if {[string match "*generated-by*" [lindex $lines 0]]} {
    set lines [lrange $lines 1 end]
  }
  set header [format $comment_format "Generated from the routed layout by flow/views.tcl (make views). Do not edit."]
  set text "$header\n[join $lines \n]"
  foreach tool $::env(VIEWS_TOOLS) {
    if {[string match -nocase "*$tool*" $text]} {
      fail "[file tail $view] names $tool"
    }
  }
  write_file_text $view $text
  file delete $written
}

# Constraints read without a warning, but for the XOR and XNOR arcs that the
# FF view of the RVT simple cells lacks (STA-1122)
proc read_constraints {sdc} {
  if {[info commands tee] ne ""} {
    tee -variable log [list read_sdc $sdc]
  } else {
    with_output_to_variable log [list read_sdc $sdc]
    puts -nonewline $log
  }
  foreach line [split $log \n] {
    if {[regexp {WARNING|ERROR} $line] && ![string match *STA-1122* $line]} {
      fail "constraints: $line"
    }
  }
}

# Resistance of each via layer in ohm, from the platform's set_layer_rc lines,
# which give kohm
proc via_resistances {rc_file} {
  set cuts {}
  foreach line [split [read_file_text $rc_file] \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] ne "set_layer_rc" || [llength $words] % 2 != 1} {
      continue
    }
    set options [lrange $words 1 end]
    if {![dict exists $options -via] || ![dict exists $options -resistance]} {
      continue
    }
    set kohms [dict get $options -resistance]
    if {![string is double -strict $kohms]} {
      fail "spef: unread resistance in '$line' of $rc_file"
    }
    dict set cuts [dict get $options -via] [expr {1000.0 * $kohms}]
  }
  if {![dict size $cuts]} {
    fail "spef: no via resistance in $rc_file"
  }
  return $cuts
}

# Expected edge and layer of a signal pin, from the pin order of the integration notes
proc pin_place {name} {
  switch -glob -- $name {
    tx_tap_* - rx_tap_* { return {west M4} }
    tx_mon_* - rx_mon_* { return {east M4} }
    clk - hclk { return {south M7} }
    default { return {south M5} }
  }
}

# Edges that a rectangle touches, within half a grid step
proc touched_edges {rect width height} {
  lassign $rect x0 y0 x1 y1
  set edges {}
  if {abs($x0) < 0.0005} { lappend edges west }
  if {abs($x1 - $width) < 0.0005} { lappend edges east }
  if {abs($y0) < 0.0005} { lappend edges south }
  if {abs($y1 - $height) < 0.0005} { lappend edges north }
  return $edges
}

# Pins of a LEF macro: its size, and a dict of pin name to use and shapes
# (each shape a layer and a rectangle)
proc lef_pins {lef_file macro} {
  set size {}
  set uses {}
  set shapes {}
  set inside 0
  set pin ""
  set layer ""
  foreach line [split [read_file_text $lef_file] \n] {
    set words [regexp -all -inline {\S+} $line]
    set key [lindex $words 0]
    if {$key eq "MACRO"} {
      set inside [expr {[lindex $words 1] eq $macro}]
      continue
    }
    if {!$inside} {
      continue
    }
    switch -- $key {
      SIZE { set size [list [lindex $words 1] [lindex $words 3]] }
      PIN {
        set pin [lindex $words 1]
        dict set uses $pin SIGNAL
        dict set shapes $pin {}
      }
      USE {
        if {$pin ne ""} { dict set uses $pin [lindex $words 1] }
      }
      LAYER { set layer [lindex $words 1] }
      RECT {
        if {$pin ne ""} { dict lappend shapes $pin [list $layer {*}[lrange $words 1 4]] }
      }
      END {
        if {$pin ne "" && [lindex $words 1] eq $pin} { set pin "" }
        if {[lindex $words 1] eq $macro} { set inside 0 }
      }
      OBS { set pin "" }
    }
  }
  return [list $size $uses $shapes]
}

# Every signal port of the block on its edge and layer, and both supplies on M8 and M9
proc check_abstract {lef_file ports} {
  lassign [lef_pins $lef_file $::top] size uses shapes
  if {[llength $size] != 2} {
    fail "abstract: no macro $::top in $lef_file"
  }
  lassign $size width height
  set faults {}
  set signals 0
  foreach port $ports {
    if {![dict exists $uses $port]} {
      lappend faults "$port missing"
      continue
    }
    lassign [pin_place $port] edge layer
    set placed 0
    foreach shape [dict get $shapes $port] {
      if {[lindex $shape 0] eq $layer && $edge in [touched_edges [lrange $shape 1 4] $width $height]} {
        set placed 1
      }
    }
    if {!$placed} {
      lappend faults "$port not on the $edge edge on $layer"
    }
    incr signals
  }
  foreach {supply use} {VDD POWER VSS GROUND} {
    if {![dict exists $uses $supply] || [dict get $uses $supply] ne $use} {
      lappend faults "$supply missing or not $use"
      continue
    }
    set layers [lsort -unique [lmap shape [dict get $shapes $supply] {lindex $shape 0}]]
    if {$layers ne {M8 M9}} {
      lappend faults "$supply on $layers, not M8 and M9"
    }
  }
  set extra [expr {[dict size $uses] - [llength $ports] - 2}]
  if {$extra != 0} {
    lappend faults "$extra pins more than the block's ports"
  }
  if {[llength $faults]} {
    fail "abstract: [llength $faults] faults, such as [lindex $faults 0]"
  }
  puts "abstract: $signals signal pins on their edges and layers, VDD and VSS on M8 and M9, $width x $height um"
}

# Boundary arcs that the model check compares: a label, the kind of figure
# and the port or clock
set arcs {
  {{tx_tap_data[0] setup} setup tx_tap_data[0]}
  {{tx_tap_data[0] hold} hold tx_tap_data[0]}
  {{rx_tap_valid setup} setup rx_tap_valid}
  {{rx_tap_valid hold} hold rx_tap_valid}
  {{clk to tx_mon_data[0], max} output_max tx_mon_data[0]}
  {{clk to tx_mon_data[0], min} output_min tx_mon_data[0]}
  {{hclk to hrdata[0], max} output_max hrdata[0]}
  {{hclk to hrdata[0], min} output_min hrdata[0]}
  {{clk insertion, max} insertion_max clk}
  {{clk insertion, min} insertion_min clk}
}

proc worst_path {args} {
  set ends [find_timing_paths {*}$args]
  if {![llength $ends]} {
    fail "model check: no path for find_timing_paths $args"
  }
  return [lindex $ends 0]
}

# Setup or hold at an input, as a model states it: the data path and the
# register's own constraint against the clock's arrival at the register, so
# that input delays, uncertainty and the clock's period drop out
proc input_constraint {port side} {
  set end [worst_path -from [get_ports $port] -path_delay $side]
  set points [get_property $end points]
  set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  set margin [sta::time_sta_ui [$end margin]]
  set clock [sta::time_sta_ui [$end target_clk_delay]]
  if {$side eq "max"} {
    return [expr {$data + $margin - $clock}]
  }
  return [expr {$clock + $margin - $data}]
}

# Clock edge to an output, clock tree included
proc clock_to_output {port side} {
  set end [worst_path -to [get_ports $port] -path_delay $side]
  return [get_property [lindex [get_property $end points] end] arrival]
}

# Rising-edge latency of a clock from its port to the registers, inside the
# model included
proc clock_insertion {clock} {
  with_output_to_variable report [list report_clock_latency -clock $clock -include_internal_latency]
  set start [string first "rise -> rise" $report]
  set rising [string range $report $start end]
  if {$start < 0 || ![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $rising -> early late]} {
    fail "model check: no latency of $clock in\n$report"
  }
  return [list $early $late]
}

# Every figure of the list, one line each (label, then ps), and the area in
# um2. The model carries its tree delays without derates, so the insertion
# comes last, with the derates removed.
proc write_arcs {file_name area} {
  set lines [list [list area [format %.3f $area]]]
  foreach arc $::arcs {
    lassign $arc label kind name
    switch -- $kind {
      setup { set value [input_constraint $name max] }
      hold { set value [input_constraint $name min] }
      output_max { set value [clock_to_output $name max] }
      output_min { set value [clock_to_output $name min] }
      insertion_max - insertion_min { continue }
    }
    lappend lines [list $label [format %.2f $value]]
  }
  unset_timing_derate
  foreach arc $::arcs {
    lassign $arc label kind name
    switch -- $kind {
      insertion_max { lappend lines [list $label [format %.2f [lindex [clock_insertion $name] 1]]] }
      insertion_min { lappend lines [list $label [format %.2f [lindex [clock_insertion $name] 0]]] }
    }
  }
  file mkdir [file dirname $file_name]
  write_file_text $file_name "[join $lines \n]\n"
  puts [join $lines \n]
}

proc read_arcs {file_name} {
  if {![file readable $file_name]} {
    fail "model check: no $file_name"
  }
  set figures {}
  foreach line [split [string trim [read_file_text $file_name]] \n] {
    lassign $line label value
    if {[llength $line] != 2 || ![string is double -strict $value]} {
      fail "model check: unread line '$line' in $file_name"
    }
    dict set figures $label $value
  }
  return $figures
}

# Die area of a DEF in um2, from its header
proc def_die_area {def_file} {
  if {![file readable $def_file]} {
    fail "no $def_file"
  }
  set file [open $def_file]
  set units 0
  set area ""
  while {[gets $file line] >= 0} {
    regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units
    if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
      if {$units > 0} {
        set area [expr {double($x1 - $x0) * ($y1 - $y0) / $units / $units}]
      }
      break
    }
  }
  close $file
  if {$area eq ""} {
    fail "no UNITS and rectangular DIEAREA in $def_file"
  }
  return $area
}

# Port groups of the hand-off SDC check, as the constraints name them
set port_groups {
  {tap inputs} {tx_tap_* rx_tap_*}
  {monitor outputs} {tx_mon_* rx_mon_*}
  {AHB inputs} {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hready hwdata*}
  {AHB outputs} {hrdata* hreadyout hresp irq}
  {scan inputs} {scan_in*}
  {scan outputs} {scan_out*}
}

# Commands that a hand-off SDC may hold, and the object queries inside them
set sdc_commands {
  current_design set_units create_clock create_generated_clock set_propagated_clock
  set_clock_uncertainty set_clock_latency set_clock_transition set_clock_groups set_clock_sense
  set_input_delay set_output_delay set_case_analysis set_logic_zero set_logic_one
  set_false_path set_max_delay set_min_delay set_multicycle_path set_disable_timing
  set_timing_derate set_load set_driving_cell set_input_transition
  set_max_transition set_max_capacitance set_max_fanout
}
set sdc_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins list
  all_inputs all_outputs all_clocks all_registers}

# Commands of an SDC file, each joined from its continued lines, with their line numbers
proc sdc_commands_of {text} {
  set commands {}
  set command ""
  set number 0
  foreach line [split $text \n] {
    incr number
    if {$command eq ""} {
      set first $number
      if {[regexp {^\s*(#|$)} $line]} {
        continue
      }
    }
    if {[regexp {^(.*)\\$} $line -> head]} {
      append command "$head "
      continue
    }
    append command $line
    lappend commands $first [string trim [regsub -all {\s+} $command " "]]
    set command ""
  }
  if {$command ne ""} {
    lappend commands $first [string trim [regsub -all {\s+} $command " "]]
  }
  return $commands
}

# A plain SDC: SDC commands with literal values and object queries alone,
# so that any timer reads it without the sign-off installation
proc plain_sdc_faults {sdc_file} {
  set faults {}
  foreach {number command} [sdc_commands_of [read_file_text $sdc_file]] {
    set name [lindex [regexp -inline {^\S+} $command] 0]
    if {$name ni $::sdc_commands} {
      lappend faults "line $number runs $name"
      continue
    }
    # Names in braces may hold $ and brackets of their own
    set bare $command
    while {[regsub -all {\{[^{}]*\}} $bare {} bare]} {}
    if {[regexp {[$;]} $bare]} {
      lappend faults "line $number holds a variable or a second command"
    }
    foreach {-> query} [regexp -all -inline {\[\s*(\S+)} $bare] {
      if {$query ni $::sdc_queries} {
        lappend faults "line $number runs $query"
      }
    }
  }
  return $faults
}

# The mode's constraints as the timer holds them, written with literal values:
# write_sdc's banner gives way to the project's header, and a command that the
# three corners' copies of a macro library repeat is kept once.
proc write_handoff_sdc {written sdc_file} {
  set seen {}
  set lines {}
  foreach {number command} [sdc_commands_of [read_file_text $written]] {
    if {[dict exists $seen $command]} {
      continue
    }
    dict set seen $command 1
    lappend lines $command
  }
  write_file_text $written "set_units -time ps -capacitance fF\n[join $lines \n]\n"
  stamp_view $written $sdc_file "# %s"
  set faults [plain_sdc_faults $sdc_file]
  if {[llength $faults]} {
    fail "[file tail $sdc_file] is not plain SDC: [lindex $faults 0]"
  }
}

# Worst setup and hold slack of every port of the groups, one line each
# (group, port, setup, hold), with - where no path starts or ends there
proc write_port_slacks {file_name} {
  set lines {}
  foreach {group patterns} $::port_groups {
    foreach port [get_ports $patterns] {
      set name [get_full_name $port]
      set direction [get_property $port direction]
      set key [expr {$direction eq "input" ? "-from" : "-to"}]
      set slacks {}
      foreach side {max min} {
        set ends [find_timing_paths $key $port -path_delay $side -sort_by_slack]
        if {[llength $ends]} {
          lappend slacks [format %.4f [get_property [lindex $ends 0] slack]]
        } else {
          lappend slacks -
        }
      }
      lappend lines [list $group $name {*}$slacks]
    }
  }
  file mkdir [file dirname $file_name]
  write_file_text $file_name "[join $lines \n]\n"
}

proc read_port_slacks {file_name} {
  if {![file readable $file_name]} {
    fail "hand-off SDC check: no $file_name"
  }
  set slacks {}
  foreach line [split [string trim [read_file_text $file_name]] \n] {
    if {[catch {llength $line} count] || $count != 4} {
      fail "hand-off SDC check: unread line '$line' in $file_name"
    }
    lassign $line group port setup hold
    foreach value [list $setup $hold] {
      if {$value ne "-" && ![string is double -strict $value]} {
        fail "hand-off SDC check: unread line '$line' in $file_name"
      }
    }
    dict set slacks $port [list $group $setup $hold]
  }
  return $slacks
}

proc output_group {group} {
  string match "* outputs" $group
}

# Setup and hold slack in ps of every output port that a sign-off timing table
# lists as an endpoint, as a dict of port to {setup hold}
proc signoff_output_slacks {file_name} {
  if {![file readable $file_name]} {
    fail "hand-off SDC check: no $file_name"
  }
  set slacks {}
  foreach line [split [read_file_text $file_name] \n] {
    if {![string match "slack\t*" $line]} {
      continue
    }
    set fields [split $line \t]
    lassign $fields - side check - slack port
    if {[llength $fields] != 7 || ![string is double -strict $slack] || $side ni {max min}} {
      fail "hand-off SDC check: unread line '$line' in $file_name"
    }
    if {![string match "output *" $check]} {
      continue
    }
    if {"$side $check" ni {{max output setup} {min output hold}}} {
      fail "hand-off SDC check: unread line '$line' in $file_name"
    }
    if {![dict exists $slacks $port]} {
      dict set slacks $port {- -}
    }
    set index [expr {$side eq "max" ? 0 : 1}]
    set picoseconds [expr {1000.0 * $slack}]
    set known [lindex [dict get $slacks $port] $index]
    if {$known eq "-" || $picoseconds < $known} {
      dict set slacks $port [lreplace [dict get $slacks $port] $index $index $picoseconds]
    }
  }
  if {![dict size $slacks]} {
    fail "hand-off SDC check: no output slack in $file_name"
  }
  return $slacks
}

switch -- $step {
  abstract {
    read_db $views/$top.odb
    write_abstract_lef $views/$top.lef.written
    stamp_view $views/$top.lef.written $views/$top.lef "# %s"
  }

  abstract_check {
    read_db $views/$top.odb
    set ports {}
    foreach term [[ord::get_db_block] getBTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        lappend ports [$term getName]
      }
    }
    check_abstract $views/$top.lef $ports
  }

  spef {
    # The routed DEF in OpenROAD, extracted as at sign-off, because the
    # router's own extraction put the output ports up to 12 ps away from
    # sign-off's slacks. The technology LEF leaves the via layers at zero
    # ohm. No Liberty is read, so the three corners' files are the same.
    set corner $::env(VIEWS_CORNER)
    foreach lef [list $tech_lef {*}$cell_lefs {*}$macro_lefs] {
      read_lef $lef
    }
    read_def $views/$top.def
    dict for {layer ohms} [via_resistances $platform/setRC.tcl] {
      set cut [[ord::get_db_tech] findLayer $layer]
      if {$cut eq "NULL" || [$cut getType] ne "CUT"} {
        fail "spef: no cut layer $layer in the technology LEF"
      }
      $cut setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/${top}_$corner.spef
  }

  model {
    # One corner a session: with several corners loaded, every model takes
    # the slow corner's clock-to-output.
    set corner $::env(VIEWS_CORNER)
    foreach file [corner_liberty $corner] {
      read_liberty $file
    }
    read_db $views/$top.odb
    read_spef $views/${top}_$corner.spef

    # Budgets from the built tree, as at sign-off. The constraints are the
    # functional ones without set_driving_cell, so that no input driver is
    # counted into the arcs ahead of the chip's own.
    set ::clock_tree_built 1
    read_constraints $views/model_sdc/gibbon_ske_func.sdc
    write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib.written

    # The writer gives the cells' area. The chip places the block by its
    # footprint, so the model takes the die area instead.
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set microns [$block getDefUnits]
    set die_area [expr {double([$die dx]) * [$die dy] / $microns / $microns}]
    set model_text [read_file_text $views/${top}_$corner.lib.written]
    if {[regsub -all -line {^(\s*area : )[-+.0-9eE]+;} $model_text [format {\1%.3f;} $die_area] model_text] != 1} {
      fail "model: not exactly one area in $views/${top}_$corner.lib.written"
    }
    write_file_text $views/${top}_$corner.lib.written $model_text
    stamp_view $views/${top}_$corner.lib.written $views/${top}_$corner.lib "/* %s */"
  }

  sdc {
    # Hand-off SDC of one mode at one corner, in a session that holds only
    # that corner, so that each budget's reference pin is the register nearest
    # the mean clock arrival there, as sign-off picks it
    set mode $::env(VIEWS_MODE)
    set corners $::env(VIEWS_CORNERS)
    set name ${top}_${mode}_[join $corners _]
    define_corners {*}$corners
    foreach corner $corners {
      foreach file [corner_liberty $corner] {
        read_liberty -corner $corner [timing_liberty $file]
      }
    }
    read_verilog $views/$top.v
    link_design $top
    foreach corner $corners {
      read_spef -corner $corner $views/${top}_$corner.spef
    }
    set ::clock_tree_built 1
    read_constraints $::env(VIEWS_CONSTRAINTS)/${top}_$mode.sdc
    write_sdc -no_timestamp -digits 4 $views/$name.sdc.written
    write_handoff_sdc $views/$name.sdc.written $views/$name.sdc
  }

  port_slacks {
    # Port slacks of one mode and corner in a clean session, from the hand-off
    # SDC or, for reference, from the mode's own SDC as signed off
    set mode $::env(VIEWS_MODE)
    set corner $::env(VIEWS_CORNER)
    set kind $::env(VIEWS_SDC_KIND)
    set sdc_file $::env(VIEWS_SDC)
    if {![file readable $sdc_file]} {
      fail "hand-off SDC check: no $sdc_file"
    }
    if {$kind eq "handoff"} {
      set faults [plain_sdc_faults $sdc_file]
      if {[llength $faults]} {
        fail "hand-off SDC check: $sdc_file is not plain SDC, [join $faults {, }]"
      }
    }
    foreach file [corner_liberty $corner] {
      read_liberty [timing_liberty $file]
    }
    read_verilog $views/$top.v
    link_design $top
    read_spef $views/${top}_$corner.spef
    set ::clock_tree_built 1
    read_constraints $sdc_file
    write_port_slacks $views/check/ports_${kind}_${mode}_$corner.txt
  }

  ports_table {
    # Every port against the mode's SDC in a session like the hand-off one,
    # within 1 ps, and each output also against sign-off's own slack of that
    # endpoint. Sign-off lists the register behind an input port as its
    # endpoint, never the port. Sign-off picks each budget's reference
    # register in its own session, whose clock arrivals differ from these by
    # a fraction of a picosecond, and where several registers lie that close
    # to the mean the pick can move the budget by a few picoseconds, so the
    # comparison with sign-off allows 5 ps.
    set tolerance_ps 1.0
    set signoff_tolerance_ps 5.0
    set signoff_dir $::env(VIEWS_SIGNOFF_DIR)
    set rows {}
    set faults {}
    set compared 0
    set worst_difference 0.0
    set worst_signoff 0.0
    foreach mode $::env(VIEWS_MODES) {
      foreach corner $::env(VIEWS_CORNERS) {
        set handoff [read_port_slacks $views/check/ports_handoff_${mode}_$corner.txt]
        set signed [read_port_slacks $views/check/ports_signed_${mode}_$corner.txt]
        # A grade's own functional mode (func1250) is the mode func of that
        # grade's sign-off run, whose folder VIEWS_SIGNOFF_DIR_<mode> gives
        set signoff_mode [regsub {[0-9]+$} $mode ""]
        set mode_signoff_dir $signoff_dir
        if {[info exists ::env(VIEWS_SIGNOFF_DIR_$mode)]} {
          set mode_signoff_dir $::env(VIEWS_SIGNOFF_DIR_$mode)
        }
        set signoff [signoff_output_slacks $mode_signoff_dir/timing/$signoff_mode/$corner/sta.tsv]
        if {[lsort [dict keys $handoff]] ne [lsort [dict keys $signed]]} {
          fail "hand-off SDC check: the ports of $mode at $corner differ between the two files"
        }
        set outputs [dict keys [dict filter $handoff script {port figures} {output_group [lindex $figures 0]}]]
        if {[lsort $outputs] ne [lsort [dict keys $signoff]]} {
          set unmatched {}
          foreach port [lsort -unique [concat $outputs [dict keys $signoff]]] {
            if {$port ni $outputs || ![dict exists $signoff $port]} {
              lappend unmatched $port
            }
          }
          fail "hand-off SDC check: [llength $unmatched] output ports of $mode at $corner on one side only, such as [lindex $unmatched 0]"
        }
        set worst {}
        dict for {port figures} $handoff {
          lassign $figures group handoff_setup handoff_hold
          lassign [dict get $signed $port] - signed_setup signed_hold
          if {[output_group $group]} {
            lassign [dict get $signoff $port] reference_setup reference_hold
          } else {
            lassign [list $signed_setup $signed_hold] reference_setup reference_hold
          }
          foreach side {setup hold} reference [list $reference_setup $reference_hold] value [list $handoff_setup $handoff_hold] \
            own [list $signed_setup $signed_hold] {
            if {$reference eq "-" && $value eq "-"} {
              continue
            }
            if {$reference eq "-" || $value eq "-" || $own eq "-"} {
              lappend faults "$port $side in $mode at $corner timed on one side only"
              continue
            }
            incr compared
            set difference [expr {$value - $own}]
            set worst_difference [expr {max($worst_difference, abs($difference))}]
            if {abs($difference) > $tolerance_ps} {
              lappend faults [format "%s %s in %s at %s (hand-off %.2f ps, mode SDC %.2f ps)" \
                $port $side $mode $corner $value $own]
            }
            if {[output_group $group]} {
              set signoff_difference [expr {$value - $reference}]
              set worst_signoff [expr {max($worst_signoff, abs($signoff_difference))}]
              if {abs($signoff_difference) > $signoff_tolerance_ps} {
                lappend faults [format "%s %s in %s at %s (hand-off %.2f ps, sign-off %.2f ps)" \
                  $port $side $mode $corner $value $reference]
              }
            }
            foreach key [list [list $group $side handoff] [list $group $side reference]] figure [list $value $reference] {
              if {![dict exists $worst $key] || $figure < [dict get $worst $key]} {
                dict set worst $key $figure
              }
            }
          }
        }
        foreach {group patterns} $port_groups {
          set source [expr {[output_group $group] ? "sign-off" : "mode SDC"}]
          foreach side {setup hold} {
            if {![dict exists $worst [list $group $side reference]]} {
              fail "hand-off SDC check: no $side path at the $group in $mode at $corner"
            }
            set reference [dict get $worst [list $group $side reference]]
            if {![dict exists $worst [list $group $side handoff]]} {
              lappend rows [format "%-16s %-6s %-6s %-6s %10s %10.2f %10s  %s" $group $side $mode $corner \
                - $reference - $source]
              continue
            }
            set value [dict get $worst [list $group $side handoff]]
            lappend rows [format "%-16s %-6s %-6s %-6s %10.2f %10.2f %10.2f  %s" $group $side $mode $corner \
              $value $reference [expr {$value - $reference}] $source]
          }
        }
      }
    }

    set rule [format "%-16s %-6s %-6s %-6s %10s %10s %10s  %s" [string repeat = 16] ====== ====== ====== \
      [string repeat = 10] [string repeat = 10] [string repeat = 10] [string repeat = 10]]
    set heading [format "%-16s %-6s %-6s %-6s %10s %10s %10s  %s" ports check mode corner hand-off reference \
      difference "taken from"]
    if {[llength $faults]} {
      set summary "[llength $faults] of $compared port slacks differ by more than $tolerance_ps ps from the\
        mode SDC or $signoff_tolerance_ps ps from sign-off, such as [lindex $faults 0]."
    } else {
      set summary [format "All %d port slacks agree with the mode SDC within %.1f ps (largest %.2f ps),\
        and the outputs with sign-off within %.1f ps (largest %.2f ps)." \
        $compared $tolerance_ps $worst_difference $signoff_tolerance_ps $worst_signoff]
    }
    write_file_text $views/handoff_sdc_check.rst "Hand-off SDC against sign-off
=============================

Each hand-off SDC is read in a clean OpenSTA session with the routed netlist,
one corner's hand-off SPEF and that corner's Liberty. Every port's setup and
hold slack must equal, within 1 ps, the slack from the mode's own SDC, which
reads the sign-off procedures, in a session like the hand-off one. Every
output port's slack must also lie within 5 ps of the slack that the sign-off
run in $signoff_dir reports for that port as an endpoint. Sign-off reports
input ports only through the registers behind them. The table gives each port
group's worst slack in ps, against sign-off for the outputs and against the
mode SDC for the inputs.

$rule
$heading
$rule
[join $rows \n]
$rule

$summary
"
    if {[llength $faults]} {
      fail "hand-off SDC check: $summary"
    }
    puts "hand-off SDC check: $summary"
  }

  arcs_model {
    # One model a session, since every corner names the same cell. The
    # wrapper's ports carry the block's names, so that both sides of the
    # check ask for the same ports. The clocks are propagated, because an
    # ideal clock takes the model's own tree delay off its clock-to-output.
    set corner $::env(VIEWS_CORNER)
    set lib_file $views/${top}_$corner.lib
    if {![file readable $lib_file]} {
      fail "model check: no $lib_file"
    }
    read_liberty $lib_file

    # The macros' Liberty only lets the derates find their cells.
    foreach master $macro_masters {
      read_liberty $platform/lib/NLDM/$master.lib
    }

    set wrapper $views/check/views_check_$corner.v
    file mkdir [file dirname $wrapper]
    write_file_text $wrapper "module views_check (clk, hclk, tx_tap_data, rx_tap_valid, tx_mon_data, hrdata);
  input clk, hclk, rx_tap_valid;
  input \[63:0\] tx_tap_data;
  output \[63:0\] tx_mon_data;
  output \[31:0\] hrdata;
  $top block (.clk(clk), .hclk(hclk), .tx_tap_data(tx_tap_data), .rx_tap_valid(rx_tap_valid),
    .tx_mon_data(tx_mon_data), .hrdata(hrdata));
endmodule
"
    read_verilog $wrapper
    link_design views_check

    # The block's own clocks, derates and output load, at the grade of the
    # models' constraints (gibbon_ske_func.sdc); the arcs do not depend on it
    set speed_grade 1125
    foreach part {clocks_func derates boundary} {
      source $views/model_sdc/$part.sdc
    }
    set_propagated_clock [all_clocks]
    set_input_delay 0 -clock clk [get_ports {tx_tap_data* rx_tap_valid}]
    set_output_delay 0 -clock clk [get_ports tx_mon_data*]
    set_output_delay 0 -clock hclk [get_ports hrdata*]
    write_arcs $views/check/arcs_model_$corner.txt [get_property [lindex [get_lib_cells */$top] 0] area]
  }

  arcs_block {
    # The routed netlist with the corner's SPEF and the model's constraints
    set corner $::env(VIEWS_CORNER)
    foreach file [corner_liberty $corner] {
      read_liberty $file
    }
    read_verilog $views/$top.v
    link_design $top
    read_spef $views/${top}_$corner.spef
    set ::clock_tree_built 1
    read_constraints $views/model_sdc/gibbon_ske_func.sdc
    write_arcs $views/check/arcs_block_$corner.txt [def_die_area $views/$top.def]
  }

  arcs_table {
    # 5 ps lies below the 8 ps hold uncertainty and is a fifth of the clock
    # driver that a model must not count. 1% covers the table lookups of the
    # longest arcs, which are about 500 ps at SS. The area is the die's, to
    # the model's three decimals.
    set tolerance_ps 5.0
    set tolerance_share 0.01
    set tolerance_area 0.1

    set rows {}
    set faults {}
    foreach corner $::env(VIEWS_CORNERS) {
      set model [read_arcs $views/check/arcs_model_$corner.txt]
      set block [read_arcs $views/check/arcs_block_$corner.txt]
      foreach label [concat area [lmap arc $arcs {lindex $arc 0}]] {
        if {![dict exists $model $label] || ![dict exists $block $label]} {
          fail "model check: $label at $corner missing"
        }
        set model_figure [dict get $model $label]
        set block_figure [dict get $block $label]
        set difference [expr {$model_figure - $block_figure}]
        set unit ps
        set limit [expr {max($tolerance_ps, $tolerance_share * abs($block_figure))}]
        if {$label eq "area"} {
          set unit um2
          set limit $tolerance_area
        }
        set verdict ok
        if {abs($difference) > $limit} {
          set verdict "over $limit"
          lappend faults [format "%s at %s (model %.2f %s, block %.2f %s)" $label $corner $model_figure $unit $block_figure $unit]
        }
        lappend rows [format "%-30s %-6s %9.2f %9.2f %10.2f  %s" $label $corner $model_figure $block_figure $difference $verdict]
      }
    }

    set rule [format "%-30s %-6s %9s %9s %10s  %s" [string repeat = 30] ====== \
      [string repeat = 9] [string repeat = 9] [string repeat = 10] ========]
    set heading [format "%-30s %-6s %9s %9s %10s  %s" figure corner model block difference verdict]
    set checked [llength $rows]
    if {[llength $faults]} {
      set summary "[llength $faults] of $checked figures differ by more than $tolerance_ps ps or [expr {100 * $tolerance_share}]%, or $tolerance_area um2 for the area."
    } else {
      set summary "All $checked figures agree within $tolerance_ps ps or [expr {100 * $tolerance_share}]%, whichever is larger, and the area within $tolerance_area um2."
    }
    write_file_text $views/model_check.rst "Timing models against the routed block
======================================

Each Liberty model is read in OpenSTA inside a wrapper, and the routed netlist
with the same corner's SPEF is timed with the functional constraints, without
the driving cell at the inputs. Both sides take the derates of the
constraints, but for the insertion of clk, which the model carries without
derates. Setup and hold are the data path and the register's constraint less
the clock's arrival at the register, and the outputs drive 4 fF. Times are
in ps. The model's area, in um2, is compared with the die area of the
routed layout.

$rule
$heading
$rule
[join $rows \n]
$rule

$summary
"
    if {[llength $faults]} {
      fail "model check: [llength $faults] of $checked figures beyond the tolerance, such as [lindex $faults 0]"
    }
    puts "model check: $summary"
  }

  default {
    fail "unknown step $step"
  }
}
