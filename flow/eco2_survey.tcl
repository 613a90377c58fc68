# Recovery ECO: every cell's class, flavour, area and worst slacks on a routed database
source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/eco2_procs.tcl

read_design $::env(ECO2_DB)
read_parasitics $::env(ECO2_SPEF)
puts [format "survey: setup %.2f ps at SS, hold %.2f ps at FF" [worst_slack -max -scene slow] [worst_slack -min -scene fast]]

set clock [clock_nets]
set out [open $::env(ECO2_CELLS) w]
puts $out "name\tmaster\tvt\tclass\tarea_um2\tsetup_ps\thold_ps"
set units [$db getDbuPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} {
    continue
  }
  set class [cell_class $inst $clock]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  lassign [cell_slacks $inst] setup hold
  puts $out [format "%s\t%s\t%s\t%s\t%.5f\t%.2f\t%.2f" [$inst getName] [$master getName] \
    [vt_of [$master getName]] $class $area $setup $hold]
}
close $out
puts "survey: [llength [$block getInsts]] instances read, table in $::env(ECO2_CELLS)"
