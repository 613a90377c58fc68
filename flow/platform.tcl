# ASAP7 views and run settings shared by every stage

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

# Floorplan regions from west to east, as x boundaries in um of a core 266.4 um
# wide, scaled to the real core: west strip, bank field, datapath,
# accumulator field and east strip. Each part sets its own (FLOW_REGIONS).
set region_edges {0.0 15.0 65.0 130.0 205.0 266.4}
if {[info exists ::env(FLOW_REGIONS)] && $::env(FLOW_REGIONS) ne ""} {
  set region_edges [concat 0.0 $::env(FLOW_REGIONS) 266.4]
}
if {[llength $region_edges] != 6} {
  puts "FLOW-ERROR: FLOW_REGIONS needs four boundaries, not '$::env(FLOW_REGIONS)'"
  exit 1
}
lassign $region_edges region_west region_bank region_datapath region_accumulator region_east region_end

set_thread_count $::env(NUM_THREADS)
source $platform/liberty_suppressions.tcl

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram7_256x32 fakeregfile_128x64 fakeram_256x64}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs $platform/lef/$master.lef
}

# Slow corner only: SS, 0.63 V, 100 C
set liberty_files {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend liberty_files {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach master $macro_masters {
  lappend liberty_files $platform/lib/NLDM/$master.lib
}

proc fail {message} {
  puts "FLOW-ERROR: $message"
  exit 1
}

proc read_libraries {} {
  foreach file $::liberty_files {
    read_liberty $file
  }
}

# Any warning while reading the SDC means a line matched nothing or did not apply
proc read_constraints {} {
  tee -variable log [list read_sdc $::env(FLOW_SDC)]
  if {[regexp -line {^.*(WARNING|ERROR).*$} $log line]} {
    fail "constraints: $line"
  }
  source $::platform/setRC.tcl
}

# Unconstrained endpoints, unclocked registers, loops and stray generated
# clocks fail. Inputs without a delay are the SDC's choice (rst_n has none).
# The router may list input ports that drive nothing (the AHB-Lite
# attributes that the slave ignores) among the unconstrained endpoints. Those
# are left out of the verdict and named in the log, and every other line fails.
proc input_drives_nothing {name} {
  set term [[ord::get_db_block] findBTerm $name]
  if {$term eq "NULL" || [$term getIoType] ne "INPUT"} {
    return 0
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return [expr {[llength [$net getBTerms]] == 1}]
}

proc check_constraints {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  set faults {}
  set unread {}
  set section ""
  foreach line $lines {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![string match " *" $line]} {
      set section [expr {[string match -nocase "*unconstrained endpoint*" $line] ? "endpoints" : "other"}]
      if {$section eq "other"} {
        lappend faults [string trim $line]
      }
      continue
    }
    set name [string trim $line]
    if {$section eq "endpoints" && [input_drives_nothing $name]} {
      lappend unread $name
    } else {
      lappend faults $name
    }
  }
  if {[llength $unread]} {
    puts "check_constraints: [llength $unread] unread inputs left out: $unread"
  }
  if {[llength $faults]} {
    fail "[llength $faults] constraint gaps, such as [lindex $faults 0], see $report"
  }
}

# Repairs keep to the platform's cell list and add no SLVT cells, whose share
# synthesis holds under its limit
proc load_stage {checkpoint} {
  read_libraries
  read_db $checkpoint
  read_constraints
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_SL}
}

# Hold margin of every hold repair, in ps
# Sign-off's extraction and its single-corner sessions read hold up to 3 ps
# lower on register paths and about 4 ps lower on port paths, so 14 ps here
# keeps the 10 ps that the specification's hold plan asks at sign-off.
set hold_margin 14

# SLVT share
# The specification allows SLVT on at most 25% of the cells. Taps, fill and
# decaps are left out of the count, as in the project's cell-share check.
# Every stage that changes cells calls this before it writes its database.
proc check_slvt_share {stage} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set share [expr {100.0 * $slvt / max($cells, 1)}]
  puts [format "%s: SLVT %d of %d cells, %.1f%%" $stage $slvt $cells $share]
  if {$share > 25.0} {
    fail [format "%s: SLVT cells are %.1f%% of all cells, above 25%%" $stage $share]
  }
}

# Hold repair
# Hold buffers add delay and nothing else, so the smallest RVT buffer is the
# only cell offered: on release 1.2's layout 1,135 of the hold buffers given
# BUFx4 met hold as BUFx2. Only ends under the margin are buffered, through
# the router's own option in HOLD_TOOL_OPTIONS. The bars of load_stage come
# back afterwards for the setup repairs.
proc repair_hold {margin} {
  set options {}
  if {[info exists ::env(HOLD_TOOL_OPTIONS)]} {
    set options $::env(HOLD_TOOL_OPTIONS)
  }
  set_dont_use [get_lib_cells {BUF* HB* INV*}]
  unset_dont_use [get_lib_cells BUFx2_ASAP7_75t_R]
  repair_timing -hold -hold_margin $margin {*}$options
  unset_dont_use [get_lib_cells {BUF* HB* INV*}]
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_SL}
}

# Scan twin of a plain flip-flop, such as SDFHx2_ASAP7_75t_R for
# DFFHQNx2_ASAP7_75t_R, or "" if it has none
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

# Reset synchronizer and test-mode reset mux
# The mux is an inverter on test_mode and an AO22 in u_reset_mux, whose output
# is the synchronous reset of the clk domain. Each cell is found by its master
# and name, and anything but exactly one of each stops the flow.
proc reset_cells {} {
  set found {mux {} inverter {} sync {}}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^u_reset_mux[./]} $name]} {
      if {[string match AO22x* $master]} {
        dict lappend found mux $inst
      } elseif {[string match INVx* $master]} {
        dict lappend found inverter $inst
      }
    } elseif {[regexp {^u_reset_sync[./]sync\M} $name] && [string match DFF* $master]} {
      dict lappend found sync $inst
    }
  }
  foreach {role description} {
    mux "AO22 cell named u_reset_mux.*"
    inverter "inverter named u_reset_mux.*"
    sync "flip-flop named u_reset_sync.sync*"
  } {
    set count [llength [dict get $found $role]]
    if {$count != 1} {
      fail "reset mux: expected one $description, found $count"
    }
  }
  return [list [dict get $found mux] [dict get $found inverter] [dict get $found sync]]
}

# Loads of a net behind its buffers and inverters, as {iterm inverted depth},
# and the buffers and inverters on the way
proc tree_loads {net {inverted 0} {depth 0}} {
  set loads {}
  set repeaters {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [$inst findITerm Y]
    if {[regexp {^(BUF|INV|HB)} $master] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend repeaters $inst
      lassign [tree_loads [$output getNet] [expr {$inverted ^ [string match INV* $master]}] [expr {$depth + 1}]] more others
      lappend loads {*}$more
      lappend repeaters {*}$others
    } else {
      lappend loads [list $iterm $inverted $depth]
    }
  }
  return [list $loads $repeaters]
}

# The reset tree from the mux output: its repeaters, loads by depth, where its
# cells stand, and the worst paths through the mux output from the sync flop
# and from the two ports. Scenes are given in sessions with both corners.
proc report_reset_tree {file {scenes {}}} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  lassign [reset_cells] mux inverter sync
  lassign [tree_loads [[$mux findITerm Y] getNet]] loads repeaters
  set buffers 0
  set inverters 0
  foreach inst $repeaters {
    if {[string match INV* [[$inst getMaster] getName]]} {
      incr inverters
    } else {
      incr buffers
    }
  }
  set inverted 0
  array set by_depth {}
  foreach load $loads {
    lassign $load -> polarity depth
    incr inverted $polarity
    incr by_depth($depth)
  }
  set out [open $file w]
  puts $out [format "reset tree: %d loads (%d inverted), %d buffers, %d inverters, depth %d" \
    [llength $loads] $inverted $buffers $inverters [tcl::mathfunc::max {*}[array names by_depth]]]
  puts $out "loads by depth: [join [lmap depth [lsort -integer [array names by_depth]] {format %d:%d $depth $by_depth($depth)}]]"
  foreach inst [list $sync $mux $inverter] {
    lassign [$inst getLocation] x y
    puts $out [format "  %-34s %-24s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / $dbu}] [expr {$y / $dbu}] [$inst getPlacementStatus]]
  }
  close $out

  set pin [get_pins "[$mux getName]/Y"]
  lassign $scenes slow fast
  set sources [list "sync flop" [get_cells [$sync getName]] rst_n [get_ports rst_n] test_mode [get_ports test_mode]]
  set out [open $file a]
  foreach {side scene} [list max $slow min $fast] {
    set options [expr {$scene eq "" ? {} : [list -scenes $scene]}]
    foreach {label source} $sources {
      set ends [find_timing_paths -path_delay $side -from $source -through $pin {*}$options]
      set slack [expr {[llength $ends] ? [format %.2f [get_property [lindex $ends 0] slack]] : "none"}]
      puts $out [format "%-5s from %-9s  worst slack %s" [expr {$side eq "max" ? "setup" : "hold"}] $label $slack]
    }
  }
  close $out
  foreach {side scene} [list max $slow min $fast] {
    set options [expr {$scene eq "" ? {} : [list -scenes $scene]}]
    report_checks -path_delay $side -from [get_cells [$sync getName]] -through $pin {*}$options \
      -format full -fields {input_pins fanout} -digits 2 >> $file
  }
  puts [exec head -8 $file]
}

# Setup and hold at the slow corner with ideal clocks, the end of the worst
# path of each group and the ten worst paths of each group in full
proc report_timing_stage {file} {
  report_worst_slack -max > $file
  report_tns >> $file
  report_worst_slack -min >> $file
  report_checks -path_delay max -group_path_count 1 -format end >> $file
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded >> $file
  puts [exec head -3 $file]
}
