# Metal fix: slack of the new paths in one mode, at SS and FF
source [file dirname [info script]]/metal_eco_read.tcl
set mode $::env(METAL_MODE)

define_corners slow fast
foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner slow $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$stamp
    read_liberty -corner fast $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_$stamp
  }
}
foreach master {fakeram7_256x32 fakeregfile_128x64 fakeram_256x64} {
  read_liberty -corner slow $platform/lib/NLDM/$master.lib
  read_liberty -corner fast $platform/lib/NLDM/$master.lib
}
# Before routing the new nets have no wire, so the whole connected layout is
# timed on wire estimated from placement
set estimate [info exists ::env(METAL_ESTIMATE)]
read_def $build/[expr {$estimate ? "connected.def" : "final.def"}]
set ::clock_tree_built 1
read_sdc $::env(METAL_CONSTRAINTS)/gibbon_ske_$mode.sdc
if {$estimate} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set mode estimate_$mode
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $build/final.spef
  }
}

# Every path through a new net, and into and out of the new registers
set new_nets [get_nets eco_*]
set file $reports/timing_$mode.txt
set out [open $file w]
foreach {corner side} {slow max fast min slow min fast max} {
  set paths [find_timing_paths -through $new_nets -path_delay $side -scene $corner -group_path_count 1000 -endpoint_path_count 1]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  puts $out [format "%-5s %-4s paths %4d  worst slack %9.2f ps" $corner $side [llength $paths] $worst]
}
close $out
report_checks -through $new_nets -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end >> $file
report_checks -through $new_nets -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -format end >> $file
report_checks -through $new_nets -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded >> $file
puts [exec head -4 $file]
