# Every timed path between clk and hclk, sorted by what bounds it, for one mode at one corner
# Run in OpenROAD with CROSS_DEF, CROSS_SPEF, CROSS_SDC, CROSS_CORNER and CROSS_OUT set

proc fail {message} {
  puts "FAIL crossing_paths: $message"
  exit 1
}

foreach name {CROSS_DEF CROSS_SPEF CROSS_SDC CROSS_CORNER CROSS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {CROSS_DEF CROSS_SPEF CROSS_SDC} {
  if {![file readable $::env($name)]} {
    fail "no file at $::env($name) ($name)"
  }
}

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CROSS_CORNER)
set macro_masters {fakeram7_256x32 fakeregfile_128x64 fakeram_256x64}

suppress_message STA 1212
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]
    if {![llength $files]} {
      fail "no $group $flavour Liberty at $corner"
    }
    foreach file $files {
      read_liberty $file
    }
  }
}
foreach master $macro_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}

read_def $::env(CROSS_DEF)
read_spef $::env(CROSS_SPEF)
set ::clock_tree_built 1
if {[catch {read_sdc $::env(CROSS_SDC)} message]} {
  fail "the constraints stop: $message"
}
set_propagated_clock [all_clocks]

# Each endpoint once, with its worst path, in both directions and for both checks.
# A path bounded by an exception is a path delay; one timed by the clocks' own
# relation is a check, and must not exist between these two clocks.
set lines {}
set ordinary 0
set bounded 0
foreach {launch capture} {hclk clk clk hclk} {
  foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -from [get_clocks $launch] -to [get_clocks $capture] \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set kinds {}
    foreach end $ends {
      set start [get_full_name [get_property $end startpoint]]
      set finish [get_full_name [get_property $end endpoint]]
      if {[$end is_path_delay]} {
        set kind bounded
        incr bounded
      } else {
        set kind ordinary
        incr ordinary
        lappend lines [format "ORDINARY %s %s->%s %s -> %s slack %.1f" $side $launch $capture $start $finish \
          [get_property $end slack]]
      }
      dict incr kinds $kind
    }
    set counts [lmap kind {bounded ordinary} { expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0} }]
    lappend lines [format "CROSS %s->%s %s endpoints %d bounded %d ordinary %d" $launch $capture $side \
      [llength $ends] {*}$counts]
  }

  # Unconstrained paths between the clocks, which an exception would have cut
  set loose [find_timing_paths -path_delay max -unconstrained -from [get_clocks $launch] -to [get_clocks $capture] \
    -group_path_count 1000000 -endpoint_path_count 1]
  set unconstrained 0
  foreach end $loose {
    if {[$end is_unconstrained]} {
      incr unconstrained
      lappend lines [format "UNCONSTRAINED %s->%s %s -> %s" $launch $capture \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  lappend lines [format "CROSS %s->%s unconstrained %d" $launch $capture $unconstrained]
  incr ordinary $unconstrained
}

# Starting registers of the bounded paths, by name without bit and cell suffix
foreach {launch capture} {hclk clk clk hclk} {
  set starts {}
  foreach end [find_timing_paths -path_delay max -from [get_clocks $launch] -to [get_clocks $capture] \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    regsub {(\[[0-9]+\])?(\$\S*)?$} [get_full_name [get_property $end startpoint]] {} start
    dict incr starts "$start [expr {[$end is_path_delay] ? {bounded} : {ordinary}}]"
  }
  dict for {start count} $starts {
    lappend lines [format "START %s->%s %s endpoints %d" $launch $capture $start $count]
  }
}

file mkdir $::env(CROSS_OUT)
set table [open $::env(CROSS_OUT)/crossing_paths.txt w]
puts $table [join $lines \n]
close $table
puts [join $lines \n]

if {$ordinary} {
  puts "FAIL crossing_paths: $ordinary paths between clk and hclk are unconstrained or timed by the clocks' relation"
  exit 1
}
puts "PASS crossing_paths: $bounded endpoints between clk and hclk, each bounded by an exception"
